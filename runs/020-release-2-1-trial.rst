020: trial of release 2.1, the metal-only change on release 2.0's layout
=========================================================================

This is the trial run of release 2.1 at commit ``fd041f6``, ``make signoff`` in the working
clone with an empty ``build/``, beside the locked limits, on eight threads and without
``--record``. It ran from 08:05 to 09:01 UTC on 25 December (56 minutes), then the four project
checks that it could not start were run by hand (below).

What changed since run 019 (``9b8b85d``): the filter's young chain state (code 3) in the
specification, the model, the sequencer's decision and its unit test; the young chain runs
``young_sweep`` and ``young_bad`` in both extra benches; and the metal-only ECO, whose stages
``base``, ``metal_eco_netlist`` and ``metal_eco`` now stand before sign-off. ``make signoff``
rebuilds release 2.0's layout from its commit, checks its DEF, edits the base's synthesized
netlist onto 13 spare cells, routes the changed nets on M2 to M5 and signs off the ECO's layout
at both grades. The sign-off configurations take the edited netlist as ``files.synth`` and start
``[frozen]`` from the base's final DEF.

::

   base: final DEF equals release 2.0's (SHA-256 10be57cd02bd51b48a39deba07aa70a24d256a3501441f8a53392c09574ef251)
   eco: 13 gates on spares of 5 groups (spare_20 spare_26 spare_27 spare_29 spare_33), 81 edits in build/metal_eco/netlist/edits.tsv
   metal eco: 0 router markers on the layout, checked in 1 s
   metal eco: PASS cells: 389064 components, cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   metal eco: PASS upper masks: 0 statements added or removed on M6 and above, or on the cut below it
   metal eco: PASS clock clearance: 0 new shapes within the clock rule's spacing
   metal eco: PASS clock wires: 970 clock nets, 0 with other wiring
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: FAIL clock_check, log in build/signoff/logs/clock_check.log
   signoff: FAIL gate_enable, log in build/signoff/logs/gate_enable.log
   signoff: FAIL hold_area, log in build/signoff/logs/hold_area.log
   signoff: FAIL slvt_share, log in build/signoff/logs/slvt_share.log
   signoff: PASS slvt_plan
   ...
   signoff: PASS views
   signoff: a check fails

Both configurations give ``SIGNOFF PASS`` with 31 checks, two more than in run 019: ``frozen``
and ``record`` now apply. Four project checks failed to start, because ``make signoff`` did not
make the folder ``build/metal_eco/checks/final`` that they write their logs into (``cannot open
file build/metal_eco/checks/final/clock_check.log``). That is a fault of the target, found by
this run: the earlier pre-release runs of the stage had left the folder behind. The target now
makes it. The four checks were then run by hand with the same arguments as the target, on the
same layout, and pass. The release run repeats them in the target.

Frozen check and ECO stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - 850 MHz
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 28
     - 28
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - 0 changes each
     - 0 changes each
   * - V5, M6, V6, M7, V7, M8, V8, M9, V9
     - 0 changes each
     - 0 changes each

From the 1,000 MHz log of the sign-off command::

   PASS  slack        36 of 36 items passed, 196 s
   PASS  frozen       16 of 16 items passed, 198 s
   PASS  bench        17 of 17 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1084 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 73 s
   figures: bench_latency_cycles=831 bench_visit_cycles=1043 bench_outlier_error_ratio=0.5037 synth_cells=57975
     die_area_um2=27422 ... power_mw=37.544 period_ns=1 setup_slack_ns=0.024607 hold_slack_ns=0.009627 ...
   SIGNOFF PASS cal_tracker_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's own checks agree: 389,064 components as the base placed them, 74,494 nets with the
base's wiring, 28 changed by 81 edits, 0 router markers, no statement added or removed on M6 and
above or on V5, no new shape within the clock rule's spacing of a clock shape and 970 clock nets
with the base's wires. The shapes added and removed lie on V1 to V4 and M2 to M5 (V1 48 and 35,
M2 61 and 38, V2 53 and 13, M3 61 and 16, V3 53 and 6, M4 60 and 9, V4 51 and 5, M5 27 and 4), so
eight masks change and M1 and V5 to M9 keep release 2.0's. The route took 19 s and the detailed
route 15 s; the base build took 7 minutes.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Cell
     - Place (um)
   * - ``state0``
     - ``spare_20_ao22_1``
     - AO22x1
     - 116.964, 37.800
   * - ``state1``
     - ``spare_26_ao22_1``
     - AO22x1
     - 127.008, 37.800
   * - ``young``
     - ``spare_20_nor2_1``
     - NOR2x1
     - 117.288, 37.260
   * - ``restart_or_young``
     - ``spare_27_ao22_1``
     - AO22x1
     - 126.954, 47.790
   * - ``measured_outside``
     - ``spare_33_nor2_2``
     - NOR2x1
     - 146.718, 87.480
   * - ``low_or_outside``
     - ``spare_33_nand2_2``
     - NAND2x1
     - 147.042, 87.480
   * - ``measured_inside``
     - ``spare_33_nor2_1``
     - NOR2x1
     - 147.042, 86.670
   * - ``no_acquire``
     - ``spare_29_nand2_2``
     - NAND2x1
     - 136.782, 87.210
   * - ``not_young_inside``
     - ``spare_20_nand2_2``
     - NAND2x1
     - 116.802, 37.260
   * - ``stays_young``
     - ``spare_20_nand2_1``
     - NAND2x1
     - 117.018, 36.990
   * - ``to_young``
     - ``spare_27_nand2_1``
     - NAND2x1
     - 127.008, 46.980
   * - ``not_to_young``
     - ``spare_20_inv_2``
     - INVx1
     - 116.640, 37.260
   * - ``keep_young``
     - ``spare_20_nor2_2``
     - NOR2x1
     - 117.342, 36.990

The nets changed are the 13 new nets of the gates, the two state bits ``u_ekf_engine._18862_`` and
``_18863_`` (driver moved to the spare AO22), the restart net ``_04636_`` (one pin moved to
``restart_or_young``, five spare inputs gained), seven flag and decision nets that gain spare
inputs (``_02704_``, ``_02705_``, ``_03800_``, ``_03801_``, ``_03823_``, ``_16027_``, ``_18853_``)
and the tie nets of the five spare groups. The gate list and what each gate computes are in
*Metal-only change of release 2.1*.

Timing
------

Sign-off's worst slacks of the whole layout, beside run 019's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019, 1,000 MHz
     - Run 020, 1,000 MHz
     - Run 019, 850 MHz
     - Run 020, 850 MHz
   * - setup, both modes, slow corner
     - +24.6 ps
     - +24.6 ps
     - +201.1 ps
     - +201.1 ps
   * - hold, both modes, fast corner
     - +9.69 ps
     - +9.63 ps
     - +9.69 ps
     - +9.63 ps

The worst setup path (``u_corr_engine.u_farrow_q``) is the base's, untouched by the change. The
worst hold path runs from ``rst_core_n`` into the core's reset synchronizer in shift mode, which
the change does not touch either; it lost 0.06 ps. The flow's clock check, run on the ECO's
layout and on the rebuilt base, finds offsets that moved by up to 0.1 ps and the same insertion
and skew (``clk_core`` 307.5 and 22.4 ps), which fits new wires coupling to kept clock wires. That
cause was not traced further.

The paths through the 28 changed nets, by the flow's timer with the flow's extraction
(``make metal_eco_paths``, the five worst endpoints of each net, setup at the slow corner and hold
at the fast one), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Check
     - 1,000 MHz: change, base
     - 850 MHz: change, base
   * - chain-state flops
     - setup
     - +27.5, +117.0
     - +204.0, +293.5
   * - issue stage's window flops
     - setup
     - +4.7, +23.3
     - +181.2, +199.7
   * - all endpoints of changed paths
     - hold
     - +28.9 worst through the change; no endpoint worse than the base's
     - the same

The flow's timer reads the layout's worst setup at the issue stage's window (+4.7 ps at 1,000 MHz),
where sign-off finds nothing under +24.6 ps; the flow's extraction gives the nets 5 to 10% more
capacitance than sign-off's (*Physical design flow*).

Release 2.0 targets at both grades
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019, 1,000 MHz
     - Run 020, 1,000 MHz
     - Run 019, 850 MHz
     - Run 020, 850 MHz
   * - latency and visit (core cycles)
     - 831, 1,043
     - 831, 1,043
     - 828, 887
     - 828, 887
   * - outlier error ratio
     - 0.5037
     - 0.5037
     - 0.5037
     - 0.5037
   * - power, workload run
     - 37.54 mW
     - 37.54 mW
     - 37.10 mW
     - 37.10 mW
   * - synthesized cells
     - 57,962
     - 57,975 (the 13 spare gates now in the edited netlist)
     - 57,962
     - 57,975
   * - die area
     - 27,422 um2
     - 27,422 um2
     - the same
     - the same
   * - static drop, VDD and VSS
     - 0.64%, 0.39%
     - 0.64%, 0.39%
     - 0.59%, 0.34%
     - 0.59%, 0.34%
   * - bench, locked runs
     - 17 of 17
     - 17 of 17
     - 17 of 17
     - 17 of 17
   * - gate-level simulation, synthesized and final netlists
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches, with the extra bench
     - 99.091%, 98.788%
     - 99.095%, 98.888%
     - 99.091%, 98.788%
     - 99.095%, 98.888%
   * - coverage by the locked bench alone
     - 98.6%, 98.2%
     - 98.5%, 98.1%
     - 98.6%, 98.2%
     - 98.5%, 98.1%
   * - mutants, whole draw and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - mutants by the locked bench alone
     - 25 of 30
     - 25 of 30 (83.3%)
     - 26 of 30
     - 26 of 30 (86.7%)
   * - ``faults`` (planted open SRAM clock gate)
     - pass
     - pass
     - pass
     - pass

The project checks on the ECO's layout: clock check (insertion 307.5, 267.9 and 241.0 ps; skew among unscheduled sinks 22.4, 14.5
and 8.8 ps; 18 of 18 offsets within 9.9 ps of plan), SRAM gate enables at both grades, both modes
and both corners (tightest capture read setup +161.9 ps at 1,000 MHz), hold buffers 3,492 and
2.71% of the cell area, SLVT 1,426 of 69,254 cells (2.06%) with every clock buffer LVT, SLVT plan,
path classes, scan shift simulation of the final netlist, four-state reset simulation, gate
shares, floorplan and scan check, exceptions of both grades and the views with their read-back
all pass.

The young chain runs ``young_sweep`` and ``young_bad`` ran in both configurations' extra bench
and passed (``BENCH PASS`` in the coverage build's logs), beside ``slot_wait``, ``dead_chain`` and
``rounding_midpoint``. Sign-off simulates the extra bench on the RTL only; the netlists ran the
twelve locked runs, among them the ``ring`` run, whose second visit of chain 10 is a young chain's
measured visit. So a young chain's visit was simulated on the ECO's final netlist, and the sweep
and the bad second visit were not.

Mutants
-------

The draw is the one of run 019 (no ``--seed``). It places none of its 30 mutants in the lines
that the change adds to ``rtl/ekf_sequencer.sv`` or in the acquisition bit's port; the
sequencer's unit test (``tests/unit/sequencer``) fails on five wrong transitions of the young
state, each named in its script. The seven survivors are those of run 019, with the same answers
in ``make check`` (run 019's record gives each): 21 and 26 of the whole draw, 95, 102, 103, 104
and 105 of control. Mutant 102 lies now at ``rtl/ekf_sequencer.sv:126`` (line 121 in release
2.0), because the acquisition bit's port moved the line. Mutant 1 is caught at 1,000 MHz by
``slot_wait`` and at 850 MHz by the ``full`` run, as in run 019.

``make signoff`` does not call ``make metal_eco_equiv`` or ``make metal_eco_timing``. Both were
run on this run's build after it. The equivalence checker proves the edited netlist equal to a
synthesis of the checkout's RTL (``EQUIVALENT``, 51 s, with ``scan_en`` held at 0). The timing of
the edit before routing, with every wire estimated from the placement, gives a worst setup of
+50.6 ps at 1,000 MHz through the change (chain-state flops) and a worst hold of +76.4 ps. Not
run in this run: the unit tests and proofs of ``make check``.
