014: clock wires held through the functional ECO at 1,000 MHz
==============================================================

The functional ECO of release 1.2 moved a route of ``clk_core`` and raised its insertion from
323.6 to 337.7 ps with no clock cell changed, so the ECO's route step must leave every clock
net's wires as the base has them. These runs took a small trial patch through
``make functional_eco`` on two layouts of the 2.0 RTL: layout B of run 013 while the step was
built, and layout E of run 015, the release candidate. The final runs used commit ``4f03656`` on
four threads, with ``ECO_BASE_DB``, ``ECO_BASE_NETLIST`` and ``ECO_BASE_SYNTH`` naming a copy of
each layout's final database, final netlist and synthesized netlist, and no ECO configuration.

The patch, ``eco/clock_wire_trial.patch``, adds a cut-off flag to the ring node's readback
status (register 0x19, bit 3), set when a readback answer comes back without data and cleared by
the next request. The comparison finds 2 points that differ, the netlist step copies 66 gates
and one register (a scan flop on a ``clk_ring`` leaf) and sweeps 16 base cells, and 180 nets
are left to route.

Flow fixes
----------

Three faults stopped the ECO on the 2.0 layouts before its route step.

- The ECO's synthesis of the base read ``FUNC_SDC``, now the 1 GHz constraints, while the base
  netlist is synthesized at 850 MHz, so it could not give the base netlist again. Both of the
  ECO's syntheses now read ``SYNTH_SDC``.
- The base now holds its spare groups, and the netlist step took the 94 spare flops for
  registers that the patch drops. Names with ``SPARE_PREFIX`` are now kept.
- Layout B has a window at 64.1% (21, 6) of its own. The place and repair steps now fail only
  when the new cells make the densest window denser than the base's.

Causes
------

The first trial on layout B used the route step of commit ``57cfcab``, which holds the clock
nets as special nets. It ended with 0 markers and every clock net's wires equal to the base's,
but the clock check read::

   clock: PASS clk_core insertion 303.4 ps, limit 350 ps
   clock: PASS clk_core skew among unscheduled sinks 26.2 ps, limit 80 ps

against 301.5 and 24.9 ps on the base. The extracted capacitance of 109 clock nets had changed.
The trunk ``clknet_1_0__f_clk_core`` gained 0.6 fF from a rerouted net of the readback data that
ran 8.2 um beside it on M6, 0.032 um away, where the tree's rule asks 0.064 um. A special net
gets only the layer's spacing from the router. The trials that followed found four more causes.

- Every net whose pins changed was routed again whole, although 47 of them had only gained pins.
- Widening the held shapes by the rule's extra spacing broke the width table and the wide metal
  spacing of the layers, and 422 base nets came out with other wires (3,351 with every clock wire
  widened), against 123 with the clock wires held as drawn.
- The router's repair of the new routes reroutes the base's signal nets in its windows, which
  still moved 96 nets with all their pins when thin guards stood beside the clock wires.
- On layout E the repair before routing read the base's own correlator paths at -11.9 ps on the
  placement's estimate and buffered 145 nets for them. Routed setup fell from 18.1 to 4.8 ps, and
  a net rerouted for them ran 40 um beside the SRAM trunk of ``clk_core``, which gained 2.4 fF and
  moved every capture read offset by about 3.3 ps.

Fix
---

The route step gives the base's wires back to signal nets that kept every base pin, so the
router only adds their branches. It then holds every net that it does not route, and gives each
clock wire on M3 to M7 (``ECO_GUARD_LAYERS``) guard strips, thin special shapes whose outer edge
stands three times the layer's spacing from the wire. Each micron of a wire gets only the room
that the base's wires, straps and macros leave at the layer's spacing, so no base wire has to
move. A second route, with only the clock nets held as drawn, gives the real markers and mends
the few that the held route leaves after its 8 rounds. The repair before routing holds every
net that keeps its wires. The clock wire check now also lists new wire within a clock net's
rule spacing.

Results
-------

.. list-table:: Layout B, make clock_check at the slow corner, and the flow's timer
   :header-rows: 1

   * - Figure
     - Base
     - First trial
     - Final
   * - ``clk_core`` insertion, skew
     - 301.5, 24.9 ps
     - 303.4, 26.2 ps
     - 301.5, 24.9 ps
   * - ``clk_core`` capture read offsets
     - -67.7 to -52.6 ps
     - -68.4 to -53.3 ps
     - -67.7 to -52.6 ps (-67.1 for -67.2)
   * - state macro offsets
     - -99.5, -98.7 ps
     - -100.2, -99.4 ps
     - -99.5, -98.7 ps
   * - ``clk_sample`` insertion, skew
     - 267.6, 14.8 ps
     - 267.6, 14.6 ps
     - 267.6, 14.8 ps
   * - capture write offsets
     - -58.3 to -56.8 ps
     - -58.4 to -56.9 ps
     - -58.3 to -56.9 ps (-56.9 for -56.8, -58.2 for -58.1)
   * - ``clk_ring`` insertion, skew
     - 239.3, 7.8 ps
     - 239.3, 7.8 ps
     - 239.2, 7.8 ps
   * - clock nets with other capacitance
     - 
     - 109
     - 81
   * - base signal nets with other wires
     - 
     - 
     - 116 (113 with changed pins)
   * - setup slow, hold slow, hold fast (func)
     - 32.6, 36.3, 17.7 ps
     - 32.6, 34.2, 17.4 ps
     - 32.6, 36.3, 17.5 ps
   * - route step
     - 
     - 24 s
     - 72 s

.. list-table:: Layout E, the release candidate
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - ``clk_core`` insertion, skew
     - 307.5, 22.4 ps
     - 307.5, 22.4 ps
   * - capture read offsets
     - -69.8 to -58.9 ps
     - -69.8 to -58.9 ps (-68.9 for -69.0, -59.1 for -59.2)
   * - state macro offsets
     - -91.7, -90.4 ps
     - -91.7, -90.4 ps
   * - ``clk_sample`` insertion, skew
     - 267.9, 14.5 ps
     - 267.9, 14.5 ps
   * - capture write offsets
     - -58.4 to -56.8 ps
     - -58.4 to -56.8 ps (-57.1 for -57.0, -58.0 for -57.9)
   * - ``clk_ring`` insertion, skew
     - 241.0, 8.8 ps
     - 241.0, 8.9 ps
   * - setup slow, hold slow, hold fast (func)
     - 18.1, 44.5, 16.0 ps
     - 18.1, 44.5, 16.0 ps
   * - route step (held route, check route)
     - 
     - 222 s (190 s, 2 s)

Every differing figure was read again from the arrivals at three decimals. On ``clk_core`` and
``clk_sample`` every sink moved by at most 0.14 ps and every SRAM offset by at most 0.04 ps, so
each offset that differs lay that close to a rounding step. On ``clk_ring`` the 7 other sinks of
the leaf that takes the new register are 1.1 ps (layout B) and 1.3 ps (layout E) later, and the
rest moved by -0.19 to +0.18 ps, where the swept and rerouted nets of the ring node run beside
its leaves. The check of the route step's DEF on layout E::

   clock wires: beside clknet_leaf_3_clk_ring: u_ring_node._0610_ on M3, 0.018 um apart for 0.285 um
   clock wires: 1 stretches of new wire within the rule's spacing of 1 rule nets
   clock wires: 970 nets compared, 969 equal, 1 with changed pins whose base wire is all kept, 0 differ
   clock wires: PASS

The leaf with the new register keeps every shape of the base. The check fails on the route of
release 1.2's ECO against its base (127 of 1,022 clock nets differ), and on a copy of layout B's
ECO DEF with one M5 segment of ``clknet_leaf_3_clk_ring`` moved by 0.048 um::

   clock wires: DIFFERS clknet_leaf_3_clk_ring: 1 of 46 statements gone, 1 added, 0 new and 0 lost pins
   clock wires: FAIL

The whole ECO, from the patch to the GDS, took 4.2 minutes on layout B and 6.8 on layout E, on
a machine that other runs shared. The route step on layout E took 181 s and 222 s in two runs
with the same result.

Not run and open
----------------

On layout E, ``make eco_equiv`` proved the ECO's final netlist equal to the patched RTL's
synthesis (``Verdict: EQUIVALENT``, in under 2 minutes). The sign-off command, ``make eco_checks``
apart from the clock check and the 850 MHz grade were not run on these layouts. The guard strips cover M3 to M7 and stop short of
each wire's ends, so new wires may still run at the layer's spacing beside the clock nets' pin
wires and wire ends. On layout B that left two stretches within the rule's spacing (0.069 um on
M4 and 0.027 um on M3), and on layout E one (0.285 um on M3).
