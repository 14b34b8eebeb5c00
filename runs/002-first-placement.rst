002: first placement of the whole RTL
=====================================

The first run of the block's own RTL went through synthesis, floorplan, placement,
equivalence, the early sign-off and the floorplan check. The RTL was a copy of the work tree
taken at 04:39 on top of commit 6a2cc24, with the four conversion units that ``design.json`` did
not yet list. Every check passed. The run decided the size of the die and showed two things that
the plan did not foresee: the design is a third larger than planned, and the routing is tight at
the capture macros' pins.

Size
----

Synthesis mapped 67,275 cells, 9,808 of them registers, with two FMAs. The plan counted on about
52,000 cells and 6,000 for each FMA.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``cap_write``
     - 1,522
     - 1,500
   * - ``cap_read``
     - 957
     - 800
   * - ``corr_engine``
     - 22,343
     - 24,000
   * - ``ekf_engine`` with two FMAs
     - 36,663
     - 20,000
   * - one ``fp_fma``
     - 3,808 and 3,869
     - 6,000
   * - ``corr_out``
     - 877
     - 900
   * - ``ring_node``
     - 4,528
     - 3,000
   * - top, resets, wrappers
     - 375
     -

The filter without its FMAs takes 28,986 cells, which is where the plan's figure falls short.
With one FMA the block would still have about 63,400 cells, so no value of ``FMA_COUNT`` brings
it near 50,000. The standard cells take 10,051 um\ :sup:`2` once the flops are scan flops, against
5,500 planned, and at 54% the core is 239.11 x 119.34 um instead of about 200 x 100 um::

   floorplan: cells 10051.1 um2, macros 5359.4 um2, core 239.11 x 119.34 um (442 rows), utilization 54.0%
   scan: 9808 flops swapped for scan flops, 0 left without scan

Timing at placement
-------------------

Clocks are ideal at this stage and the parasitics are estimated from placement. In ``func`` the
worst core path runs through the first product stage of an FMA and meets the clock with 72.5
ps to spare. The worst path of the reset group is ``rst_core_n`` reaching a capture macro's
enable through the test-mode bypass of the reset synchronizer, which synthesis merged into one
gate with the synchronized reset, so that case analysis on ``test_mode`` does not cut it. The
bound of one core period still holds there with 276 ps to spare. Hold misses by 10.6 ps only on
``scan_in`` ports, whose minimum delay is 0, and is left to the repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - Worst slack (ps)
     - Path
   * - func
     - clk_core
     - 72.5
     - ``g_fma[1].fma.subtract_r1`` to ``magnitude_r2[42]``
   * - func
     - clk_sample
     - 638.3
     - ``u_corr_out.corr_chain[3]`` to its port
   * - func
     - clk_ring
     - 5,428.5
     - ``u_frame.ring_out_data[5]`` to its port
   * - func
     - reset bounds
     - 276.0
     - ``rst_core_n`` to a capture macro
   * - shift
     - all
     - 5,428.5
     - ring output port
   * - both
     - hold
     - -10.6
     - ``scan_in[1]`` to the first flop of chain 1

Congestion
----------

Global routing ends without overflow, but the router's estimate of what detailed routing can
fill is exceeded in places::

   Total          5335413       1140422           21.37%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (36.5, 91.2) (38.8, 93.5) um: 121% of what detailed routing can fill; 5.4% of the die is above 100%.

The tightest place is the pin edge of the north row's third capture macro, where about 210 pins
leave the macro on M4 within 33.6 um. An earlier placement of the same floorplan showed the same
figure at the state macros' pin edge (122%, 4.1% of the die). Detailed routing will have to
show whether the 1 um keep-out on the pin side is enough.

Scan
----

All 9,808 flops were swapped, and the eight chains hold 1,306, 1,305, 1,306, 1,306, 1,305 and
1,306 core flops, 674 sample flops and 1,300 ring flops. The 22 synchronizer first stages were
found by structure and are each followed by their second stage. ``scan_en`` reaches its loads
through a tree of buffers.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - unconstrained endpoints, unmatched constraints, supplies, placement
     - none, none, VDD and VSS connected, legal
   * - equivalence of the placed netlist with the RTL
     - equivalent, 91 s, with ``scan_en`` at 0 and the reference's x left free
   * - early sign-off
     - partial, every check run passed (lock, placement, sdc, constrained, exceptions)
   * - floorplan check
     - 11 passed, 0 failed; densest window 57%
   * - floorplan check on the same DEF with one capture macro moved to the middle
     - 7 passed, 4 failed

The equivalence check first ran for ten minutes without an answer, because the RTL in the work
tree had changed between synthesis and the writing of the reference. The run was repeated from
one copy of the RTL, which every step read.
The clock tree, routing and their sign-off checks were not run, and the placement picture is
``002-first-placement-placed.png``.

Choice of FMA_COUNT
-------------------

The filter with two FMAs took 36,663 cells of the 67,275. A synthesis of the filter alone at
one FMA gave about 26,100 cells, so the block comes to about 56,500, the count nearest the
planned 50,000 within the range of one to three. With one FMA the filter's busy time is 870
of the 875 core cycles that a visit may take, and the testbench's largest latency from the
last capture sample to ``corr_valid`` is 886 of 1,024 core cycles. ``FMA_COUNT`` was set to
1 after this run, and run 003 synthesized 56,427 cells with it.
