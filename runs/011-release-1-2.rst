011: release 1.2
================

This is the release run of 1.2. It was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``509b0bd`` with an empty ``build/`` and an empty ``HOME``, beside the locked limits, the
base's stages on four threads and the ECO's on eight. It rebuilt release 1.1's layout, whose final
DEF equals run 009's byte for byte, took the patch of the outlier gate through the functional ECO
on it, ran the sign-off command on the ECO's configuration, and then every project check, the
equivalence proof and the views on the ECO's layout. Everything passed, in 75 minutes. The record
check wrote the figures of ``cal_tracker_eco`` into ``runs/signoff.csv`` and compared none, because
the ECO's configuration had no recorded figures before. The final DEF is byte for byte the one of
the last layout of run 010. The layout is ``011-release-1-2-layout.png``, with the ECO's copied
logic in magenta and the spare cells in cyan.

Summary of ``make signoff``::

   signoff: PASS base DEF equals run 009's (3747eaf0f315f3783317e9aba8531a273483d1a82e66d52ad2fa343f7c0f9d9d)
   signoff: PASS sign-off command, SIGNOFF PASS cal_tracker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco: PASS clock_check
   eco: PASS gate_enable
   eco: PASS hold_area
   eco: PASS slvt_share
   eco: PASS scan_sim
   eco: PASS xprop
   eco: PASS check_floorplan
   eco: PASS exceptions
   signoff: PASS eco_equiv
   signoff: PASS views
   signoff: every check passes

Sign-off's figures::

   figures: bench_latency_cycles=828 bench_visit_cycles=887 bench_outlier_error_ratio=0.5037 synth_cells=57722
   die_area_um2=27422 core_area_um2=25928 cell_area_um2=9885.2 wire_length_um=6.1098e+05 power_mw=37.067
   period_ns=1.1765 setup_slack_ns=0.03263 hold_slack_ns=0.009935 timed_endpoints=40557 exceptions=22
   excepted_endpoints=5752 max_delays_ns=11.176

Worst paths at sign-off::

   setup/func/SS 0.03263 ns, u_ekf_engine.issue_stage.lane_op[30]$_DFFE_PP_/QN to u_ekf_engine.operand_stage.g_lane[0].value[1][6]$_DFF_P_/D
   hold/func/FF 0.013948 ns, u_ekf_engine.configuration.words[150]$_DFF_P_/QN to u_ring_node.u_core_port.copy[24]$_SDFF_PP1_/SI
   hold/shift/FF 0.009935 ns, rst_sample_n to u_reset.u_rst_sample.stage[0]$_DFF_P_/D

The ECO
-------

The patched synthesis has 57,722 cells, 818 more than the base. The comparison found 485 points
that differ (6 s). The netlist step copied 6,404 gates, added 235 registers as scan flops, removed
1 and swept 4,473 base cells, most of them the old sequence ROM (DE-5: a block at the free
addresses needs 157 words where 153 are free, so the ROM was replaced). Before the layout work the
windows around the new cells left 1,746.6 um2 of room under 59% for 782.0 um2 of new cells. The
frozen check's figures::

   cells_added 7724, cells_removed 4474, cells_resized 0, cells_moved 0, nets_rerouted 19743

.. list-table::
   :header-rows: 1

   * - ECO step
     - Time
     - Result
   * - synthesis of the base again, and of the patched RTL
     - 13 s, 15 s
     - base netlist byte for byte; 101 of 105 operators built as in the base
   * - comparison, netlist, place, spares
     - 6 s, 3 s, 11 s, 2 s
     - densest window 59.0%; 43 spare groups (430 cells) in 47 tiles, 4 tiles without room
   * - repair on the placement's estimate
     - 13 s
     - setup slow -699.5 to +23.6 ps; 579 cells added, 962 new cells resized
   * - routing, routed repair, marker rounds
     - 1,496 s
     - 336 markers after the first route, then 95, 48 and 0
   * - final
     - 7 s
     - setup slow +0.8 ps, hold fast +15.1 ps (flow timer)

The routed repair (finding 3) held every base cell and repaired setup at the routed stage's margin
and hold at its 15 ps margin, on extracted wires at both corners::

   eco: routed, before repair, setup slow -7.4 ps, setup fast 545.5 ps, hold slow 13.7 ps, hold fast -5.2 ps
   eco: routed repair added 79 cells and resized 6 new cells
   eco: routed, after repair, setup slow 1.1 ps, setup fast 545.5 ps, hold slow 37.7 ps, hold fast 15.1 ps

The 79 cells are 72 BUFx2 and 7 BUFx4 hold buffers. No base cell changed size or place.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (1.1)
     - Run 011 (1.2)
   * - latency, visit (core cycles, gate-level bench)
     - 887, 891
     - 828, 887
   * - power, workload run (mW)
     - 36.72
     - 37.07
   * - setup, sign-off, slow (ps)
     - +51.6
     - +32.6
   * - hold, sign-off, fast (ps)
     - +9.9
     - +9.9
   * - insertion clk_core, clk_sample, clk_ring (ps)
     - 324, 265, 233
     - 337.7, 267.4, 239.6
   * - skew among unscheduled sinks, clk_core (ps, clock check)
     - 23.6
     - 37.9
   * - clock skew, port registers to the mean (ps, sign-off)
     - 23.6, 8.6
     - 34.9, 16.0
   * - SRAM clock offsets, largest miss of plan (ps)
     - 7.7
     - 5.3
   * - hold buffers, share of cell area
     - 2.77%
     - 2.73%
   * - SLVT share
     - 4.57%
     - 4.14%
   * - static drop VDD, VSS
     - 0.57%, 0.32%
     - 0.57%, 0.32%
   * - densest 10 um window of logic
     - 59.6%
     - 59%
   * - placed cells, cell area (um2)
     - 66,631, 9,493
     - 69,881, 9,885
   * - coverage, lines and branches
     - 98.5%, 98.1%
     - 98.6%, 98.2%
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - die (um)
     - 231.88 x 118.26
     - 231.88 x 118.26

Setup fell by 19 ps. The worst path now runs through the filter's operand stage, whose inputs
include the copied sequence logic, placed by the global placer among locked cells. The largest
port skew (16.0 ps, shift mode) is at a new chain-state register, ``valid_bits.state[83]``, hung
on an existing leaf; in the functional mode it is 9.5 ps.

``clk_core`` insertion grew from 323.6 to 337.7 ps (finding 4 asked that it not grow), and the
skew among its unscheduled sinks from 23.6 to 37.9 ps, with no clock cell moved, resized or added.
The mean arrival of the 7,267 registers of release 1.1 moved by 5.3 ps, and by 17.3 ps at most, at
the register file's entry 15 and the sequencer's time word. On the final SPEFs the trunk net
``clknet_leaf_1_clk_core`` grew from 17.3 to 24.0 fF, because the router took a longer path for it,
and 167 clock nets gained capacitance, the register file's gated trunks about 3 fF (35%) each,
from the coupling of the new wires around them. Holding the clock wires as special wires while the
changed nets are routed, and splicing those routes back, was not tried. The limit of 350 ps is met.

Findings of the release
-----------------------

SLVT (finding 1). The 3,048 SLVT cells of run 009 came from the repair on the global routes, as
run 010 records, and buy about 70 ps of setup over their LVT twins. The ECO keeps every base cell
at its size, so 2,891 of them stay (4.14%), and the swept ROM took the rest.

Density (finding 2, DE-6). New cells and spares kept every window at or below 59%, and the
floorplan check on the final DEF gives a densest window of 59% at (172, 62) um. A spare flop
renamed without the prefix made the floorplan check fail ("9404 of 9405 scan flops are on a
chain") and the chain tracer fail (run 010).

Not run: ``make signoff_base`` after this run, the gate share measurement (``make gate_share``) on
the patched bench, and the fast-corner clock arrivals of the integration notes.
