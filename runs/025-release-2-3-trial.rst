025: trial of release 2.3
=========================

This is the first full run of release 2.3's sources at commit ``6c3ce56``: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone, an empty ``build/`` and an empty ``HOME``, beside the
locked limits, on eight threads. It ran from 02:45:41 to 03:48:03 UTC on 26 December (62 minutes).
It is not the release run: its placed DEF fails the floorplan check that CI runs on it.

Release 2.3 changes the outlier gate's chain states (the repair in ``6c3ce56``) and synthesizes at
high effort (``655f00f``), because the medium build of the changed RTL started at 55.2% of the
held core, outside the floorplan check's window of 54% within one point.

::

   floorplan: cells 8686.5 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.2%
   windows: 968 logic cells moved out of windows over 57%, densest window 61.8% at (0 5)
   cts: worst setup slack 24.7 ps, total 0.0 ps
   eco: 117 logic cells moved out of windows over 59%, densest window 59.0% at (13 1)
   final: worst setup slack 25.0 ps, total 0.0 ps
   final: worst hold slack 16.6 ps
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: every check passes

Both configurations give ``SIGNOFF PASS`` and every project check passes on the final layout:
setup +29.5 ps at 1,000 MHz and +205.9 ps at 850 MHz, hold +14.7 ps, power 37.69 and 37.25 mW,
55,330 synthesized cells and 68,317 placed, coverage 99.1% and 98.9% with the extra bench, mutants
28 of 30 and 15 of 20 (25 of 30 at 1,000 MHz and 26 of 30 at 850 MHz by the locked bench alone),
latency 831 and 828 and visit 1,043 and 887 core cycles. The floorplan check of the final DEF gives
59% in its densest window and the views 65 of 65.

The floorplan check of the placed DEF, which CI runs after ``make place``, fails (run by hand on this
run's DEF)::

   FAIL  logic density                      densest window 62% at (2, 52), limit 60%

The window lies on the west edge between the capture macros. The correlator's interpolator (adders
and flops) and the visit port's registers fill it, and every window within 15 um of it already held
55% or more after the placement's spreading, so the spreading found no room for it. The same check
on release 2.2's placed DEF (run 024) gives 60% at (52, 42) um, at the limit, and 60% in this window
by a count of the same cells with OpenROAD.

Trials on this run's placement
------------------------------

Each trial rebuilt the placement stage alone on six threads in a scratch build of the same
commit, with one setting changed, and read the placed DEF's densest window with the floorplan check
and the placement's own report.

.. list-table::
   :header-rows: 1

   * - Change
     - Densest placed window
     - Placed worst setup
   * - none (this run)
     - 62% at (2, 52) um
     - -81.4 ps
   * - partial blockage of 45% on the west band, 2 to 22 um by 30 to 85 um
     - 63.7% at window (5, 4)
     - -238.9 ps
   * - global placement density 0.47 in place of 0.50
     - 68.8% at window (0, 6)
     - -298.4 ps
   * - spreading reach 30 um in place of 15
     - 57.0%
     - -469.0 ps
   * - a second spreading with a reach of 30 um (47 cells)
     - 57.0%
     - -293.9 ps
   * - a second spreading to 59%, into windows up to 57%, reach 15 um (30 cells)
     - 59% at (2, 52) um
     - -81.6 ps

The long moves put weak adder outputs of the interpolator on long wires. The last trial became the
flow's second spreading (``c7bd384``), and the release run is run 026.

Not run or not checked here
---------------------------

- The gate-level simulation runs the locked bench; the directed runs of the extra bench ran on the
  RTL only.
- The layout picture beside this record, ``025-release-2-3-trial-layout.png``, was drawn after the
  run by ``make layout_picture`` in the clone.
- This run's sign-off figures went to the clone's ``runs/signoff.csv``, not to the project's.
