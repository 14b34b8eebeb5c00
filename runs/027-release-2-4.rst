027: release run of 2.4
=======================

This is the release run of 2.4 at commit ``d035db2``: ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone, an empty ``build/`` (a link to an empty folder under ``/var/cache``) and an empty
``HOME``, beside the locked limits, on eight threads. It ran from 08:05:14 to 09:01:01 UTC on 26
December (56 minutes, with CI's steps running beside it from 08:20). CI's steps (``.ci/run``) ran
on another fresh clone of the same commit with an empty ``HOME``: 7 passed, 0 failed, from 08:20
to 09:02 UTC.

Release 2.4 repairs the outlier gate's visit after a passed check. Release 2.3 left every acquired
chain that passed the check "checked" and judged it by the check alone until a settled visit, so
a gain glitch of 1.25, 1.5 or 0.67 times, or a gain step of 3 dB, on that visit was kept. Now a
kept visit of an acquired chain confirms the chain at once when it is close (32 c < L) and still
(yD^2 C_gate < ``r_delay``), two second flags of compares that the sequence already makes; other
chains stay checked as in release 2.3. Commit ``7ce422d`` confirmed on the close flag alone; its
200-chain probes lost one far chain of the 60 MHz carrier (1.5 samples, seed 590: confirmed at
once, rejected twice, acquired again), and ``d035db2`` adds the still flag. A first start of this
run at ``7ce422d`` was stopped during synthesis for that reason.

::

   floorplan: cells 8732.6 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.4%
   windows: 1034 logic cells moved out of windows over 57%, densest window 62.7% at (7 2)
   windows: 100 logic cells moved out of windows over 59%, densest window 59.0% at (8 0)
   place: worst setup slack -204.3 ps, total -10157.4 ps
   cts: worst setup slack 24.5 ps, total 0.0 ps
   route: routed setup 12.7 ps, total 0.0 ps, hold 17.8 ps
   eco: 54 logic cells moved out of windows over 59%, densest window 59.0% at (21 6)
   final: worst setup slack 12.5 ps, total 0.0 ps
   final: worst hold slack 16.3 ps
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
not applicable with ``--record``, which writes the figures to ``runs/signoff.csv``. The floorplan
check of the placed DEF passed in CI's steps (densest window 59% at (82, 2) um), and on a copy of
this run's placed DEF after it.

From the 1,000 MHz log::

   PASS  slack        36 of 36 items passed, 351 s
   PASS  bench        17 of 17 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  mutants      2 of 2 items passed, 1313 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 38 s
   SIGNOFF PASS cal_tracker_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

Sign-off's figures beside run 026's (release 2.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026, 1,000 MHz
     - Run 027, 1,000 MHz
     - Run 026, 850 MHz
     - Run 027, 850 MHz
   * - setup, hold (ps)
     - +25.1, +14.1
     - +17.4, +13.8
     - +201.5, +14.1
     - +193.8, +13.8
   * - power (mW)
     - 37.71
     - 37.63
     - 37.27
     - 37.19
   * - synthesized cells
     - 55,330
     - 55,822
     - the same
     - the same
   * - placed cells, cell area (um2), wire (um)
     - 69,679, 9,891.82, 554,918
     - 68,806, 9,824.91, 542,715
     - the same
     - the same
   * - latency, visit (core cycles)
     - 831, 1,043
     - 831, 1,043
     - 828, 887
     - 828, 887
   * - IR drop, VDD and VSS
     - 0.64%, 0.39%
     - 0.62%, 0.44%
     - 0.59%, 0.34%
     - 0.57%, 0.39%
   * - coverage, lines and branches, with the extra bench
     - 99.1%, 98.9%
     - 99.0%, 98.8%
     - the same
     - the same
   * - coverage by the locked bench alone
     - 98.5%, 97.9%
     - 98.4%, 97.8%
     - the same
     - the same
   * - mutants with the extra bench; by the locked bench alone
     - 28 of 30, 15 of 20; 25 of 30
     - 28 of 30, 15 of 20; 25 of 30
     - 28 of 30, 15 of 20; 26 of 30
     - 28 of 30, 15 of 20; 26 of 30

The survivors of the mutant check are the same seven at both grades, with the same numbers as in
run 026: 21 and 26 of all and 95, 103, 104, 105 and 106 of control. The outlier error ratio is
0.5037 at both grades. Sign-off's clock skew is 23.5 ps and its port skew 11.3 ps. The lines that
coverage finds unreached include the overflow branch of the integer unit's scaling
(``rtl/ekf_integer.sv`` lines 36 and 37): no check value of the bench comes near 2^123. The
integer unit's unit test in ``make check`` reaches it.

The project checks, at the grade that binds:

- clock check: ``clk_core``, ``clk_sample`` and ``clk_ring`` insertion 299.6, 273.7 and 247.7 ps,
  skew among unscheduled sinks 25.6, 12.0 and 6.3 ps, port registers within 11.6, 5.5 and 3.1 ps
  of the mean, and 18 of 18 SRAM clock offsets within 12.4 ps of plan (``doc/skew_schedule.rst``);
- hold buffers 2.91% of the standard-cell area (3,672 cells), SLVT 2.46% of the cells (1,692);
- the tightest SRAM gate enable: capture read hold +114.6 ps, and capture read setup +253.1 ps at
  1,000 MHz;
- floorplan and scan check 13 of 13: starting utilization 54.4% against 54% within one point,
  densest window 59% on the final DEF (and 59% on the placed DEF); scan shift simulation 8 of 8
  chains, four-state reset simulation 7 of 7;
- views 65 of 65.

Model probes
------------

The figures of the outlier gate in the README and the filter chapter come from ``python3
model/gate_probes.py --chains 200 --jobs 5 confirm glitch change gain exempt step far young beyond``
on the model of ``d035db2``, run before this run::

   check after the acquisition, 0.05 sample from init_delay, centred: 200 of 200 confirmed at once, c/L 0.0000 to 0.0058, 200 close with |y_d| 0.000 to 0.024
   check after the acquisition, 0.10 sample from init_delay, centred: 200 of 200 confirmed at once, c/L 0.0000 to 0.0229, 200 close with |y_d| 0.000 to 0.048
   check after the acquisition, 0.15 sample from init_delay, centred: 199 of 200 confirmed at once, c/L 0.0000 to 0.0520, 199 close with |y_d| 0.000 to 0.045
   check after the acquisition, 0.20 sample from init_delay, centred: 176 of 200 confirmed at once, c/L 0.0000 to 0.0939, 176 close with |y_d| 0.000 to 0.036
   check after the acquisition, 0.30 sample from init_delay, centred: 129 of 200 confirmed at once, c/L 0.0000 to 0.2194, 129 close with |y_d| 0.000 to 0.022
   check after the acquisition, 0.50 sample from init_delay, centred: 45 of 200 confirmed at once, c/L 0.0002 to 0.6752, 45 close with |y_d| 0.000 to 0.028
   check after the acquisition, 1.00 sample from init_delay, centred: 1 of 200 confirmed at once, c/L 0.0017 to 4.1488, 7 close with |y_d| 0.078 to 0.123
   check after the acquisition, 1.50 sample from init_delay, centred: 0 of 200 confirmed at once, c/L 0.0044 to 76.8426, 4 close with |y_d| 0.398 to 0.435
   check after the acquisition, 2.00 sample from init_delay, centred: 0 of 200 confirmed at once, c/L 0.1195 to 128.9978, 0 close with |y_d| 0.000 to 0.000
   check after the acquisition, 0.05 sample from init_delay, 27 MHz: 200 of 200 confirmed at once, c/L 0.0002 to 0.0009, 200 close with |y_d| 0.000 to 0.010
   check after the acquisition, 0.10 sample from init_delay, 27 MHz: 200 of 200 confirmed at once, c/L 0.0009 to 0.0034, 200 close with |y_d| 0.000 to 0.019
   check after the acquisition, 0.15 sample from init_delay, 27 MHz: 200 of 200 confirmed at once, c/L 0.0021 to 0.0077, 200 close with |y_d| 0.000 to 0.028
   check after the acquisition, 0.20 sample from init_delay, 27 MHz: 200 of 200 confirmed at once, c/L 0.0037 to 0.0137, 200 close with |y_d| 0.000 to 0.037
   check after the acquisition, 0.30 sample from init_delay, 27 MHz: 200 of 200 confirmed at once, c/L 0.0084 to 0.0310, 200 close with |y_d| 0.000 to 0.057
   check after the acquisition, 0.50 sample from init_delay, 27 MHz: 11 of 200 confirmed at once, c/L 0.0235 to 0.0872, 11 close with |y_d| 0.007 to 0.051
   check after the acquisition, 1.00 sample from init_delay, 27 MHz: 0 of 200 confirmed at once, c/L 0.0952 to 0.3572, 0 close with |y_d| 0.000 to 0.000
   check after the acquisition, 1.50 sample from init_delay, 27 MHz: 0 of 200 confirmed at once, c/L 0.2194 to 0.8629, 0 close with |y_d| 0.000 to 0.000
   check after the acquisition, 2.00 sample from init_delay, 27 MHz: 0 of 200 confirmed at once, c/L 0.4040 to 1.7532, 0 close with |y_d| 0.000 to 0.000
   check after the acquisition, 0.05 sample from init_delay, 60 MHz: 200 of 200 confirmed at once, c/L 0.0000 to 0.0003, 200 close with |y_d| 0.000 to 0.007
   check after the acquisition, 0.10 sample from init_delay, 60 MHz: 200 of 200 confirmed at once, c/L 0.0000 to 0.0016, 200 close with |y_d| 0.000 to 0.014
   check after the acquisition, 0.15 sample from init_delay, 60 MHz: 200 of 200 confirmed at once, c/L 0.0000 to 0.0037, 200 close with |y_d| 0.000 to 0.023
   check after the acquisition, 0.20 sample from init_delay, 60 MHz: 200 of 200 confirmed at once, c/L 0.0001 to 0.0069, 200 close with |y_d| 0.000 to 0.032
   check after the acquisition, 0.30 sample from init_delay, 60 MHz: 200 of 200 confirmed at once, c/L 0.0002 to 0.0163, 200 close with |y_d| 0.000 to 0.051
   check after the acquisition, 0.50 sample from init_delay, 60 MHz: 197 of 200 confirmed at once, c/L 0.0005 to 0.0483, 197 close with |y_d| 0.000 to 0.065
   check after the acquisition, 1.00 sample from init_delay, 60 MHz: 39 of 200 confirmed at once, c/L 0.0020 to 0.1984, 43 close with |y_d| 0.005 to 0.126
   check after the acquisition, 1.50 sample from init_delay, 60 MHz: 0 of 200 confirmed at once, c/L 0.0033 to 0.4729, 11 close with |y_d| 0.113 to 0.206
   check after the acquisition, 2.00 sample from init_delay, 60 MHz: 0 of 200 confirmed at once, c/L 0.0047 to 0.9081, 3 close with |y_d| 0.200 to 0.293
   glitch at the visit after a passed check, centred: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['confirmed']
   glitch at the visit after a passed check, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['confirmed']
   glitch at the visit after a passed check, 60 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed, states before ['confirmed']
   gain times 1.25 at the visit after a passed check, centred: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 1.50 at the visit after a passed check, centred: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 0.67 at the visit after a passed check, centred: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 1.25 at the visit after a passed check, 27 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 1.50 at the visit after a passed check, 27 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 0.67 at the visit after a passed check, 27 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 1.25 at the visit after a passed check, 60 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 1.50 at the visit after a passed check, 60 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain times 0.67 at the visit after a passed check, 60 MHz: 200 of 200 rejected, 200 left suspect, next good word up to 0.00% from the word with it missed
   gain step of 3 dB at visit 2, centred: third visit from the step within 6.42% on 200 of 200 chains, worst 2.97%
   gain step of 3 dB at visit 3, centred: third visit from the step within 6.42% on 200 of 200 chains, worst 3.45%
   gain step of 3 dB at visit 5, centred: third visit from the step within 6.42% on 200 of 200 chains, worst 3.97%
   gain step of 3 dB at visit 2, 27 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 3.14%
   gain step of 3 dB at visit 3, 27 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 3.08%
   gain step of 3 dB at visit 5, 27 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 3.08%
   gain step of 3 dB at visit 2, 60 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 4.36%
   gain step of 3 dB at visit 3, 60 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 4.28%
   gain step of 3 dB at visit 5, 60 MHz: third visit from the step within 6.42% on 200 of 200 chains, worst 4.38%
   glitch at visit 6, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed
   glitch at visit 11, 27 MHz: 200 of 200 rejected, next good word up to 0.00% from the word with the glitch missed
   delay step 0.3 to 0.9 sample on a chain after 6 visits, 60 MHz: 0 of 200 rejected, states before ['confirmed']
   delay step 0.3 to 0.9 sample on a chain after 6 visits, centred: 0 of 200 rejected, states before ['confirmed']
   far chain 0.2 sample, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.12% on, 0.12% off
   far chain 0.4 sample, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.31% on, 0.31% off
   far chain 0.5 sample, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.51% on, 0.51% off
   far chain 0.7 sample, centred: 200 chains, 1 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.76% on, 1.11% off
   far chain 0.8 sample, centred: 200 chains, 12 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.09% on, 1.53% off
   far chain 1.0 sample, centred: 200 chains, 68 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 3.00% on, 2.75% off
   far chain 1.2 sample, centred: 200 chains, 133 with a rejection, 0 outside the rule; gate off tracks 199, gate on 198 (2 of the gate off's lost, 1 of its lost tracked), worst last-8 error of those 6.28% on, 5.34% off
   far chain 1.5 sample, centred: 200 chains, 147 with a rejection, 0 outside the rule; gate off tracks 139, gate on 137 (12 of the gate off's lost, 10 of its lost tracked), worst last-8 error of those 6.42% on, 6.36% off
   far chain 0.2 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.24% on, 0.24% off
   far chain 0.4 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.41% on, 0.41% off
   far chain 0.5 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.49% on, 0.49% off
   far chain 0.7 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.64% on, 0.64% off
   far chain 0.8 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.68% on, 0.68% off
   far chain 1.0 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.74% on, 0.74% off
   far chain 1.2 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.76% on, 0.76% off
   far chain 1.5 sample, 27 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.08% on, 1.08% off
   far chain 0.2 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.48% on, 0.48% off
   far chain 0.4 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.82% on, 0.82% off
   far chain 0.5 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 0.91% on, 0.91% off
   far chain 0.7 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.61% on, 1.61% off
   far chain 0.8 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 2.55% on, 2.55% off
   far chain 1.0 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.50% on, 1.50% off
   far chain 1.2 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 1.82% on, 1.82% off
   far chain 1.5 sample, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 159, gate on 159 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.38% on, 6.38% off
   beyond the probes' reach, far chain 2.0 samples, centred: 200 chains, 187 with a rejection, 8 outside the rule; gate off tracks 44, gate on 39 (24 of the gate off's lost, 19 of its lost tracked), worst last-8 error of those 6.30% on, 6.31% off
      rejected at [2, 3, 5], states acquired checked suspect - acquired young young young young young young young young young young young young young young young
      rejected at [2, 5, 6, 8], states acquired checked suspect confirmed confirmed suspect - acquired young young young young young young young young young young young young
      rejected at [2, 3, 6, 7, 9], states acquired checked suspect - acquired checked suspect - acquired young young young young young young young young young young young
   beyond the probes' reach, far chain 2.0 samples, 27 MHz: 200 chains, 74 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 2.11% on, 1.89% off
   beyond the probes' reach, far chain 2.0 samples, 60 MHz: 200 chains, 1 with a rejection, 0 outside the rule; gate off tracks 199, gate on 198 (1 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 5.29% on, 5.32% off
   young chain 0.5 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 196, gate on 196 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.17% on, 6.17% off
   young chain 1.0 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 114, gate on 114 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.42% on, 6.42% off
   young chain 1.2 rad, 60 MHz: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 126, gate on 126 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.36% on, 6.36% off
   young chain 1.0 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 200, gate on 200 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 4.57% on, 4.57% off
   young chain 1.3 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 187, gate on 187 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.37% on, 6.37% off
   young chain 1.4 rad, centred: 200 chains, 0 with a rejection, 0 outside the rule; gate off tracks 177, gate on 177 (0 of the gate off's lost, 0 of its lost tracked), worst last-8 error of those 6.30% on, 6.30% off
   gate probes: PASS (0 failures)

Before the release commit the same probes on ``7ce422d``'s model (the close flag alone) gave, at
1.5 samples on the 60 MHz carrier, ``200 chains, 1 with a rejection, 1 outside the rule`` (rejected
at visits 2 and 3, states ``acquired confirmed suspect - acquired checked ...``). The far chain
figures at 0.5 to 1.5 samples above equal those of release 2.3 (run 026's record). The ``beyond``
lines at 2 samples on the centred reference and the 60 MHz carrier equal those that release 2.3's
rule gave in a separate run of the model with that rule (``--previous 2.3``) on the same seeds.

Not run or not checked here
---------------------------

- The gate-level simulation runs the locked bench; the directed runs of the extra bench
  (``slot_wait``, ``dead_chain``, ``rounding_midpoint``, ``young_sweep``, ``young_bad``,
  ``gate_glitch``, ``far_delay``, ``young_offcentre``, ``glitch_after_check``, ``far_retry``,
  ``raised_glitch``, ``young_settle``, ``change_after_check``) ran on the RTL only.
- The new directed run was run on release 2.3's RTL (commit ``86e49e5`` with this case, through the
  bench that ``signoff run --only bench`` built there) and failed with 64 errors, the first::

     ERROR east: correction from dropped visit 24 (chain 0)

  No directed run fails on ``7ce422d``'s RTL, which differs only for far chains that the check
  value alone would confirm; that difference is held by the model's probes and the sequencer's
  mutant ``still_ignored``.
- No answer file of a case changed: the regenerated cases of every run equal the committed ones.
- The spare cells and skew schedule pages were regenerated from this run's build after it
  (``make spares_doc`` and ``make skew_schedule_doc`` with ``RUN=027-release-2-4``).
- The layout picture beside this record, ``027-release-2-4-layout.png``, was drawn after the run
  by ``make layout_picture`` in the clone.
