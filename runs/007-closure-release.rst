007: closure and release run
============================

This is the closure run and the release run of 1.0. It was ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit ``6f0be5b`` with an empty ``build/``, on four threads, beside the locked
limits. It built every stage from synthesis to the GDS, the routing ECO included, ran the sign-off
command in full and then every project check on the final layout, and wrote the hand-off views.
Sign-off passed and every project check passed. The RTL is the frozen one of ``02f658d``. The
layout is ``007-closure-release-layout.png`` (``make layout_picture``), the recorded figures are
the last row of ``signoff.csv``, and the skew schedule page gives every SRAM clock arrival.

Summary of ``make signoff``::

   signoff: PASS sign-off command, SIGNOFF PASS cal_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS clock_check
   signoff: PASS hold_area
   signoff: PASS slvt_share
   signoff: PASS scan_sim
   signoff: PASS xprop
   signoff: PASS check_floorplan
   signoff: PASS exceptions
   signoff: PASS views
   signoff: every check passes

What changed since run 004
--------------------------

The flow now hands its extracted wires to the timer through SPEF, the SRAM clocks hang on early
branches with delay stages (run 005), every port stands where the committed pin order puts it,
and ``make signoff`` builds and checks everything in one command. The pin order moved the
clock and reset pins next to each other near the middle of the south edge. With it the
``clk_sample`` register tree needed no delay stages ahead of its root, and the SRAM branches met
their targets with zero to two stages. On the routed wires the ECO found the four feedback read
clocks 12 to 13 ps early, added a stage to each and routed them again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 007
   * - setup, sign-off, slow (ps)
     - +56.1
     - +56.1
   * - hold, sign-off, fast (ps)
     - +7.6
     - +11.1
   * - SRAM clock offsets within 20 ps of plan
     - 13 of 18
     - 18 of 18, all within 10 ps
   * - insertion clk_core, clk_sample, clk_ring (ps)
     - 329, 247, 240
     - 282, 232, 248
   * - clock skew, port registers to the mean (ps)
     - 45.7, 27.7
     - 26.2, 10.0
   * - hold buffers, share of cell area
     - 2.94%
     - 2.73%
   * - SLVT share
     - 1.84%
     - 0.00%
   * - static drop VDD, VSS
     - 0.96%, 0.72%
     - 0.87%, 0.72%
   * - power (mW)
     - 68.0
     - 68.0
   * - placed cells, cell area (um2)
     - 65,730, 9,433
     - 65,446, 9,396

Worst paths at sign-off::

   setup/func/SS 0.056139 ns, u_ekf_engine.operand_stage.g_lane[0].port[2]$_DFF_P_/QN to u_ekf_engine.g_fma[0].fma.product_sum_r1[16]$_DFF_P_/D
   hold/func/FF 0.01188 ns, u_cap_read.fb_index[2]$_DFFE_PP_/QN to u_cap_ram.g_slot[1].g_half[1].u_fb/raddr_in[1]
   hold/shift/FF 0.011091 ns, rst_sample_n to u_reset.u_rst_sample.stage[0]$_DFF_P_/D

Flow timing against sign-off
----------------------------

.. list-table::
   :header-rows: 1

   * - Database, timed by
     - setup, func, slow (ps)
     - hold, func, fast (ps)
     - hold, shift, fast (ps)
   * - route stage, flow
     - +48.1
     - +17.0
     - +13.0
   * - final stage, flow
     - +48.1
     - +13.5
     - +12.5
   * - final stage, sign-off
     - +56.1
     - +11.9
     - +11.1

On the same final database the flow reads hold within 1.6 ps of sign-off and setup 8 ps worse,
the rest of the extraction difference described in run 005. In run 004 the route stage read
-13.6 ps of hold where sign-off read +7.6 ps.

The narrowest hold paths are now a capture read address into a feedback macro (+11.9 ps) and the
sample reset port into its synchronizer in shift mode (+11.1 ps), no longer a scan path. The read
address lost 4 ps between the route stage and the final one, because the ECO added a delay stage
to that macro's read clock after hold repair. The repair margins (10 ps after the trees, 15 ps
after routing) therefore still hold: the routed repair's 15 ps covered the ECO's later capture
clock with 11 ps to spare. The ECO does not repair hold itself, so an ECO stage larger than that
margin would show up only at sign-off.

Clock schedule
--------------

From the project's clock check on the final SPEF (all 18 pins in the skew schedule page)::

   clock: clk_core, 7267 registers, mean arrival 264.7 ps, 253.8 to 281.7 ps
   clock: PASS capture_read u_cap_ram.g_slot[0].g_half[0].u_fb/rclk offset -52.7 ps, plan -60 ps
   clock: PASS state_macros u_state_ram.u_macro0/clk offset -90.5 ps, plan -100 ps
   clock: clk_sample, 677 registers, mean arrival 225.9 ps, 219.3 to 231.8 ps
   clock: PASS capture_write u_cap_ram.g_slot[0].g_half[0].u_ref/wclk offset -51.2 ps, plan -60 ps
   clock: PASS capture_write u_cap_ram.g_slot[1].g_half[1].u_fb/wclk offset -63.1 ps, plan -60 ps

The largest miss of plan is 9.5 ps (the state macros). No planned value was changed.

Exceptions
----------

``make exceptions`` lists 10 path exceptions in each mode. Every endpoint is a listed crossing
register or, for the two reset lines of the functional mode, the first stage of a reset
synchronizer. The 5,620 endpoints that sign-off counts are 1,402 crossing registers, each counted
once for its maximum delay and once for its hold false path in each of the two modes, and 6 reset
endpoints. Both modes bound the same four pairs of clocks, and no path runs between
``clk_sample`` and ``clk_ring``.

Views
-----

``make views`` wrote and read back the six views: LEF (236 pins, supply pins on 11 M8 and 21 M9
straps of each net), the timing models at both corners (226 ports within 0.75 ps of flat
timing), both netlists, the SPEF, and the SDC of both modes at both corners.

Not checked
-----------

The sign-off command's gate-level simulation has no cell or wire delays, so it checks the final
netlist's cycles (887 and 891 core cycles, as on the RTL) and not its timing. The SRAMs' timing,
power and drop rest on the kit's typical-only fake SRAMs and are estimates. The removal of a
delay stage by the ECO has not yet happened in a run. The whole run took 67 minutes.
