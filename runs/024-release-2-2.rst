024: release run of 2.2
=======================

This is the release run of 2.2 at commit ``d7ab839``: ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone, an empty ``build/`` (a link to an empty folder under ``/var/cache``) and an empty
``HOME``, beside the locked limits, on eight threads. It ran from 22:53:20 to 23:45:16 UTC on 25
December (52 minutes). CI's steps (``.ci/run``) ran at the same time on another fresh clone of
the same commit with an empty ``HOME``: 7 passed, 0 failed, in 29 minutes.

Release 2.2 changes the RTL (the outlier gate's exemption judged by the check of an acquired chain,
the young chain confirmed by a settled visit, the chain that fails the check after its
acquisition followed as a young chain, the readback's valid bit taken at the memory read) and is
laid out anew on release 1.0's outline, macro placement and pin order. Since run 022 the flow
buffers every output at its pin, right after the timing-driven placement (runs 022 and 023).

::

   floorplan: cells 8883.0 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.9%
   [INFO RSZ-0028] Inserted 104 BUFx3_ASAP7_75t_L output buffers.
   windows: 758 logic cells moved out of windows over 57%, densest window 59.5% at (5 4)
   final: worst setup slack 12.6 ps, total 0.0 ps
   final: worst hold slack 17.7 ps
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS clock_check
   signoff: PASS gate_enable
   signoff: PASS hold_area
   signoff: PASS slvt_share
   signoff: PASS slvt_plan
   signoff: PASS path_classes
   signoff: PASS scan_sim
   signoff: PASS xprop
   signoff: PASS gate_share
   signoff: PASS check_floorplan
   signoff: PASS exceptions
   signoff: PASS exceptions_850
   signoff: PASS views
   signoff: every check passes

Both configurations give ``SIGNOFF PASS`` with 29 checks, and every project check passes on the
final layout. ``frozen`` is not applicable, because the layout is built anew, and ``record`` is
not applicable with ``--record``, which writes the figures to ``runs/signoff.csv``.

From the 850 MHz log::

   PASS  bench        17 of 17 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1212 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 40 s
   SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

Sign-off's figures beside run 021's (release 2.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021, 1,000 MHz
     - Run 024, 1,000 MHz
     - Run 021, 850 MHz
     - Run 024, 850 MHz
   * - setup, hold (ps)
     - +24.6, +9.6
     - +19.5, +9.9
     - +201.1, +9.6
     - +196.0, +9.9
   * - power (mW)
     - 37.54
     - 37.73
     - 37.10
     - 37.28
   * - synthesized cells
     - 57,975
     - 58,089
     - the same
     - the same
   * - cell area (um2), wire (um)
     - 9,814.86, 560,096
     - 9,972.72, 559,544
     - the same
     - the same
   * - latency, visit (core cycles)
     - 831, 1,043
     - 831, 1,043
     - 828, 887
     - 828, 887
   * - IR drop, VDD and VSS
     - 0.64%, 0.39%
     - 0.66%, 0.37%
     - 0.59%, 0.34%
     - 0.61%, 0.32%
   * - coverage, lines and branches, with the extra bench
     - 99.1%, 98.9%
     - 99.1%, 98.9%
     - the same
     - the same
   * - mutants with the extra bench; by the locked bench alone
     - 28 of 30, 15 of 20; 25 of 30
     - 28 of 30, 15 of 20; 25 of 30
     - 28 of 30, 15 of 20; 26 of 30
     - 28 of 30, 15 of 20; 26 of 30

The survivors of the mutant check are release 2.0's seven at both grades (21 and 26 of all; 95,
102, 103, 104 and 105 of control), with the answers that the README's Status gives. The outlier
error ratio is 0.5037 at both grades. Sign-off counts 70,880 placed cells; its clock skew is
28.2 ps and its port skew 11.7 ps.

The project checks, at the grade that binds:

- clock check: ``clk_core``, ``clk_sample`` and ``clk_ring`` insertion 315.5, 277.7 and 245.3 ps,
  skew among unscheduled sinks 31.0, 20.1 and 8.9 ps, port registers within 7.0, 9.1 and 1.5 ps
  of the mean, and 18 of 18 SRAM clock offsets within 8 ps of plan;
- hold buffers 2.92% of the standard-cell area (3,775 cells), SLVT 1.23% of the cells (875);
- the tightest SRAM gate enable: capture read setup +161.3 ps at 1,000 MHz;
- floorplan and scan check 13 of 13: starting utilization 54.9% against 54% within one point,
  densest window 59% on the final DEF; scan shift simulation 8 of 8 chains, four-state reset
  simulation 7 of 7;
- views 65 of 65, the timing models within 0.6 ps of flat timing at every port.

The flow's own windows: 59.5% after placement (at (5, 4) in window indices), 58.5% after the
spares and 59.0% after the routing ECO.

Not run or not checked here
---------------------------

- The gate-level simulation runs the locked bench; the directed runs of the extra bench
  (``slot_wait``, ``dead_chain``, ``rounding_midpoint``, ``young_sweep``, ``young_bad``,
  ``gate_glitch``, ``far_delay``, ``young_offcentre``) ran on the RTL only.
- The spare cells and skew schedule pages were regenerated from this run's build after it
  (``make spares_doc`` and ``make skew_schedule_doc`` with ``RUN=024-release-2-2``).
- The layout picture beside this record, ``024-release-2-2-layout.png``, was drawn after the run
  by ``make layout_picture`` in the clone.
