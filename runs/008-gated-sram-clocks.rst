008: gated SRAM clocks, first layout
====================================

This is the first layout of the gated RTL of ``04fc31e``, with the flow of ``8884f72`` (the SRAM
clock gates as the leaves of the early branches, the ECO's hold repair and the outline of release
1.0 held). It was ``make final`` with an empty build folder on four threads, then the sign-off
command in full with ``--record``, then the project checks one by one. Sign-off passed, and the
workload power fell from 67.96 to 36.64 mW. The project's floorplan check failed on the final
DEF: one 10 um window of logic reached 63% against the limit of 60%. The layout is
``008-gated-sram-clocks-layout.png``.

Summary of sign-off::

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=36.637 ... setup_slack_ns=0.050522 hold_slack_ns=0.009447 ...
   SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Project checks on the final layout::

   clock: PASS clk_core insertion 286.4 ps, limit 350 ps
   hold: PASS hold buffers take 2.79% of the standard-cell area, limit 10%
   slvt: PASS SLVT is 0.00% of the cells, limit 25%
   xprop: 7 passed, 0 failed
   exceptions: shift: 8 path exceptions covering 2804 endpoints, 2 constants, 8 passed, 0 failed
   FAIL  logic density                      densest window 63% at (132, 52), limit 60%

Outline
-------

The first try of this RTL sized the core for 54% utilization as before. The scan netlist is
77 um\ :sup:`2` larger (8,718.1 against 8,640.8), so the core grew to 228.26 x 114.21 um and
the die to 27,568 um\ :sup:`2`, over the limit of 27,430 and off the outline that the chip has
placed. The floorplan now holds the core at 4,214 sites by 422 rows, the outline of release 1.0,
filled to 54.3%.

Clock structure and enables
---------------------------

Each gate replaced its branch's leaf buffer. Clock tree synthesis found the same five clusters
as in release 1.0 and needed two delay stages ahead of the ``clk_sample`` register tree. Every
capture branch has two delay stages and every state branch one. The tree builder picked
``ICGx5`` for the feedback macros' gates and kept ``ICGx4`` for the others. On the routed wires
every pin was within 6 ps of its target, so the ECO changed no branch.

.. list-table::
   :header-rows: 1

   * - Group
     - Plan (ps)
     - Offsets achieved (ps)
   * - state macros
     - -100
     - -98.3, -98.0
   * - capture read
     - -60
     - -68.5 to -56.0
   * - capture write
     - -60
     - -60.8 to -57.0

Insertion delays are 286.4, 266.1 and 245.5 ps for ``clk_core``, ``clk_sample`` and
``clk_ring``, skew among unscheduled sinks 24.8, 18.4 and 10.9 ps. ``make gate_enable`` gives the
worst slack at the gates' enables on the final SPEF (flow's timer, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup / hold
     - shift fast setup / hold
   * - capture write (8)
     - 1282.4 / 225.3
     - 1650.6 / 104.2
     - 9247.9 / 225.3
     - 9616.1 / 104.2
   * - capture read (8)
     - 161.7 / 309.7
     - 665.7 / 146.7
     - 6955.7 / 309.7
     - 7473.9 / 146.7
   * - state (2)
     - 525.3 / 300.1
     - 841.0 / 145.8
     - 9348.9 / 300.1
     - 9664.5 / 145.8

The read enables are the tightest, as the plan expects, and hold at every enable has over 100 ps.

Routing ECO
-----------

The ECO now repairs hold on the extracted wires after its clock edits::

   eco: before hold repair, setup slow 40.5 ps, setup fast 555.4 ps, hold slow 37.9 ps, hold fast 17.5 ps
   eco: hold repair added or resized 0 cells
   eco: after hold repair, setup slow 40.5 ps, setup fast 555.4 ps, hold slow 37.9 ps, hold fast 17.5 ps

No branch needed tuning here, so the repair had nothing to mend. On an earlier layout of the
same RTL at the larger outline, the router left 38 markers at the pin edges of two capture
macros. Two rounds of marker rerouting left 27, and a third round cleared them, so the ECO now
runs up to six rounds. There, the repair first padded 2,052 endpoints that met the 15 ps margin
narrowly with 1,540 buffers, and it now mends only the ends that miss the margin.

Power
-----

Sign-off's power on the workload run (typical corner, ``power`` check), against release 1.0. Sign-off
records only the total, so the parts of release 1.0 come from sign-off's power check on its layout
rebuilt from ``5b8b3bd``, whose total equals run 007's:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.0 (run 007)
     - Run 008
   * - ``power_mw``
     - 67.96
     - 36.64
   * - ``macro_power_mw``
     - 58.78
     - 27.49
   * - ``clock_power_mw``
     - 1.80
     - 1.68
   * - ``sequential_power_mw``
     - 3.30
     - 3.33
   * - ``combinational_power_mw``
     - 4.07
     - 4.13
   * - ``leakage_power_mw``
     - 1.31
     - 1.32

The macros' Liberty power fell from 34.78 to 3.49 mW, on top of the fixed 24 mW. ``make
gate_share`` gives the share of clock edges that each group of gates lets through in the
workload run, against the plan:

.. list-table::
   :header-rows: 1

   * - Group
     - Plan
     - Workload run
   * - capture write (8 gates)
     - about 21%
     - 10.22% (65,536 of 641,288 edges)
   * - capture read (8 gates)
     - about 12%
     - 5.91% (65,536 of 1,109,168)
   * - state (2 gates)
     - under 1%
     - 0.18% (512 of 277,292)

The capture shares are half the plan's, because a macro word holds two samples, so a visit
writes and reads each slot 256 times and not 512 and 528.

Logic density
-------------

The floorplan check's densest window after routing is at (132, 52) um, in the ring node's
column of configuration registers, where the register copies of the ring, the core port and the
filter sit together. It held 45% after placement and 63% after the trees and hold repair added
their buffers (4.8 and 4.2 um\ :sup:`2` of the window). Release 1.0 had 60% at a neighbouring
window. A lower placement density changes nothing, because the placer cannot go below 0.47, the
cells' share of the free area. Padding every cell by one site in placement moved the worst window
elsewhere at 61%. A partial blockage that lets at most 40% of the column (120 to 145 um by 30 to
95 um) fill during the timing-driven placement gave 59.6%, and one that reached the south edge
gave 60.9%. The flow now places with the first of these (commit after ``8884f72``).

Not run on this layout: the scan shift simulation and the views.
