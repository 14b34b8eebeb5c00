009: release 1.1
================

This is the release run of 1.1. It was ``make signoff`` in a fresh clone of commit ``588a17e``
with an empty ``build/`` and an empty ``HOME``, on four threads, beside the locked limits. It built
every stage from synthesis to the GDS, ran the sign-off command in full, which compared its
figures with ``runs/signoff.csv`` as committed, and then every project check on the final layout
and the views. Everything passed, in 47 minutes. The RTL is the frozen one of ``04fc31e``. The
final DEF is byte for byte the one that the sign-off of ``runs/signoff.csv`` was run on (the
layout of ``c7c43a1``). The layout is ``009-release-1-1-layout.png``.

Summary of ``make signoff``::

   signoff: PASS sign-off command, SIGNOFF PASS cal_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: PASS clock_check
   signoff: PASS gate_enable
   signoff: PASS hold_area
   signoff: PASS slvt_share
   signoff: PASS scan_sim
   signoff: PASS xprop
   signoff: PASS check_floorplan
   signoff: PASS exceptions
   signoff: PASS views
   signoff: every check passes

Sign-off's figures::

   figures: bench_latency_cycles=887 bench_visit_cycles=891 synth_cells=56904 die_area_um2=27422
   core_area_um2=25928 cell_area_um2=9492.8 wire_length_um=5.3616e+05 power_mw=36.724
   period_ns=1.1765 setup_slack_ns=0.051621 hold_slack_ns=0.009908 timed_endpoints=39621
   exceptions=22 excepted_endpoints=5620 max_delays_ns=11.176

Worst paths at sign-off::

   setup/func/SS 0.051621 ns, u_corr_engine.u_farrow_i.k2[8]$_DFF_P_/QN to u_corr_engine.u_farrow_i.value_2[27]$_DFF_P_/D
   hold/func/FF 0.016173 ns, u_ring_node.u_core_port.copy[409]$_SDFF_PP0_/QN to u_ring_node.u_core_port.copy[371]$_SDFF_PP0_/SI
   hold/shift/FF 0.009908 ns, rst_sample_n to u_reset.u_rst_sample.stage[0]$_DFF_P_/D

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (1.0)
     - Run 009 (1.1)
   * - power, workload run (mW)
     - 67.96
     - 36.72
   * - setup, sign-off, slow (ps)
     - +56.1
     - +51.6
   * - hold, sign-off, fast (ps)
     - +11.1
     - +9.9
   * - insertion clk_core, clk_sample, clk_ring (ps)
     - 282, 232, 248
     - 324, 265, 233
   * - clock skew, port registers to the mean (ps, sign-off)
     - 26.2, 10.0
     - 23.6, 8.6
   * - SRAM clock offsets, largest miss of plan (ps)
     - 9.5
     - 7.7
   * - hold buffers, share of cell area
     - 2.73%
     - 2.77%
   * - SLVT share
     - 0.00%
     - 4.57%
   * - static drop VDD, VSS
     - 0.87%, 0.72%
     - 0.57%, 0.32%
   * - densest 10 um window of logic
     - 60%
     - 59.6%
   * - placed cells, cell area (um2)
     - 65,446, 9,396
     - 66,631, 9,493
   * - die (um)
     - 231.88 x 118.26
     - 231.88 x 118.26

``clk_core`` insertion is 324 ps, 24 ps more than the plan's 300 and 26 ps inside the limit. The
tree builder's own mean arrival came out at 324 ps at the tree stage of this placement, against
294 ps in the first layout of run 008, so the gates, whose branches split off at the port, did
not cause it. The partial blockage over the configuration registers changes the placement of the
ring node and, with it, the core tree.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.0
     - Release 1.1
   * - ``power_mw``
     - 67.96
     - 36.72
   * - ``macro_power_mw``
     - 58.78
     - 27.49
   * - ``clock_power_mw``
     - 1.80
     - 1.81
   * - ``sequential_power_mw``
     - 3.30
     - 3.31
   * - ``combinational_power_mw``
     - 4.07
     - 4.11
   * - ``leakage_power_mw``
     - 1.31
     - 1.34

The parts of release 1.0 come from sign-off's power check on its layout rebuilt from ``5b8b3bd``
(total 67.96 mW, equal to run 007). The gates let through 10.22% of the capture write edges,
5.91% of the capture read edges and 0.18% of the state macro edges in the workload run (``make
gate_share`` on the RTL, which the run's netlist equals), against the plan's 21%, 12% and under
1%, for the reason given in run 008.

Enable timing
-------------

Worst slack at the SRAM clock gates' enables (``make gate_enable``, final SPEF, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup / hold
     - shift fast setup / hold
   * - capture write (8)
     - 1343.6 / 226.1
     - 1674.3 / 103.9
     - 9309.1 / 226.1
     - 9639.8 / 103.9
   * - capture read (8)
     - 204.0 / 275.3
     - 679.1 / 130.4
     - 7003.4 / 275.3
     - 7492.4 / 130.4
   * - state (2)
     - 450.4 / 298.5
     - 811.1 / 148.6
     - 9273.9 / 298.5
     - 9634.6 / 148.6

Sign-off times these arcs among its 39,621 endpoints in both modes at all three corners and
passes them. It does not report them by group, so the table is the flow's timer, which reads
setup about 10 ps worse than sign-off.

Routing ECO
-----------

Every branch was within 10 ps of its target on the routed wires, so the ECO changed no branch,
and its hold repair had nothing to mend::

   eco: before hold repair, setup slow 38.2 ps, setup fast 545.5 ps, hold slow 47.0 ps, hold fast 17.1 ps
   eco: hold repair added or resized 0 cells
   eco: after hold repair, setup slow 38.2 ps, setup fast 545.5 ps, hold slow 47.0 ps, hold fast 17.1 ps
   eco: 0 router markers left

Views
-----

``make views`` passed 49 items. The timing model matches flat timing within 0.76 ps at the slow
corner and 0.37 ps at the fast one, and each reset port's setup arc within 0.005 ps; each reset
port's missing hold arc is named with its reason. *Integration notes*, *Skew schedule* and the
README give the figures of this run.

Not run: the ECO's removal of a delay stage, and its hold repair on a layout whose clock edits
break hold, since no branch needed an edit.
