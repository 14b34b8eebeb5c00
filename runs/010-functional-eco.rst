010: functional ECO of the outlier gate
=======================================

These runs built the functional ECO stage and took the patch of release 1.2 through it on a copy
of the build of run 009, whose final DEF equals the release's. They decided the placement of the
new logic, the clock leaves of the new registers, and what stands in for sign-off's equivalence.
They were run on eight threads from the commits before ``509b0bd``, and the last of them from
that commit's flow.

Trial patch
-----------

A small trial patch (two state bits per chain, a 32-bit counter, three words of the sequence
ROM) went through every step to a GDS. Sign-off with ``--only logic,timing`` passed 13 checks
(frozen, rtl, slack, clocks and the rest) and failed ``equiv``::

   ERROR equiv        5 of 6 items passed, 930 s
           error registers: 112 of 9422 registers' next states are undecided:
           u_corr_engine.u_prompt.product_ii[10], u_corr_engine.u_prompt.product_ii[11], ...

The patched RTL's synthesis builds the correlator again, 394 cells smaller, although its RTL is
unchanged, so its multipliers differ in form from the layout's. The synthesis's option that builds
operators as an earlier run did kept 101 of 105 of them, and its option that keeps a module's
port times is not used when no module is built apart (FLOW-113), which the base's synthesis does
not do. Copying the undecided registers' cones from the patched netlist brought 2,100 correlator
gates into the layout, with setup at -251 ps after repair and 281 router markers after 36
iterations, so that was stopped. The equivalence checker proved the points that sign-off left
undecided, and ``make eco_equiv`` now repeats the proof on every ECO layout. On the layout of the
real patch below, sign-off's own equivalence passes::

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  frozen       7 of 7 items passed, 161 s

New registers first hung 7 to 13 um from their clock leaf, which gave ``clk_core`` 353 ps of
insertion and 87 ps of clock slew. They now stay within 5 um of the middle of the leaf's sinks,
with at most six new loads a leaf, and the trial's insertion was 325.2 ps against 323.6 ps.
Repair had nudged 19 base cells by a site or two, so base cells are now locked through repair.

Patch of release 1.2
--------------------

The patched synthesis is 818 cells larger than the base's (``u_ekf_engine`` +1,155,
``u_ring_node`` +92, ``u_corr_engine`` -421). The comparison found 485 points that differ and
none left open, in 6 s. The netlist step copies 6,404 gates, adds 235 registers as scan flops,
removes 1 and sweeps 4,473 base cells, most of them the old sequence ROM (DE-5).

Placed at the middle of the cells that they are wired to, the new cells kept every 10 um window
at or below 59%, but the copied ROM is a wide cone between few registers, and its routes
crowded the top of the die::

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 160% near (123.1, 104.9) um.
   [WARNING DRT-9910] 87847 violations are left after 1 rounds; this call does not close the route.
   eco: routed, before repair, setup slow -441.3 ps, setup fast 356.5 ps, hold slow 12.8 ps, hold fast -5.6 ps

Spreading the new cells to a 50% window limit made it worse (32% of the die over capacity). The
fix was to let the global placer move the new cells alone, with every base cell and new
register held, from their first places, routability-driven at a target density of 0.55, and
then to legalize and move cells out of any window over 59% (1,032 moved).

.. list-table::
   :header-rows: 1

   * - Figure
     - New cells at the middle of their cones
     - Spread by the global placer
   * - global route after the incremental pass
     - overflow 2,164, 6% of the die over capacity
     - overflow 271
   * - setup slow before repair (placement estimate)
     - -778.3 ps
     - -699.5 ps
   * - repair before routing
     - 1,920 cells added
     - 579 cells added, 962 new cells resized
   * - first detailed route
     - 87,847 markers after 1 round
     - 336 markers after 32 rounds (439 s)
   * - setup slow / hold fast after the routed repair (flow timer)
     - -405 ps / not reached
     - +1.1 ps / +15.1 ps
   * - router markers after the marker rounds
     - not reached
     - 0 after three rounds of rerouting the markers' nets

The flow's timer reads setup about 10 ps worse than sign-off (release 1.1, open item).

SLVT in release 1.1
-------------------

Run 009's layout has 3,048 SLVT cells (4.57%), run 008's none. Counting them stage by stage in run
009's databases gives 0 after placement, 1 after the trees and 3,048 after routing, so they come
from the repair on the global routes. There setup was 22.0 ps, against 39.9 ps in run 008, because
the partial blockage of ``c7c43a1`` moved the ring node's registers. Below the margin that the
router's repair keeps in hand it sizes all cells together, and it resized 6,912 (215 up, 1,152
down, 5,545 threshold swaps), which took setup on the global routes from 22.0 to 25.9 ps. The SLVT
cells lie in ``u_corr_engine`` (1,178), ``u_ekf_engine`` (981) and placement's repair buffers
(887), on the correlator's products and the filter's sine and cosine unit. On run 009's final
layout with its SPEF, the flow's timer gives setup at the slow corner of +38.2 ps as built, -31.9
ps with every SLVT cell swapped to its LVT twin, and -251.9 ps with each swapped to RVT, so they
buy about 70 ps over LVT. The ECO keeps them, since base cells keep their size.
