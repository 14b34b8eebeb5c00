021: release run of 2.1
=======================

This is the release run of 2.1 at commit ``ccff45f``: ``make signoff SIGNOFF_ARGS=--record`` in
a fresh clone with its history, an empty ``build/`` (a link to an empty folder under
``/var/cache``) and an empty ``HOME``, beside the locked limits, on eight threads. It ran from
09:04:51 to 10:09:10 UTC on 25 December (64 minutes). The project's unit tests and the young
chain bars with other seeds ran on the same machine during its first part.

What changed since run 020 (``fd041f6``): ``make signoff`` makes the folder of the project
checks on the ECO's layout, which four checks of run 020 could not open, and prints the timing
of the paths through the changed nets before the sign-off command; the skew schedule and spare
cells pages were regenerated. Nothing that the layout or the sign-off command reads changed.

::

   base: final DEF equals release 2.0's (SHA-256 10be57cd02bd51b48a39deba07aa70a24d256a3501441f8a53392c09574ef251)
   eco: 13 gates on spares of 5 groups (spare_20 spare_26 spare_27 spare_29 spare_33), 81 edits in build/metal_eco/netlist/edits.tsv
   metal eco: PASS cells: 389064 components, cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   metal eco: PASS upper masks: 0 statements added or removed on M6 and above, or on the cut below it
   metal eco: PASS clock wires: 970 clock nets, 0 with other wiring
   func_1ghz setup: worst through the changed nets 4.7 ps at u_ekf_engine.issue_stage.window[0][26]$_DFFE_PP_/D (base 23.3 ps), largest loss 89.6 ps
   func_1ghz hold: worst through the changed nets 28.9 ps at u_ekf_engine.issue_stage.schedule[2][3]$_SDFF_PP0_/SI (base 19.8 ps), largest loss 0.0 ps
   func setup: worst through the changed nets 181.2 ps at u_ekf_engine.issue_stage.window[0][26]$_DFFE_PP_/D (base 199.7 ps), largest loss 89.6 ps
   func hold: worst through the changed nets 28.9 ps at u_ekf_engine.issue_stage.schedule[2][3]$_SDFF_PP0_/SI (base 19.8 ps), largest loss 0.0 ps
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff: PASS clock_check
   signoff: PASS gate_enable
   signoff: PASS hold_area
   signoff: PASS slvt_share
   signoff: PASS slvt_plan
   signoff: PASS path_classes
   signoff: PASS scan_sim
   signoff: PASS xprop
   signoff: PASS gate_share
   signoff: PASS check_floorplan
   signoff: PASS exceptions
   signoff: PASS exceptions_850
   signoff: PASS views
   signoff: every check passes

Both configurations give ``SIGNOFF PASS`` with 30 checks, and every project check passes on the
ECO's layout. ``record`` is not applicable with ``--record``, which writes the figures instead of
comparing them, as in runs 016 to 019.

Same layout as run 020
----------------------

- The base's final DEF equals run 016's (SHA-256 above). The ECO's final DEF (SHA-256
  ``8581e1252ad8fea5...``), final netlist, SPEF and edited synthesized netlist equal run 020's
  byte for byte, and so does the table of the paths through the changed nets.
- The GDS differs from run 020's only in the date fields: of its 12,607,147 records, compared
  record by record, only the library header and the 242 structure headers differ.
- The layout picture beside this record, drawn after the run by ``make layout_picture`` in the
  clone, equals run 020's.
- Apart from the step times, the path table that run 020 did not print and the sign-off lines,
  the make log equals run 020's line by line.
- Sorted, the sign-off command's logs of both configurations differ from run 020's only in their
  times and the ``record`` check. The logs of the thirteen project checks equal those of run 020's
  checks, the four run by hand included, apart from their times.

Every figure of run 020's record therefore stands for this run. The main ones follow.

Sign-off figures
----------------

The figures written to ``runs/signoff.csv``, beside run 019's (release 2.0), where they differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021
   * - ``synth_cells`` (both grades)
     - 57,962
     - 57,975: the edited base synthesis, with the 13 spare gates
   * - ``hold_slack_ns`` (both grades)
     - 0.00969
     - 0.009627
   * - ``wire_length_um`` (both grades)
     - 559,690
     - 560,096
   * - ``power_mw``, 1,000 MHz and 850 MHz
     - 37.5436, 37.0953
     - 37.5437, 37.0954

The other twelve figures of each configuration are run 019's: setup +24.6 ps at 1,000 MHz and
+201.1 ps at 850 MHz, latency 831 and 828 cycles, visit 1,043 and 887 cycles, outlier error ratio
0.5037, die area 27,422 um2, cell area 9,814.86 um2, 40,557 timed endpoints and 22 exceptions
covering 5,752 endpoints.

From the 850 MHz log::

   PASS  frozen       16 of 16 items passed, 234 s
   PASS  bench        17 of 17 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 1340 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 101 s
   SIGNOFF PASS cal_tracker: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen check, spares, nets, masks
---------------------------------

At both grades: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 28, and 0 changes of ports, pins, pin order, outline, placement, base layers,
clock tree and of V5, M6, V6, M7, V7, M8, V8, M9 and V9. ``[frozen]`` lists no exception: the
spares keep their places, sizes and masters, so no kept item changes.

The 13 spares used, with their places (the origin of each cell, in um):

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Cell
     - Place (um)
   * - ``state0``
     - ``spare_20_ao22_1``
     - AO22x1
     - 116.964, 37.800
   * - ``state1``
     - ``spare_26_ao22_1``
     - AO22x1
     - 127.008, 37.800
   * - ``young``
     - ``spare_20_nor2_1``
     - NOR2x1
     - 117.288, 37.260
   * - ``restart_or_young``
     - ``spare_27_ao22_1``
     - AO22x1
     - 126.954, 47.790
   * - ``measured_outside``
     - ``spare_33_nor2_2``
     - NOR2x1
     - 146.718, 87.480
   * - ``low_or_outside``
     - ``spare_33_nand2_2``
     - NAND2x1
     - 147.042, 87.480
   * - ``measured_inside``
     - ``spare_33_nor2_1``
     - NOR2x1
     - 147.042, 86.670
   * - ``no_acquire``
     - ``spare_29_nand2_2``
     - NAND2x1
     - 136.782, 87.210
   * - ``not_young_inside``
     - ``spare_20_nand2_2``
     - NAND2x1
     - 116.802, 37.260
   * - ``stays_young``
     - ``spare_20_nand2_1``
     - NAND2x1
     - 117.018, 36.990
   * - ``to_young``
     - ``spare_27_nand2_1``
     - NAND2x1
     - 127.008, 46.980
   * - ``not_to_young``
     - ``spare_20_inv_2``
     - INVx1
     - 116.640, 37.260
   * - ``keep_young``
     - ``spare_20_nor2_2``
     - NOR2x1
     - 117.342, 36.990

The nets changed are the 13 new nets of the gates, the two state bits ``u_ekf_engine._18862_`` and
``_18863_`` (driver moved to the spare AO22), the restart net ``_04636_`` (one pin moved to
``restart_or_young``, five spare inputs gained), seven flag and decision nets that gain spare
inputs (``_02704_``, ``_02705_``, ``_03800_``, ``_03801_``, ``_03823_``, ``_16027_``, ``_18853_``)
and the tie nets of the five spare groups. The gate list and what each gate computes are in
*Metal-only change of release 2.1*.

The masks that change are V1 to V4 and M2 to M5 (shapes added and removed: V1 48 and 35, M2 61
and 38, V2 53 and 13, M3 61 and 16, V3 53 and 6, M4 60 and 9, V4 51 and 5, M5 27 and 4); M1 and V5
to M9 are release 2.0's.

Timing of the touched paths
---------------------------

By the flow's timer, at the slow corner for setup and the fast one for hold, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Check
     - 1,000 MHz: change, base
     - 850 MHz: change, base
   * - chain-state flops
     - setup
     - +27.5, +117.0
     - +204.0, +293.5
   * - issue stage's window flops
     - setup
     - +4.7, +23.3
     - +181.2, +199.7
   * - every endpoint of a changed path
     - hold
     - +28.9 or more through the change; no endpoint worse than the base
     - the same

Sign-off's worst setup and hold paths are the base's, untouched by the change (run 020's record).

Function checks and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1,000 MHz
     - 850 MHz
   * - bench, locked runs
     - 17 of 17 items
     - 17 of 17 items
   * - extra bench: ``slot_wait``, ``dead_chain``, ``rounding_midpoint``, ``young_sweep``,
       ``young_bad``
     - each ``BENCH PASS``
     - each ``BENCH PASS``
   * - gate-level simulation, synthesized and final netlists, locked runs
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.095%, 98.888% (98.5%, 98.1% by the locked bench)
     - the same
   * - mutants, whole draw
     - 28 of 30 (93.3%); 25 of 30 by the locked bench
     - 28 of 30 (93.3%); 26 of 30 by the locked bench
   * - mutants, control
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - ``faults``
     - pass
     - pass

The draw is run 019's. None of its mutants lies in the lines that release 2.1 adds to the
sequencer or in the acquisition bit's port. The survivors are the seven of run 019, 21 and 26 of
the whole draw and 95, 102, 103, 104 and 105 of control, each answered in ``make check`` as run
019's record gives (mutant 102 now at ``rtl/ekf_sequencer.sv:126``). ``make check`` ran on this
commit in the working clone: 11 of 11 passed, the sequencer's unit test with its five wrong
transitions of the young state, and the young chain bars with their default seed.

Not run in this run: ``make metal_eco_equiv`` and ``make metal_eco_timing`` (run on run 020's
build, with the same edited netlist: equivalent, and +50.6 ps setup before routing), and the
young chain runs on the netlists, which sign-off's gate-level simulation does not run.
