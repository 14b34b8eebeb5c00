004: supply mesh, clock taps and routing ECO, first passing sign-off
====================================================================

This run rebuilt the layout of the frozen RTL (commit ``02f658d``) with the flow of commit
``635c13f`` and ran the whole sign-off on it, which passed. You rebuild it with ``make final``,
``make checks`` and ``signoff run signoff/cal_tracker.toml -j 4``. The layout is
``004-grid-taps-eco-routed.png``, and the recorded figures are in ``signoff.csv``.

Causes and fixes
----------------

The stacked vias from M9 to M6 of run 003 broke V6 spacing and M7 width. The mesh now joins each
pair of adjacent layers from M6 up, with M7 straps of 0.544 um under the M9 straps. The capture
macros, which draw 5.7 mW each, got M5 straps every 1.35 um over their outline, and the drop fell
from 2.5% to under 1%. Every input port has a buffer. Hold repair to 10 and 15 ps in place of 20
and 35 ps took the hold buffers from 13,982 to 3,587. The early SRAM clock taps hang on a trunk
buffer instead of the clk_sample port, whose edge broke the slew limit. The ECO stage retimes the
taps on the SPEF as read back and routes again the one net that the router left with markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - setup, sign-off, slow (ps)
     - +60.7
     - +56.1
   * - hold, sign-off, fast (ps)
     - +21.5
     - +7.6
   * - router markers, DRC markers, LVS shorts
     - 16, 490, 4
     - 0, 0, 0
   * - static drop VDD, VSS
     - 2.51%, 2.74%
     - 0.96%, 0.72%
   * - hold buffers, share of cell area
     - 10.98%
     - 2.94%
   * - placed cells, cell area (um2)
     - 76,142, 10,316
     - 65,730, 9,433
   * - SRAM clock offsets within 20 ps of plan
     - 11 of 18
     - 13 of 18

Worst paths at sign-off::

   setup/func/SS 0.056109 ns, u_ekf_engine.operand_stage.g_lane[0].port[2]$_DFF_P_/QN to u_ekf_engine.g_fma[0].fma.product_sum_r1[15]$_DFF_P_/D
   hold/func/FF 0.007605 ns, u_cap_write.position[0]$_DFF_P_/QN to u_cap_write.position[7]$_DFF_P_/SI
   SIGNOFF PASS cal_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open
----

The project's clock check misses five SRAM clock offsets: the write clocks of three feedback
macros arrive 28 to 29 ps before the mean against 60 ps planned, and the read clocks of the two
slot-0 feedback macros 85 ps before it. Hold at sign-off is +7.6 ps, a narrow margin on one scan
path. The in-session extraction of the place-and-route tool reads the clock trees 40 to 60% faster
than the same parasitics read back from SPEF, so the route stage's own hold figures (-13.6 ps) are
not sign-off's.
