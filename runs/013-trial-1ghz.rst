013: trial at 1,000 MHz and first layouts
=========================================

The folded RTL of release 1.2 was taken through the flow with ``clk_core`` at 1.000 ns (scan,
clock gates, 5% OCV and 35 ps of setup uncertainty in), on eight threads, from the commits
between ``df41e18`` and ``2a154ea``. No RTL was changed.

Placement trial
---------------

Setup ends within 100 ps of the period at placement, slow corner, LVT and RVT only, counted by
``flow/path_classes.tcl`` after repair_design, before the setup repair:

.. list-table::
   :header-rows: 1

   * - Class
     - synthesized for 1.000 ns: ends, failing, worst (ps)
     - synthesized for 1.176 ns: ends, failing, worst (ps)
   * - FMA first stage
     - 123, 0, +5.8
     - 146, 28, -30.7
   * - operand select
     - 6, 0, +84.4
     - 21, 0, +2.9
   * - interpolator
     - 238, 0, +24.5
     - 300, 159, -72.6
   * - sine/cosine
     - 75, 0, +44.9
     - 101, 18, -46.7
   * - SRAM paths
     - 0
     - 0
   * - others (correlator products and weights)
     - 364, 0, +25.0
     - 1,019, 157, -97.4

After placement repair every end met: worst +33.4 ps (60,677 cells, 56.0% starting utilization)
and +12.1 ps (57,962 cells, 54.9%). The classes sit far above the -120 to -145 ps that the
architecture foresaw, because the 850 MHz layouts' slack was what their repair left, not what
the logic needed. So no RTL change followed: the covariance loop keeps four cycles a dependent
step and the busy table stays at 812 cycles (DS-1). A retimed loop and a Farrow register stage were
built and measured in the unit testbench as a fallback (853 busy cycles, about 3,000 more cells)
and are not in the design.

Full layouts
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - flow setup / hold (ps)
     - SLVT
     - densest window
     - result
   * - A: synthesized for 1.000 ns
     - +31.9 / +16.2
     - 0%
     - 66%
     - floorplan check fails on utilization (56.0% against 54%) and density
   * - B: synthesized for 1.176 ns, SLVT in repair
     - +32.6 / +8.3
     - 10.9% (repair)
     - 64%
     - sign-off of ``cal_tracker_1ghz``: setup +42.5 ps, hold +7.8 ps, power 37.73 mW, every
       layout check passes; fails bench, gatesim, coverage and mutants on the locked full case
       (below) and record; insertion 301.5/267.6/239.3 ps, skew 24.9 ps, 18 offsets within 8 ps
   * - C: as B, SLVT barred from repair, windows spread to 55% before routing
     - +5.2 / +9.8
     - 0%
     - 67%
     - 6 router markers left on one net at the capture macros' pins; global route read -501 ps
       after the spreading moved 1,364 cells
   * - D: as C with SLVT put on the trial's classes at placement and spreading after the route repair
     - stopped at global route (setup beyond -50 ps)
     - 
     - 
     - not routed

Locked bench at 1.000 ns
------------------------

Every run of the locked testbench passes at 1.000 ns except ``full``: latency 831 cycles, visit
1,043 cycles, outlier error ratio 0.5037. The ``full`` case was generated for 1.17647 ns. Probes in
the capture writer and reader showed the core releasing slot 0 516 core cycles after
``corr_start`` at both periods, which is 159 sample cycles after slot 1 fills at 1.176 ns and 59 at
1.000 ns, so the trial at gap 120 finds a free slot and register 0x14 reads 2 where the case wants
3 or more. The case generator now takes the period (``--core-period``), gives 164 at 1.176 ns
as before and 63 at 1.000 ns, and the full case generated for 1.000 ns passes on the locked
testbench at 1.000 ns and fails at 1.176 ns. The locked item is listed in ``signoff/pending``.

Not done: no layout met both timing and the 60% window limit with SLVT by plan; the SRAM schedule
was not replanned (the 850 MHz offsets were met in layout B); the ECO stage's clock-wire trial was
not run on a 2.0 layout.
