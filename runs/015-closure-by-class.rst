015: closure at 1,000 MHz by class
===================================

Layout E is the flow of commit ``47e8cba`` on the RTL and netlist of run 013 (synthesized for
850 MHz, 57,962 cells), eight threads, built in 9 minutes from the floorplan to the GDS. It is
the layout that the release run of 2.0 builds again (run 016).

Causes
------

Layout B of run 013 met timing but put SLVT wherever a repair found it (10.9% of cells) and left
a 10 um window at 64%. Reading its databases stage by stage showed where the window filled: the
window at (212, 62) um, by the east port registers of ``u_corr_out``, was at 58.9% before routing
and at 64.1% after it, and 61 of the 124 hold buffers in it came in the route stage, on shift
paths between neighbouring chain flops. After the detailed route the routed repair inserted
2,540 hold buffers for 390 ends. Three more windows passed 60% the same way.

The spreading that layout C used before the spares, and the placement of commit ``3f740b9``
after its repair, moved any logic cell to the nearest window with room. At placement it moved
445 cells and took setup from +12.1 to -290.1 ps, because cells of the interpolator and the
correlator's products went up to 20 um from their paths. In layout C, 1,364 cells moved before
the spares, and the global route read -501 ps.

Fixes
-----

- Every spreading moves the cells with the most setup slack first and none further than 15 um,
  at placement (57%), before the spares (58%) and after the routed hold repair (59%, new). The
  last one moves mostly the hold buffers of shift paths, which a longer wire only helps, and
  routes their nets again.
- The repairs after placement may take SLVT. The routing ECO gives each SLVT cell its LVT twin
  again, those with the most slack first, unless the worst setup path through it would keep
  less than 25 ps, so SLVT stays only on the cells that routed timing at 1.000 ns needs.

Results
-------

.. list-table:: Flow timer, slow corner for setup, fast for hold
   :header-rows: 1

   * - Figure
     - Layout B (run 013)
     - Layout C (run 013)
     - Layout E
   * - placed setup
     - +12.1 ps, no spreading
     - +12.1 ps, no spreading
     - -75.3 ps after spreading (-290.1 ps at ``3f740b9``)
   * - setup after the trees
     - 
     - 
     - +18.2 ps
   * - setup on the global routes, before repair
     - -82.6 ps
     - -501 ps
     - -4.7 ps
   * - setup and hold, routed
     - +32.6, +8.3 ps
     - +5.2, +9.8 ps
     - +18.1, +16.0 ps
   * - cells moved by the spreadings (placement, spares, routing ECO)
     - 0, 208, none
     - 0, 1,364, none
     - 495, 37, 71
   * - densest 10 um window, final
     - 64%
     - 67%
     - 59% at (132, 2) um
   * - SLVT cells, final
     - 10.9%
     - 0%
     - 1,426 (2.06%), of 7,061 after routing
   * - router markers left
     - 0
     - 6
     - 0

The routing ECO's log::

    eco: 71 logic cells moved out of windows over 59%, densest window 59.0% at (13 0)
    eco: after spreading, setup slow 17.8 ps, setup fast 442.1 ps, hold slow 44.5 ps, hold fast 16.2 ps
    slvt: 5635 of 7061 SLVT cells took their LVT twins with 25 ps of setup kept, 1426 stay SLVT
    eco: after SLVT recovery, setup slow 18.1 ps, setup fast 441.8 ps, hold slow 44.5 ps, hold fast 16.0 ps
    eco: 0 router markers left

Closure by class
----------------

Setup ends within 100 ps of the period on the final layout at 1.000 ns, slow corner, flow
timer (``make path_classes``), and the SLVT that stays, by unit and class (``make slvt_plan``,
leakage at the slow corner, setup when the group takes its LVT twins):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends within 100 ps
     - Worst slack (ps)
     - SLVT cells, leakage (uW)
     - Setup without them (ps)
   * - FMA first stage
     - 142
     - +25.3
     - 97, 5.34
     - -67.5
   * - operand select
     - 50
     - +39.0
     - 0
     - 
   * - interpolator
     - 269
     - +18.1
     - 600, 27.34
     - -82.1
   * - sine/cosine
     - 139
     - +18.7
     - 86, 3.85
     - -90.6
   * - others, correlator
     - 1,144 (both units)
     - +19.8
     - 523, 24.93
     - -89.2
   * - others, filter
     - 
     - 
     - 120, 6.51
     - -55.2

All 1,426 SLVT cells together buy 108.7 ps (setup -90.6 ps without them) for 67.96 uW of
leakage at the slow corner. At 850 MHz no end lies within 100 ps of the period (worst +194.6 ps).
The classes with SLVT are the four that failed before the placement repair in the trial; the
operand select, which did not, has none.

Every check of the final layout that the project makes passes on this database: floorplan and
scan (13 of 13, densest window 59%), clock check (insertion 307.5/267.9/241.0 ps, skew 22.4 ps,
the 18 offsets within 10 ps of plan), hold buffers 2.71%, SLVT 2.06%. The sign-off command was
run on the same layout in run 016.

Not done: the spreading at placement still costs 87 ps of placed setup (the trees' repair makes
it good again); the 25 ps recovery margin was not varied.
