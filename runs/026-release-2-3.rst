026: release run of 2.3
=======================

This is the release run of 2.3 at commit ``c7bd384``: ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone, an empty ``build/`` (a link to an empty folder under ``/var/cache``) and an empty
``HOME``, beside the locked limits, on eight threads. It ran from 03:49:00 to 05:04:44 UTC on 26
December (76 minutes, with CI's steps running beside it). CI's steps (``.ci/run``) ran at the same
time on another fresh clone of the same commit with an empty ``HOME``: 7 passed, 0 failed, from
03:49 to 04:34 UTC.

Release 2.3 repairs the outlier gate (commit ``6c3ce56``): a kept visit of an acquired chain leaves
it checked, and the check judges its visits until a settled visit confirms it; a young chain is
confirmed by two settled visits in a row; a raised visit of a confirmed or suspect chain is judged
by the check alone; and the chain state is a 3-bit code that holds the valid bit. The netlist is
synthesized at high effort (``655f00f``), and the placement spreads its logic a second time
(``c7bd384``), because run 025, this release's trial, left a placed window at 62%.

::

   floorplan: cells 8686.5 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.2%
   windows: 968 logic cells moved out of windows over 57%, densest window 61.8% at (0 5)
   windows: 30 logic cells moved out of windows over 59%, densest window 59.0% at (0 5)
   place: worst setup slack -81.6 ps, total -1608.5 ps
   cts: worst setup slack 21.4 ps, total 0.0 ps
   eco: 121 logic cells moved out of windows over 59%, densest window 59.0% at (21 5)
   final: worst setup slack 16.0 ps, total 0.0 ps
   final: worst hold slack 17.1 ps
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
not applicable with ``--record``, which writes the figures to ``runs/signoff.csv``. CI's floorplan
check of the placed DEF passed in CI's steps (densest window 59%).

From the 850 MHz log::

   PASS  bench        17 of 17 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1743 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 55 s
   SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

Sign-off's figures beside run 024's (release 2.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024, 1,000 MHz
     - Run 026, 1,000 MHz
     - Run 024, 850 MHz
     - Run 026, 850 MHz
   * - setup, hold (ps)
     - +19.5, +9.9
     - +25.1, +14.1
     - +196.0, +9.9
     - +201.5, +14.1
   * - power (mW)
     - 37.73
     - 37.71
     - 37.28
     - 37.27
   * - synthesized cells
     - 58,089
     - 55,330
     - the same
     - the same
   * - placed cells, cell area (um2), wire (um)
     - 70,880, 9,972.72, 559,544
     - 69,679, 9,891.82, 554,918
     - the same
     - the same
   * - latency, visit (core cycles)
     - 831, 1,043
     - 831, 1,043
     - 828, 887
     - 828, 887
   * - IR drop, VDD and VSS
     - 0.66%, 0.37%
     - 0.64%, 0.39%
     - 0.61%, 0.32%
     - 0.59%, 0.34%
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

The survivors of the mutant check are release 2.0's seven at both grades, numbered 21 and 26 of
all and 95, 103, 104, 105 and 106 of control in this draw (a new control mutant, 102, on the ring
frame's address match, is caught by the ``full`` run, so the later ones moved up by one). A new
mutant of all, 7, lies in the chain state register and is caught by the ``ring`` run. The outlier
error ratio is 0.5037 at both grades. Sign-off's clock skew is 20.7 ps and its port skew 9.9 ps.

The project checks, at the grade that binds:

- clock check: ``clk_core``, ``clk_sample`` and ``clk_ring`` insertion 308.8, 264.3 and 230.5 ps,
  skew among unscheduled sinks 22.8, 10.4 and 5.5 ps, port registers within 4.4, 5.5 and 0.8 ps
  of the mean, and 18 of 18 SRAM clock offsets within 7.9 ps of plan;
- hold buffers 2.83% of the standard-cell area (3,675 cells), SLVT 1.56% of the cells (1,086);
- the tightest SRAM gate enable: capture read hold +117.3 ps, and capture read setup +204.0 ps at
  1,000 MHz;
- floorplan and scan check 13 of 13: starting utilization 54.2% against 54% within one point,
  densest window 59% on the final DEF (and 59% on the placed DEF in CI's steps); scan shift
  simulation 8 of 8 chains, four-state reset simulation 7 of 7;
- views 65 of 65, the timing models within 0.9 ps of flat timing at every port.

Model probes
------------

The figures of the outlier gate in the README and the filter chapter come from ``python3
model/gate_probes.py --chains 200 --jobs 5`` at ``6c3ce56`` (the model of this release), run before
the release commit::

   glitch at the visit after a passed check, centred: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['checked']
   glitch at the visit after a passed check, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['checked']
   glitch at the visit after a passed check, 60 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['checked']
   glitch at visit 6, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed
   glitch at visit 11, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed
   delay step 0.3 to 0.9 sample on a chain after 6 visits, 60 MHz: 0 of 200 rejected, states before ['confirmed']
   delay step 0.3 to 0.9 sample on a chain after 6 visits, centred: 0 of 200 rejected, states before ['confirmed']
   far chain 0.5 sample, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.51% on, 0.51% off
   far chain 0.7 sample, centred: 200 chains, 1 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.76% on, 1.11% off
   far chain 0.8 sample, centred: 200 chains, 12 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.09% on, 1.53% off
   far chain 1.0 sample, centred: 200 chains, 68 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 3.00% on, 2.75% off
   far chain 1.5 sample, centred: 200 chains, 147 with a rejection, 0 outside the rule; gate off tracks 139, gate on 137 (12 of the gate off's lost, 10 of its lost tracked), worst last-8 error of those 6.42% on, 6.36% off
   far chain 0.5 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.91% on, 0.91% off
   far chain 0.7 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.61% on, 1.61% off
   far chain 0.8 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 2.55% on, 2.55% off
   far chain 1.0 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.50% on, 1.50% off
   far chain 1.5 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 159, gate on 159 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.38% on, 6.38% off
   young chain 0.5 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 196, gate on 196 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.17% on, 6.17% off
   young chain 1.0 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 114, gate on 114 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.42% on, 6.42% off
   young chain 1.2 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 126, gate on 126 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.36% on, 6.36% off
   young chain 1.0 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 4.57% on, 4.57% off
   young chain 1.3 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 187, gate on 187 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.37% on, 6.37% off
   young chain 1.4 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 177, gate on 177 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.30% on, 6.30% off
   gate probes: PASS (0 failures)

Not run or not checked here
---------------------------

- The gate-level simulation runs the locked bench; the directed runs of the extra bench
  (``slot_wait``, ``dead_chain``, ``rounding_midpoint``, ``young_sweep``, ``young_bad``,
  ``gate_glitch``, ``far_delay``, ``young_offcentre``, ``glitch_after_check``, ``far_retry``,
  ``raised_glitch``, ``young_settle``) ran on the RTL only.
- The four new directed runs were run on release 2.2's RTL (commit ``49dae1a`` with these cases and
  the extra bench's list) by ``signoff run --only coverage`` before this run, and each failed for the
  fault that it targets::

     glitch_after_check: ERROR east: correction from dropped visit 16 (chain 0)
     far_retry: ERROR east: visit 18 (chain 2) has no correction, visit 19 came first
     raised_glitch: ERROR east: correction from dropped visit 23 (chain 3)
     young_settle: ERROR east: visit 18 (chain 2) has no correction, visit 19 came first

- The spare cells and skew schedule pages were regenerated from this run's build after it
  (``make spares_doc`` and ``make skew_schedule_doc`` with ``RUN=026-release-2-3``).
- The layout picture beside this record, ``026-release-2-3-layout.png``, was drawn after the run
  by ``make layout_picture`` in the clone.
