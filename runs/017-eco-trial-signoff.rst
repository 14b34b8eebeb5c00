017: the functional ECO's trial through sign-off at both grades
===============================================================

Run 014 took a small trial patch, ``eco/clock_wire_trial.patch``, through ``make functional_eco``
on layout E and read its clock wires and the clock check, but did not take its layout through the
sign-off command or the project's checks on the ECO's layout. This run does both, on release 2.0's
final database.

It was run at commit ``e246e06`` on eight threads, in a build folder that held copies of the
release layout's synthesized netlist, floorplan and final stage (the final DEF is the one of run
016, SHA-256 ``10be57cd02bd51b4...``), with the trial's configuration
``eco/clock_wire_trial.toml``::

   make functional_eco ECO_PATCH=eco/clock_wire_trial.patch
   make eco_except ECO_PATCH=eco/clock_wire_trial.patch ECO_CONFIG=eco/clock_wire_trial.toml
   make eco_signoff ECO_PATCH=eco/clock_wire_trial.patch ECO_CONFIG=eco/clock_wire_trial.toml

A first attempt in the same folder was stopped during the sign-off command at
1,000 MHz: a picture target, run with the ECO's folder as its build folder, had rebuilt the base
flow into it and overwritten the ECO's final files. The ECO's folder was emptied and everything
above run again. The ECO took 5 minutes (route step 222 s), ``eco_except`` left the committed except list as it
was, and ``eco_signoff`` ran the sign-off command in full at 1,000 MHz (22 minutes) and at
850 MHz (20 minutes), then ``make eco_checks``. The ECO's DEF (SHA-256 ``747926539938a2b5...``) is the
same byte for byte as that of an earlier ECO run on the same base at ``9a3c484``.

Faults found on the way
-----------------------

The first attempts, with the working tree of ``9a3c484``, failed in three of the ECO's own steps,
none of them in the layout. ``e246e06`` fixes them.

- The patched copy held only the 850 MHz design file, so the sign-off command's workload at
  1,000 MHz ran at 1.176 ns and its power check refused it. ``eco_patched`` now writes the
  patched design file of each grade, and the configuration reads the one of its grade.
- ``eco_except`` excepted the spare flops (``spare_*_sdfh_*``) from the frozen check, as release
  1.2's ECO, which added them, needed. Release 2.0's base holds its spares, so the pattern matched
  no change and the frozen check failed on it. The spares step now lists only the spares that it
  adds, and ``eco_except`` fails on a missing list where it read one as empty before (seen to fail
  with a missing spares list).
- ``eco_checks`` gave the exception check the ECO's configuration alone. The crossing entries
  now lie in ``signoff/cal_tracker_block.toml``, which the configuration includes, so the check
  read none and failed 10 of 10 exceptions. The check now reads a list of files, the block's and
  the change's, and fails on a file that cannot be read (seen to fail with a missing one);
  ``eco_checks`` also runs the 850 MHz constraints (``exceptions_850``).

Sign-off command
----------------

::

   SIGNOFF FAIL clock_wire_trial_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults, record; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL clock_wire_trial (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults, record; not applicable: antenna, rebuilt, levels

Every layout, logic and timing check passes at both grades: lock, design, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, power, ir and goals. The failures are of
the trial, not of the layout:

- ``bench``: the trial patch sets bit 3 of register 0x19 when a readback answer comes back
  without data, and changes neither the model nor the cases, so the ring run reads 0x00000008
  where its case wants 0 or 3::

     fail run/test=ring: BENCH FAIL, after: ERROR ring: packet 397 (node ca command 01 address 19) read 00000008, expected  either 00000000 and 00000003

  At 1,000 MHz the locked full case fails as well, as on release 2.0 (``signoff/pending``).
- ``coverage`` and ``mutants`` need every run of the bench to pass, and did not run.
- ``gatesim`` fails the same runs on the synthesized and final netlists, from every start
  (ring at both grades, full at 1,000 MHz), and passes every other run.
- ``faults``: the block's planted fault patches ``rtl/``, and the patched design reads its copy
  in the build folder, which the fault's copy of the project does not hold. The line below names
  the build folder ``build/``; the run gave make that folder by its absolute path, which the
  patched design file then named from the checkout's root through ``..``. The design file now names
  such a folder through the ``build/`` link, and the step fails where the link does not reach it::

     fail sram_gate_open: no item of bench went from pass to fail (error run: the design's bench: there is no file build/patched/tb/cal_tracker_tb_pkg.sv)

- ``record``: ``runs/signoff.csv`` has no row for the trial, which was not recorded.

Figures against the base (run 016), from the sign-off command's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016, 1,000 MHz
     - Trial, 1,000 MHz
     - Run 016, 850 MHz
     - Trial, 850 MHz
   * - setup, slow corner, functional mode
     - +24.6 ps
     - +24.6 ps
     - +201.1 ps
     - +201.1 ps
   * - hold, fast corner (in shift mode)
     - +9.69 ps
     - +10.03 ps
     - +9.69 ps
     - +10.03 ps
   * - hold, fast corner, functional mode
     - +15.8 ps
     - +15.8 ps
     - +15.8 ps
     - +15.8 ps
   * - clock latency (the sign-off command's ``clock_latency_ns``)
     - 295.11 ps
     - 295.11 ps
     - 295.11 ps
     - 295.11 ps
   * - skew
     - 22.15 ps
     - 22.14 ps
     - 22.15 ps
     - 22.14 ps
   * - port skew
     - 9.07 ps
     - 9.06 ps
     - 9.07 ps
     - 9.06 ps
   * - power
     - 37.544 mW
     - 37.545 mW
     - 37.095 mW
     - 37.096 mW
   * - static drop
     - 0.64%
     - 0.64%
     - 0.59%
     - 0.59%
   * - latency, visit
     - 831, 1,043 cycles
     - 831, 1,043 cycles
     - 828, 887 cycles
     - 828, 887 cycles
   * - placed cells, registers
     - 69,254, 9,478
     - 69,305, 9,479
     - 
     - 

The sign-off command's clock arrivals on ``clk_ring`` are 0.09 ps later at the slow corner, where
the new register hangs on a leaf of that tree; those of ``clk_core`` and ``clk_sample`` are within
0.01 ps. The worst hold of the block, from the reset port ``rst_core_n`` to the first flop of its
synchronizer in shift mode at the fast corner, moved from +9.69 to +10.03 ps with the same cells
on the path. The port's input delay counts from the clock pin of the register nearest the mean
arrival of ``clk_core``, and on the ECO's layout that is another register, 0.3 ps later. The route
added 1,108 um of wire (0.2%).

Project checks
--------------

``make eco_checks`` on the ECO's layout: clock_check, gate_enable (both grades), hold_area,
slvt_share, scan_sim (8 of 8 chains), xprop (7 of 7 trials), check_floorplan (13 of 13),
exceptions at 1,000 MHz and at 850 MHz, every one ``PASS``. The clock check gives the base's
insertion and skew in each domain (``clk_core`` 307.5 and 22.4 ps, ``clk_sample`` 267.9 and
14.5 ps, ``clk_ring`` 241.0 and 8.9 ps) and all 18 offsets within 20 ps of plan. The clock wire
check of the route step::

   clock wires: beside clknet_leaf_3_clk_ring: u_ring_node._0610_ on M3, 0.018 um apart for 0.285 um
   clock wires: 1 stretches of new wire within the rule's spacing of 1 rule nets
   clock wires: 970 nets compared, 969 equal, 1 with changed pins whose base wire is all kept, 0 differ
   clock wires: PASS

The layout picture, ``runs/017-eco-trial-signoff-layout.png``, shows the 66 copied gates in the
ring node.

Open
----

- The trial cannot pass the bench without a model and cases of its own, so the function checks
  of a real change (bench, coverage, mutants, gate-level simulation) are not shown by this run.
- The block's planted fault does not reach a patched design, so a change's configuration fails
  ``faults`` as long as it includes ``signoff/cal_tracker_block.toml``.
- The one stretch of new wire within the clock net's rule spacing stays (0.285 um on M3, at the
  layer's spacing), because the guard strips stop short of wire ends.
