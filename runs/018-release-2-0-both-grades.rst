018: release run of 2.0 with each grade's own full case
======================================================

This is the release run of 2.0 at commit ``0d76da0``. Like run 016, it was ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/`` and an empty ``HOME``, beside
the locked limits, on eight threads. It ran from 23:18 UTC on 24 December to 00:25 UTC on
25 December (67 minutes). It built the layout from the RTL, ran the sign-off command on the
1,000 MHz configuration and on the 850 MHz configuration with the same DEF and GDS, then ran every
project check on the final layout, at both grades where a check depends on the clock.

What changed since run 016 (``a66b612``): the 1,000 MHz configuration runs the locked full case
generated for 1.000 ns (``+test=../cases_1ghz/full``, DS-6), and ``signoff/pending`` holds one
row in place of four. The RTL, the constraints, the flow and its settings are unchanged.

::

   signoff: running the sign-off command on signoff/cal_tracker_1ghz.toml, log in build/signoff/logs/cal_tracker_1ghz.log
   signoff: FAIL cal_tracker_1ghz, SIGNOFF OPEN cal_tracker_1ghz (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: running the sign-off command on signoff/cal_tracker.toml, log in build/signoff/logs/cal_tracker.log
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
   signoff: a check fails

The verdict on ``cal_tracker_1ghz``, ``SIGNOFF OPEN`` on the one pending item below, makes ``make
signoff`` end with "a check fails". Every project check passes.

Same layout as run 016
----------------------

- The final DEF equals run 016's byte for byte (SHA-256 ``10be57cd02bd51b48a39deba...``).
- The GDS differs from run 016's only in the date fields. It has 12,605,307 records, and only
  the library header and the 242 structure headers differ, which hold the write date.
- The layout picture equals run 016's byte for byte.
- Apart from the verdict line, the make log equals run 016's line for line. It holds the flow's
  figures at every stage.
- Apart from their time stamps, the logs of the thirteen project checks equal run 016's.
- Both configurations wrote the same 16 figures to ``runs/signoff.csv`` as run 016, so the
  file is unchanged.
- Sorted, the sign-off command's log of ``cal_tracker`` differs from run 016's only in the lock
  check. That check now has two items in place of three, because this configuration has no
  pending row.

Every figure of run 016's record therefore stands for this run, except the 1,000 MHz function
checks below.

Sign-off at 1,000 MHz
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 016
     - Run 018
   * - bench
     - 16 of 17 items, locked ``full`` case (made for 1.17647 ns) fails
     - 17 of 17 items, every run passes, ``full`` from the case made for 1.000 ns
   * - gate-level simulation, synthesized and final netlists
     - 22 of 24
     - 24 of 24
   * - coverage, lines and branches
     - not run
     - 98.557% and 98.229% (bar 90%), as at 850 MHz
   * - mutants, whole draw and control
     - not run
     - 25 of 30 (83.3%, bar 85%, open) and 15 of 20 (75%, bar 70%)
   * - verdict
     - ``SIGNOFF OPEN``, 25 passed, open: bench, coverage, mutants, gatesim
     - ``SIGNOFF OPEN``, 28 passed, open: mutants

At 850 MHz the mutant check catches 26 of 30 and 15 of 20, as in run 016.

The survivors at 1,000 MHz are those of 850 MHz and mutant 1. The sign-off command's report
lists it as::

   survivor 1 (all): rtl/cap_write.sv:143: u_cap_write.desc_dropped[9] inverted in 'if (commit_count[0]) begin', in the logic of u_cap_write.desc_dropped (Yosys's $mux, pin B, bit 9 of 16)

The mutated netlist (``mutated.v`` of the mutant check) shows what it does. While a visit opens
in slot 1, bit 9 of slot 0's held dropped count in the visit descriptor is inverted. The full run
catches this at 1.17647 ns, in the 850 MHz configuration of this run as of run 016. At 1.000 ns no run of the bench catches it, with
the full case made for that period.

After the run, the mutant check's own bench builds of this run were run by hand with mutant 1
switched on (``+signoff_mutant=1``). With the 850 MHz configuration's full case at 1.17647 ns, two
reads of register 0x14 return 0x00000204, the dropped count with bit 9 set, where the case wants
3 to 6 and 3 to 7 (ring packets 14 and 16)::

   ERROR ring: packet 14 (node ca command 01 address 14) read 00000204, expected between 00000003 and 00000006

With the 1,000 MHz configuration's full case at 1.000 ns, the run gives ``BENCH PASS``, and no
read of register 0x14 sees the inverted bit. Why the visits of that case are taken before the bit
flips, or after it flips back, was not traced.

The bench and its cases are locked, so the item stays in ``signoff/pending``. The capture unit
test now runs at both core periods. In ``make check`` it must fail on this mutant, applied to a
copy of the RTL, and it does in all seven of its runs at 1.000 ns. The check was seen to fail
when the copy was left unchanged.

Not run in this run: the functional ECO (its trial on this layout is run 017).
