016: release run of 2.0
=======================

This is the release run of 2.0. It was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``a66b612`` with an empty ``build/`` and an empty ``HOME``, beside the locked limits, on
eight threads, from 16:47 to 17:49 UTC (62 minutes). It built the layout from the RTL, ran the
sign-off command on the 1,000 MHz configuration and on the 850 MHz configuration with the same
DEF and GDS, then every project check on the final layout, at both grades where a check depends
on the clock.

::

   signoff: running the sign-off command on signoff/cal_tracker_1ghz.toml, log in build/signoff/logs/cal_tracker_1ghz.log
   signoff: FAIL cal_tracker_1ghz, SIGNOFF OPEN cal_tracker_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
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

The final DEF equals layout E of run 015 byte for byte (SHA-256 ``10be57cd02bd51b4...``), as do
the flow's figures at every stage. Only the sign-off command's verdict on ``cal_tracker_1ghz``,
``SIGNOFF OPEN`` on the four pending items below, makes ``make signoff`` end with "a check fails";
every project check passes.

Three clean-clone runs came before this one. The first (``17008ef``) had no lock beside the clone,
so its lock check was not applicable, and was stopped during its sign-off. The
second (``0b520ce``) ran to the end with the same DEF and every sign-off figure of both
configurations equal to this run's but the simulator's time. It failed the project's exceptions
check, which read its crossing entries from a configuration that no longer held them (fixed in
``1eb4c6b``). The third (``1eb4c6b``) was stopped after two minutes to put back the outlier
gate's goal, lost at the fold (``a66b612``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cal_tracker_1ghz`` (1,000 MHz)
     - ``cal_tracker`` (850 MHz)
   * - verdict
     - ``SIGNOFF OPEN``, 25 passed, open: bench, coverage, mutants, gatesim
     - ``SIGNOFF PASS``, 29 passed
   * - setup, both modes, slow corner
     - +24.6 ps
     - +201.1 ps
   * - hold, both modes, fast corner
     - +9.7 ps (shift)
     - +9.7 ps (shift)
   * - latency and visit (core cycles)
     - 831 and 1,043
     - 828 and 887
   * - outlier error ratio
     - 0.5037
     - 0.5037
   * - power, workload run
     - 37.54 mW
     - 37.10 mW
   * - clock, register, logic, macro, leakage (mW)
     - 2.00, 3.71, 4.33, 27.50, 1.33
     - 1.81, 3.46, 4.33, 27.50, 1.33
   * - static drop, VDD and VSS
     - 0.64%, 0.39%
     - 0.59%, 0.34%
   * - clock skew, port registers to the mean
     - 22.1 ps, 9.1 ps
     - 22.1 ps, 9.1 ps
   * - gate-level simulation
     - 22 of 24, the locked ``full`` case fails on both netlists
     - 24 of 24
   * - coverage, mutants
     - not run, they need every bench run to pass
     - 98.6% and 98.2%, 26 of 30 and 15 of 20

From the 1,000 MHz report::

   PASS  power        5 of 5 items passed
       pass total 37.54 mW on the run test=workload, mode func, corner TT
       pass period/clk_core the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 1 ns
   PASS  goals        5 of 5 items passed
       pass bench_max_latency_cycles 831 (at most 1024)
       pass bench_max_visit_cycles 1043 (at most 1250)
       pass bench_max_outlier_error_ratio 0.5037 (at most 1)
       pass power_mw 37.544 (at most 45)
   OPEN  bench        16 of 17 items passed
       fail run/test=full: BENCH FAIL, after: ERROR ring: packet 6 (node ca command 01 address 14) read 00000002, expected between 00000003 and 00000003

The open items of ``cal_tracker_1ghz`` are the four rows of ``signoff/pending``. They all come from
the locked ``full`` case, generated for 1.17647 ns, whose bounds on register 0x14 do not hold at
1.000 ns (run 013). The bench's other eleven runs pass at 1.000 ns, and the full case generated
for that period passes (``make bench_full_1ghz``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - insertion at the latest sink 307.5, 267.9 and 241.0 ps; skew among unscheduled sinks 22.4,
       14.5 and 8.8 ps; 18 of 18 offsets within 9.8 ps of plan; port registers within 7.4 ps of
       the mean
   * - SRAM gate enables, both modes, both corners, both grades
     - every group met, tightest capture read setup +162.0 ps at 1,000 MHz (+338.5 ps at 850 MHz)
   * - hold buffers
     - 3,492, 2.71% of the standard-cell area
   * - SLVT
     - 1,426 of 69,254 cells, 2.06%, every clock buffer LVT; by class in run 015
   * - path classes, slow corner
     - 1,000 MHz: no failing end, worst +18.1 ps (flow timer); 850 MHz: no end within 100 ps
   * - scan shift, final netlist
     - 8 of 8 chains
   * - four-state reset simulation
     - 7 of 7
   * - gate shares, workload run
     - capture write 10.23%, read 5.03%, state 0.16% at 1,000 MHz; 10.22%, 5.91%, 0.18% at 850 MHz,
       over the whole run
   * - floorplan and scan
     - 13 of 13, utilization 54.9%, densest window 59% at (132, 2) um
   * - exceptions
     - every exception of both modes at both grades accounted for by crossing
   * - views
     - 65 of 65 read back

DS-4's test, hold at the state macros' data pins at the fast corner, was read in an OpenSTA
session on the final database and SPEF with the functional constraints of each grade: +32.2 ps at
both, from ``register_file.g_register[0].value[13]`` to ``u_state_ram.u_macro0/wd_in[13]``.

Not run in this run: the functional ECO (its clock-wire trial on this layout is run 014), and the
full case generated for 1.000 ns, which CI runs.
