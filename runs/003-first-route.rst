003: first clock trees, route and sign-off
==========================================

This run took the block from placement to a routed GDS and ran the whole sign-off once on it.
The RTL was that of commit 3c01982, with ``FMA_COUNT`` at 1. The synthesis ran on the work tree
a minute before that commit, while ``rtl/cal_tracker.sv``, ``rtl/ring_pkg.sv`` and the new
``rtl/ekf_*.sv`` files were still uncommitted. The hash of the RTL in the synthesis stamp still
matched after the commit, so the same files went into it. You rebuild the run with
``make final``, then ``make -k checks`` and ``signoff run signoff/cal_tracker.toml -j 4``. The
layout is ``003-first-route-routed.png``.

Size and timing
---------------

Synthesis mapped 56,427 cells. The core is 228.15 x 113.94 um at 54%. Setup is met in both modes
at both corners. The worst core path runs from ``u_cap_read.stream_ref[2]`` to
``u_corr_engine.u_farrow_q.k3[18]`` with 126 ps to spare by the place-and-route tool's own
extraction, and sign-off reads 61 ps. The tool reads hold 2.0 ps short at the fast corner on one
scan path into the register file, and sign-off reads 21.5 ps to spare. The table gives the
tool's figures, one corner a session. The run's line in ``runs.csv`` gives sign-off's: setup
60.7 ps, hold 21.5 ps, 490 deck markers, and 15,675 um\ :sup:`2` of cells and macros in 76,142
cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Standard cells (um\ :sup:`2`)
     - Note
   * - place
     - 58.9
     - 16.3 (ideal clocks)
     - 9,139
     -
   * - cts
     - 51.2
     - 20.0
     - 9,537
     - 3,620 hold buffers, mostly on scan paths
   * - route, global
     - 12.9
     - 7.7
     -
     - no overflow
   * - route, detailed and repaired
     - 126.1
     - -2.0
     - 10,417
     - 17 router markers
   * - final
     - 126.1
     - -2.0
     - 10,417
     - fill, 61% of the core with the macros

Clock trees
-----------

The trees were built with LVT buffers and the SRAM clock pins were hung on taps of their own.
The clock script measured the routed layout twice: on the place-and-route tool's own extraction,
and on sign-off's parasitics (``CHECK_SPEF``). The two disagree by about 100 ps on every tree, and
sign-off's agree with the clock stage's estimate on M5 (mean core arrival 293 ps estimated, 296 ps
by sign-off, 197 ps by the tool's extraction). The figures on sign-off's parasitics count:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tool's extraction (ps)
     - Sign-off's parasitics (ps)
     - Limit (ps)
   * - insertion, ``clk_core``, ``clk_sample``, ``clk_ring``
     - 213, 160, 163
     - 319, 272, 227
     - 350
   * - skew among unscheduled sinks, same order
     - 37, 8, 31
     - 45, 17, 9
     - 80
   * - state macros, plan -100
     - -64, -78
     - -113, -115
     - within 20 of plan
   * - capture read clocks, plan -60
     - -59 to -63
     - -75 to -80
     - within 20 of plan
   * - capture write clocks, plan -60
     - -65 to -71
     - -83 to -115
     - within 20 of plan
   * - port registers from the mean
     - 17, 6, 12
     - 19, 9, 5
     - 30

On sign-off's parasitics the capture write clocks come 23 to 55 ps earlier than planned, and the
read clocks only just within tolerance::

   clock: FAIL capture_write u_cap_ram.g_slot[0].g_half[0].u_fb/wclk offset -113.2 ps, plan -60 ps
   clock: PASS capture_read u_cap_ram.g_slot[0].g_half[0].u_ref/rclk offset -79.3 ps, plan -60 ps
   19 passed, 8 failed

The taps were chosen on placement estimates, and a tap high in the tree gains more than the
estimate gives it once routed. The next run should set the taps again on the routed tree with
sign-off's extraction, and the route stage should repair on that extraction too, since the
tool's own reads the clocks too early. The measurement on sign-off's parasitics is close but not
exact: the SPEF is that of the signed-off route, read onto an earlier route of the same clock
tree (the hold buffers differ). The achieved arrivals stand in
``build/final/skew_schedule_achieved.txt``.

Routing
-------

The first detailed route ended with 769 markers, nearly all of them at the pin edge of the two
capture macros of slot 1 that face west::

   violation type: Cut Short
       srcs: net:net620 net:net621
       bbox = (49.2480, 14.0800) - (49.2720, 14.1120) on Layer V5

The pins of these macros lay exactly on M5 tracks, so each pin got its via stacked in place and
the pins of the edge crowded onto one M5 track. The floorplan now moves each capture macro by up
to 24 nm toward its pin side, so that its pins lie midway between two M5 tracks, and a repair
with a new route on the extracted wires follows the detailed route. The route then ended with 17
markers: 15 at the pin edge of the west-facing capture macros of slot 0 (M4 spacing and shorts to
the macro's VDD bar) and 2 shorts on M6 at the east edge of ``u_macro0``.

Hold repair after the route first left -16.5 ps at the fast corner, because the repair read the
constraints before the parasitics, so that the scan ports' budgets counted from other clock
arrivals than a fresh session finds. The route stage now reads the constraints again once the
wires are extracted, and repairs hold to a margin of 35 ps. That took hold to -2.0 ps, but the
hold buffers grew from 3,620 to 13,982 and now take 10.98% of the standard-cell area, over the
10% target.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock_check``
     - 19 passed, 8 failed on sign-off's parasitics (capture write offsets)
   * - ``make hold_area``
     - failed, 10.98% of the standard-cell area
   * - ``make slvt_share``
     - 2 passed, SLVT 3.3% of the cells, every clock buffer LVT
   * - ``make check_floorplan``
     - 11 passed, 0 failed
   * - each script on a bad input
     - all failed: the hold and SLVT checks on a copy of the clock stage's database with hold
       repaired to 250 ps and every cell swapped to SLVT (15.1% and 99.98%), the clock check on
       a schedule with wrong plans (the run that rebuilt the layout, below)

Sign-off
--------

The whole sign-off ran once on this layout, with ``-j 4``, in 54 minutes::

   SIGNOFF FAIL cal_tracker (not signed off): 22 passed; failed: gatesim, routing, ir, drc, lvs, electrical, record

Timing passed in both modes at all three corners, with sign-off's own extraction: setup 60.7 ps
at the slow corner, hold 21.5 ps at the fast one, clock skew 44.8 ps, port skew 22.6 ps and a
latest mean arrival of 296 ps on ``clk_core``. Every miss is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim
     - 7 tests of the final netlist, 1 of the synthesized one
     - ring output bytes read 00 on the final netlist only, cause not found yet
   * - routing, lvs
     - 16 markers, 5 shorts
     - pin edges of the slot 0 capture macros and of ``u_macro0``
   * - drc
     - 450 V6 spacing, 40 M7 width
     - the grid's stacked vias from M9 to M6
   * - ir
     - 2.51% on VDD, 2.74% on VSS
     - capture macros at the west end, fed over the M5 straps alone
   * - electrical
     - 48 ports
     - no port buffers
   * - record
     - no row
     - nothing recorded yet

Sign-off read the core tree's mean arrival as 296 ps, where the place-and-route tool's own
extraction reads 197 ps, so the stage reports after routing are optimistic on every clock path.
Giving the cut layers the platform's via resistances before extraction, as sign-off does,
changed nothing in the tool's figures, and the cause is not found yet.

What went wrong in the run, and what was not checked
----------------------------------------------------

The clock check was run with a bad schedule by overriding ``SKEW_SCHEDULE`` on make's command
line while sign-off ran. The schedule is an input of the clock stage, so make rebuilt the design
from synthesis under sign-off, and the RTL had by then moved to 9ad1405. Sign-off's layout checks
had read the files before they were rewritten (the DEF changed 54 minutes into the run, after
every layout check had ended, and the GDS did not change), but the run did not have the machine
to itself for its last 16 minutes. ``build/`` now holds the layout of 9ad1405, which no sign-off
has seen. A check on a bad input must be given a database with ``CHECK_DB`` and must not change a
stage input.

The register-file group of the schedule was not built, and the schedule's measurement was not
made on sign-off's parasitics. Shift mode was timed, but its hold was repaired in a session of
its own that the route stage does not repeat.
