Physical design flow
====================

``cal_tracker`` is laid out flat in ASAP7, with its ten SRAMs placed by script and every
standard cell placed by the tools. You run the flow with ``make`` from the project's root. Each
stage reads the database of the stage before it and saves its own under ``build/``, as a database
and as a DEF, and a later stage can be rerun alone from the database of the one before. A stage is redone only when the content of one of its inputs or settings changes,
because each stage keeps a hash of its inputs beside its results. The settings of every stage
stand in ``flow/settings.mk``. The tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Contents
   * - ``make synth``
     - ``build/synth/cal_tracker.v``
     - gate netlist at the slow corner, cells per unit and per flavour in ``reports/``
   * - ``make floorplan``
     - ``build/floorplan/cal_tracker.odb``, ``.def``
     - outline, scan flops, macros, blockages, taps, pins and power grid
   * - ``make place``
     - ``build/place/cal_tracker.odb``, ``.def``, ``.v``
     - placement, eight scan chains, repair, timing reports, congestion
   * - ``make timing``
     - ``build/place/timing_func.txt``, ``timing_shift.txt``
     - worst paths of each clock at the slow corner, in each mode
   * - ``make equiv``
     - ``build/equiv/result.txt``
     - equivalence of the placed netlist with the RTL
   * - ``make check_floorplan``
     - console
     - the floorplan and scan check on the placed design
   * - ``make early``
     - ``build/signoff/early/``
     - the sign-off command's check of constraints and taps on the placed DEF
   * - ``make picture``
     - ``build/place/cal_tracker.png``
     - picture of the placed layout
   * - ``make cts``
     - ``build/cts/cal_tracker.odb``, ``.def``
     - clock trees, SRAM clock branches, setup and hold repair, timing summary
   * - ``make route``
     - ``build/route/cal_tracker.odb``, ``.def``
     - global route, repair on its wires, detailed route, timing summary
   * - ``make eco``
     - ``build/eco/cal_tracker.odb``, ``.def``
     - SRAM clock branches tuned on the extracted wires, the nets of the router's last markers
       routed again
   * - ``make final``
     - ``build/final/cal_tracker.gds``, ``.def``, ``.v``, ``.spef``
     - fill, extraction, final netlist and the merged GDS
   * - ``make checks``
     - ``build/final/skew_schedule_achieved.txt``
     - the clock schedule, hold buffer area and SLVT share on the final layout
   * - ``make slvt_plan``, ``make path_classes``
     - ``build/final/slvt_plan.txt``, ``classes_func*.txt``
     - SLVT cells by unit and class with their leakage and the setup they buy, and setup ends
       near the period by class at each grade
   * - ``make gate_share``
     - ``build/power/``, ``build/power_1ghz/``
     - the share of clock edges that each SRAM clock gate passes in the workload run, at each grade
   * - ``make exceptions``
     - ``build/final/exceptions.txt``
     - every timing exception of both modes with the endpoints it covers, by crossing
   * - ``make views``
     - ``build/views/``
     - the hand-off views of the final layout, each read back once
   * - ``make layout_picture``
     - ``build/final/cal_tracker_layout.png``
     - the final layout with its macros named and its cells coloured by unit
   * - ``make signoff``
     - ``build/signoff/``
     - every stage to the GDS, the sign-off command in full at both grades, then every check of
       the final layout and the views, one line a check

Outline
-------

Utilization is the area of standard cells and macros over the core area, measured on the scan
netlist. The floorplan stage adds the area of each flop's scan twin in place of the flop, since
the flops are swapped right after the outline is made, and sizes the core for 54%:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54},
   \qquad h = \sqrt{A_\mathrm{core} / 2}, \qquad w = 2h

The height is rounded to whole rows (0.27 um) and the width to whole sites (0.054 um), and the die
adds a margin of 2.16 um on every side. The ten macros take 5,359 um\ :sup:`2` (eight capture
macros of 8.36 x 33.6 um and two state macros of 33.25 x 46.8 um). The plan's 5,500
um\ :sup:`2` of cells would have given a core of about 200 x 100 um. The first synthesis of the
whole RTL gave about 68,000 cells and 10,140 um\ :sup:`2` once the flops are scan flops, so the
core is 239.4 x 119.9 um and the die 243.7 x 124.2 um. ``make floorplan`` prints the figures of
each run.

Since release 1.1 the outline is held at that of release 1.0, 4,214 sites by 422 rows (a core of
227.56 x 113.94 um and a die of 231.88 x 118.26 um), because the chip places the block by it.
``CORE_SITES`` and ``CORE_ROWS`` give it. The gated RTL fills it to 54.3%, and sized by the
formula it would have grown to a die of 27,568 um\ :sup:`2`, over the limit of 27,430.

Synthesis runs at high effort (``SYNTH_EFFORT``), which also builds at medium effort and keeps
the better of the two. Release 2.3's netlist then takes 55,330 cells and starts at 54.2% of the
held core, where the medium build took 58,691 cells and started at 55.2%, outside the floorplan
check's window. A small change of the RTL draws the mapping anew, and the medium build of release
2.3 grew by 27 um\ :sup:`2` in the correlator engine, whose RTL did not change.

Macros
------

Every pin of both macros lies on the west edge, so a macro in orientation R0 faces west and a
mirrored one (MY) faces east. The macros are found by their master and instance names.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - feedback capture (``*.u_fb``)
     - north edge, west end, two pairs around a 10 um channel
     - west macro of each pair MY, east macro R0
   * - reference capture (``*.u_ref``)
     - south edge, west end, the same pairs
     - as the feedback row
   * - state (``u_macro0``, ``u_macro1``)
     - south edge, east end, 15 um apart
     - ``u_macro0`` MY, ``u_macro1`` R0

Each capture channel holds the write and read registers of its two macros, and the channel
between the state macros holds the register-file entries of the record. The two pairs of a row
stand back to back with 2 um between them, which is covered by a hard placement blockage because
no pin is reached there. Rows stop 3 um short of each macro's sides and 1 um short of its top
and bottom. That keeps cells, and the rails' vias up to M5, away from the pin edges, where the
pins' M4 wires turn up to M5. The global placer's target density is 0.50, and it cannot go below
0.47, the cells' share of the free area. The trees and hold repair add 10 to 15 points in the
ring node's column of configuration registers, so a partial blockage lets at most 40% of that
column (120 to 145 um by 30 to 95 um, ``PLACE_SPARSE_REGION``) fill during the timing-driven
placement and is removed after it. That keeps every 10 um window at or below the 60% limit after
routing (59.6% at most in run 009). The band between the capture rows holds the input
registers and the capture control, and the correlator fills the middle of the die.

Pins
----

Every port is placed where ``flow/pin_order.txt`` puts it. The file gives each interface its
side, layer, first position, spacing and bit order, with the reason for its place, and *Pin
order* lists every pin that it places. The capture buses stand on the west edge between the two
capture rows, each bus next to its own row and rising with the bit as the macros' write data pins
do. The correction word stands on the east edge above the state macros in the order of its bits,
the ring ports on the north edge at the ring frame, and the clocks, resets, scan and test ports on
the south edge, each reset beside its clock near the middle. West and east pins are on M4, north
and south pins on M5, all on tracks and two tracks apart. The floorplan stops when the file misses
a port or names one that the design lacks, and ``make check_floorplan`` holds every placed pin to
its place and order, and the committed page to the file (``make pin_order_doc`` writes it again).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, 0.096 um apart
     - 0.288
     - 5.4
   * - M7
     - vertical straps, one under each M9 strap
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh, 1.6 um apart
     - 1.6
     - 10.8
   * - M9
     - vertical mesh and block supply pins, 1.6 um apart
     - 1.6
     - 10.8

The capture macros have a grid of their own, with M5 straps at a pitch of 1.35 um over each
macro and none in its halo. These macros draw most of the block's current (5.7 mW each in the
sign-off power run of run 003), and the core's M5 pitch left each of them one strap a rail. Kept to the
macro's outline, the straps leave the M5 tracks beside the pin edge to the pins' wires. The state
macros take the core's M5 straps that cross them. In both, the macros' supply pins are horizontal
M4 bars, joined to the M5 straps by V4.

Each connection from M6 up joins two adjacent layers. The vias from M6 to M7 and from M7 to
M8 are spaced at a cut pitch of 0.078 um and those from M8 to M9 at 0.114 um, because pdngen's
default arrays break the deck's V6 and V8 spacing. M7 straps are 0.544 um wide, the widest that
the deck allows on M7. Signals and clocks use M2 to M7. M8 and M9 are given resistances of 8.4
and 8.9 mohm/um in the flow, since the platform leaves them out.

Scan
----

The floorplan stage replaces every ``DFFHQN`` flop with the ``SDFH`` scan flop of the same drive
and flavour, under the same instance name, and ties its scan enable to ``scan_en``. Both cells
give only QN, so the stored value keeps its polarity and each chain inverts at every stage. Flops
without a scan twin stay as they are, and the stage lists them.

The placement stage places once for wire length, then stitches eight chains by location: six on
``clk_core``, one on ``clk_sample`` and one on ``clk_ring``, in the order of ``scan_in`` and
``scan_out``. Each flop's domain is the clock port behind its clock pin, through buffers and
clock gates. The core flops are shared among six stripes from west to east with equal flop
counts, and each chain runs in a serpentine over bands of 4.32 um. The stages of each
synchronizer are kept together and in order, so that a first stage feeds only its second stage
and no chain ends on a first stage. ``build/place/scan_chains.txt`` lists the chains. Every
input port then gets a buffer at its pin, so that no port wire reaches logic directly. The
placement is then redone for timing with the chains in place, after which every output port gets
a buffer at its pin too, and repair buffers ``scan_en`` to a fanout of 24. An output driven from
across the core would otherwise end in a long wire whose delay the timing model's tables cannot
follow (run 022: ``scan_out[5]``, 1.6 ps off flat timing). The outputs are buffered after the
placement so that its spread stays as it was (run 023, which buffered them before it, left a
window of 65% after placement).

The flow leaves ``scan_en`` free of case analysis, so that the shift paths are timed and later
repaired for hold. The sign-off modes hold it at 0 in ``func`` and at 1 in ``shift``.

Checks
------

The placement stage stops when an endpoint is left unconstrained, when a constraint matches
nothing, when the placement or a macro is illegal, or when a supply is open.
``make check_floorplan`` holds the placed design to the floorplan and scan targets, prints one
line for each check and ends with the counts:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization at the floorplan
     - cells and macros of the floorplan DEF are within one point of 54% of the core
       (``UTILIZATION_TARGET``). Release 2.3's netlist started at 54.2% on the held outline
       (floorplan log of run 026), release 2.4's at 54.4% (run 027)
   * - core aspect
     - the core is 2:1 within 1%
   * - macros legal
     - every macro is fixed, on the manufacturing grid, inside the core and clear of the others
   * - capture and state macros
     - rows, edges, channels and orientations are as in the table above
   * - keep-outs
     - no cell lies within 1 um of a macro, and both gaps between capture pairs are blocked
   * - pin sides
     - every port lies on its edge and in its stretch
   * - pin order
     - every port stands on the side, layer and place that ``flow/pin_order.txt`` gives, within
       5 nm, in the file's order
   * - pin order page
     - *Pin order* is what the generator writes from the file as it stands
   * - logic density
     - no 10 um window outside the macros is over 60% full
   * - routing layers
     - signal and clock layers end at M7, the supply mesh is on M8 and M9, and nothing else is
       there. A placed DEF has no signal wires, and with ``CHECK_ROUTED=1`` (as ``make signoff``
       sets for the final DEF) every routed signal wire lies on M7 or below
   * - scan chains
     - eight chains run from ``scan_in`` to ``scan_out``, each in one domain, together holding
       every scan flop, and none ends on a synchronizer's first stage

Clock trees
-----------

Each clock gets its own tree, built with LVT ``BUFx12`` at the root and LVT ``BUFx4`` to ``BUFx12``
below it. The tree builder estimates clock wires with the resistance and capacitance of M5, where
the trees are routed, since the platform's default figure is for the thin layers and gives far
longer trees. It is given a skew limit of 60 ps, which leaves 20 ps of the 80 ps target for
routing. The limits that the trees must meet on the routed layout are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion delay of each clock, latest sink
     - 350 ps
   * - skew among the sinks outside the schedule
     - 80 ps
   * - each scheduled offset from the mean register arrival
     - 150 ps, and within 20 ps of its plan
   * - registers on port paths, from the mean register arrival
     - 30 ps

Arrivals are taken at the slow corner, midway between the early and the late arrival, as the
sign-off command takes them. Before the trees are built, the clock script takes the SRAMs' clock
pins off the clock ports, so that the tree builder balances the registers alone. Left on, the
SRAMs would be clocked on a tree of their own with no regard to the registers.

Skew schedule
~~~~~~~~~~~~~

The schedule stands in ``flow/skew_schedule.tcl``. Each group names its clock, its clock pins, its
planned offset from the mean register arrival and its reason. Offsets are early only.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Planned offset (ps)
     - Reason
   * - state macro clock pins
     - ``clk_core``
     - -100
     - read data to the register file, hold on 265 inputs a macro
   * - capture macro read clocks
     - ``clk_core``
     - -60
     - read data to the correlator, hold on the read address
   * - capture macro write clocks
     - ``clk_sample``
     - -60
     - hold on 137 inputs a macro, which have no buffers
   * - register-file entries
     - ``clk_core``
     - 0
     - the placed timing shows the FMA's first product stage as the worst core path, not the
       register-file read, so the entries stay on the balanced tree

The correlator's accumulators launch and capture their own loop, so an offset would gain them
nothing, and they have none. No group is late, so the insertion limit binds the bulk latency of
the trees alone.

Each SRAM clock pin is driven by its own clock gate from the RTL. Before the trees are built,
the gates' clock pins are taken off the clock ports, so that the tree builder balances the
registers alone. After the trees are built, the gates of each clock are hung on a branch of
their own, split off at the clock port ahead of the register tree. A trunk buffer stands at the
port, a cluster buffer amid each group of pins within 60 um of each other (each capture row, and
the two state macros), and each gate is moved 2 um off its pin's macro edge as the branch's
leaf. ``BUFx2`` delay stages in front of a gate add about 17 ps each, and the script adds or
takes them out until each pin is within a stage of its target, then picks the gate's size from
``ICGx3`` to ``ICGx5`` for the arrival nearest the target. Only the single-stage sizes are
allowed, because the DC sizes need 85 to 92 ps of enable setup. Where a clock's branch cannot reach its target even with the
fastest gates, the register tree of that clock starts later, behind delay stages between its
port and its root. With the pin placer's pin order (run 005) the ``clk_sample`` tree needed four
such stages, and with the committed pin order (run 007) it needed none. The branch cells
and their nets are then kept from repair. The routing ECO measures every pin again on the
extracted wires and tunes the stages and gate sizes of a pin that misses by more than 10 ps.
``make gate_enable`` gives the worst setup and hold slack at the gates' enables, by group, in
both modes at both corners, and ``make gate_share`` the share of clock edges that each gate lets
through in the testbench's ``workload`` run.
``make clock_check`` measures every group on the routed layout and writes the achieved arrivals
beside the plan into ``build/final/skew_schedule_achieved.txt``, and *Skew schedule* lists them
for the closure run.

Stages after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Steps
   * - ``cts``
     - trees, SRAM clock branches, the constraints read again against the built trees, slew and setup
       repair, hold repair at both corners with a margin of 10 ps, detailed placement, and then
       hold repair of the scan shift mode in a session of its own
   * - ``route``
     - global route, which stops on overflow, repair of setup and hold on the global routes,
       incremental global route, a stop when setup misses by over 50 ps, detailed route, repair of
       setup and of hold (margin 15 ps) on the extracted wires with a new detailed route of what
       changed, antenna check
   * - ``eco``
     - the SRAM clock branches tuned on the extracted wires where a pin misses its arrival by over
       10 ps, hold repair on the extracted wires with the routed stage's margin of 15 ps (only at
       the ends that miss it) with the worst setup and hold at both corners reported before and
       after, then the logic of every 10 um window over 59% spread into windows within 15 um that
       stay at or below 57% and its nets routed again, then SLVT given back (below), then up to six
       rounds in which the wires of every signal net named in the router's last markers are taken
       off and those nets routed again around the wires that stay
   * - ``final``
     - fill cells, supply connections, a check of the routing markers, extraction, reports, the
       final DEF, netlist and SPEF, and the GDS

Both corners are loaded from the clock tree on, the slow one for setup and the fast one for
hold, and the SRAMs take their typical view at both. The scan enable is left free of case
analysis in every stage, so that the shift paths are repaired for hold too. The functional mode
drops hold on the port resets, which in test mode bypass their synchronizers, so their hold is
repaired under the shift constraints. Signals are routed on M2 to M7, with M1 left to the cells'
pins, and clocks on M4 to M7. The technology LEF of the kit has no antenna rules, so the antenna
check finds nothing to repair.

Three steps spread logic out of crowded windows: after the placement repair (windows over 57%,
into windows at 55% or less), before the spares (58%, into 56%) and in the routing ECO after
the routed hold repair (59%, into 57%), where the routed repairs' hold buffers on shift paths
have filled the windows by the east port registers and the channels. Registers and clock cells
stay. The cells with the most setup slack move first, and none further than 15 um, because a
spreading that took the nearest window with room for any cell cost 300 ps of placed setup on
the interpolator and the correlator, and one that reached 30 um for 47 cells cost 212 ps (trials on
run 025's placement, in its record). The placement's spreading then takes a second pass over the
windows that it left above 59% (one point under the floorplan check's limit), into windows up to
57%. The correlator's logic between the west capture macros fills every window within 15 um of the
west edge to 55% or more, so in run 025 the first pass left the window at (2, 52) um at 62%, which
the floorplan check of the placed design fails. In run 026 the second pass moves 30 cells and leaves
59%, at 0.2 ps of placed setup; in run 027 the first pass leaves 62.7% in its densest window,
and the second moves 100 cells and leaves 59%.

The placement repair uses LVT and RVT cells alone. The later repairs may take SLVT where a path
misses, and the routing ECO then gives every SLVT cell its LVT twin again, those with the most
slack first, unless the worst setup path through it would keep less than 25 ps. A twin has the
same footprint and pins, so no wire changes. ``make slvt_plan`` lists what stays by unit and
path class, with its leakage and the setup that each group buys (*cal_tracker specification*,
Speed grades).

Every stage writes ``timing_summary.txt`` with the worst setup and hold slack of both modes at
both corners, and the worst paths of each in ``timing_MODE_CORNER.txt``. The ``cts`` stage takes
its wires from the placement, the later ones from extraction. The extracted wires are written as
SPEF and read back for every corner, because extraction alone leaves the timer with the wires it
had before. On the same routed database the flow's timing then agrees with sign-off's within
0.5 ps on hold and reads setup about 12 ps worse, because its extraction gives the nets 5 to 10%
more capacitance. Every stage also writes a picture of its DEF.

The capture macros' pins are 24 nm squares on M4 at the macro's edge. A pin that lies right on an
M5 track gets its via stacked in place, and all the pins of one edge then crowd onto the same M5
track, which the router cannot clear. The floorplan therefore moves each capture macro by up to
24 nm toward its pin side, so that its pins lie midway between two M5 tracks, after the macro has
been put on the M4 tracks.

The GDS is merged by KLayout from the final DEF and the kit's cell layouts. The kit draws no
layout for the fake SRAMs, so their cells are left empty in the GDS, and any other cell without a
layout stops the merge.

Checks of the final layout
--------------------------

Three checks cover the targets that the sign-off command does not measure. Each prints one line
a check and ends with the counts.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
   * - ``make clock_check``
     - every clock meets the insertion, skew, offset and port register limits above
   * - ``make hold_area``
     - the buffers of hold repair take under 10% of the standard-cell area, fill left out
   * - ``make slvt_share``
     - SLVT cells are at most 25% of the cells, fill and taps left out, and every clock tree
       buffer is LVT

``make -k checks`` runs all three even when one fails, and ``CHECK_DB=FILE`` runs them on another
database. The clock check reads the final stage's SPEF, or the parasitics that ``CHECK_SPEF=FILE``
names, such as the slow corner's SPEF of a sign-off run. Never override a
stage's input, such as ``SKEW_SCHEDULE``, on the command line of a check, because make then
rebuilds the layout from that stage on.

Functional ECO
--------------

A change to a block that is already in the chip is made as a functional ECO on its final
database. The sources stay as frozen, so that ``make`` rebuilds the base, and every change to
``rtl/``, ``ucode/``, ``model/``, ``tb/`` and ``tests/`` is one patch in ``eco/``. ``make
functional_eco ECO_PATCH=FILE`` takes it to a layout in ``build/functional_eco/`` in the steps
below, and ``ECO_CONFIG`` names the change's sign-off configuration. Release 1.2 was made so, with
``eco/outlier_gate.patch`` on release 1.1's layout (runs 010 and 011), and
``eco/clock_wire_trial.patch``, a flag in a ring node register, is the trial of run 014 on
release 2.0's layout. Both of the ECO's syntheses read the constraints that the base was
synthesized with (``SYNTH_SDC``).

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``eco_patched``
     - copies the sources to ``build/patched/``, applies the patch, and writes the copy's design
       file of each grade (``design.json``, ``design_1ghz.json``) with its paths and the
       testbench's case folder (``CASE_ROOT``)
   * - ``eco_synth``
     - synthesizes the base again, which must give its netlist byte for byte, to learn how it
       built each operator, then synthesizes the patched RTL with the operators built alike
   * - ``eco_compare``
     - compares the two synthesized netlists register by register with the equivalence checker
       and lists the points whose next state differs
   * - ``netlist``
     - copies the fan-in cone of each changed point from the patched netlist into the base
       database (new cells and nets take the prefix ``eco_``), adds the new registers as scan
       flops, reconnects the changed pins and sweeps every base cell left without a load
   * - ``place``
     - places the new cells in free sites near their cones with every base cell locked, hangs each
       new register on a leaf of its clock's tree within 5 um of the leaf's sinks, spreads the
       new logic with the global placer for its routes, keeps every 10 um window at or below 59%,
       ties the new registers to leaves of the ``scan_en`` tree and stitches each into its
       domain's chain behind the nearest flop
   * - ``spares``
     - places a spare group in the emptiest window of each 20 um tile that has room, where the
       base has none; on a base that holds its spares, as release 2.0's does, it adds none.
       ``added.txt`` lists the spares that it adds, for the frozen check's exceptions
   * - ``repair``
     - repairs setup and hold on the placement's estimate with every base cell held
   * - ``route``
     - gives the base's wires back to every signal net that kept its base pins, routes only the
       new and changed nets with every other net held as drawn and guard strips beside the clock
       wires, routes once more with only the clock nets held to clear the last markers, repairs on
       the extracted wires with the routed stage's margins, and routes the repair's cells alike
   * - ``final``
     - fills and writes the database, DEF, both netlists, SPEF and GDS

The copied sequence ROM is a wide cone between a few registers. Placed at the middle of its
registers it crowded the routes beyond repair (8% of the die over capacity), so the place step
runs the global placer on the new cells alone, with every other cell held, at a target density
of ``ECO_PLACE_DENSITY`` and with cells swollen where the global routes crowd.

A spare group holds two NAND2, two NOR2, two inverters, an AO22 and two scan flops, and a tie-low
cell that holds all their inputs, scan inputs and clocks low. Outputs are open, ``dont_touch`` is
set, and every name starts with ``spare_``. They are on no chain. The floorplan check and the scan shift simulation count flops
with that prefix apart, and fail on any other flop that is on no chain.

The route step holds every clock net's wires, because release 1.2's ECO rerouted a trunk of
``clk_core`` and its new wires coupled onto the gated trunks, which raised the insertion from
323.6 to 337.7 ps with no clock cell changed. The held nets are special nets in the router's
session, which gives them only the layer's spacing, so thin guard strips at three times that
spacing stand beside each clock wire on M3 to M7, cut back wherever the base leaves less room.
``flow/clock_wires_check.py`` compares every clock net of the ECO's DEF with the base's and fails
on any wire that differs, and lists new wire within a clock net's rule spacing. In run 014 every
clock net kept its wires and the clock check gave the base's insertion, skew and offsets within
0.1 ps.

A change's configuration (release 1.2's was ``signoff/cal_tracker_eco.toml``, and
``eco/clock_wire_trial.toml`` is the trial's) takes the grade as ``-D grade=`` (empty for 850 MHz,
``_1ghz``), includes the locked limits of that grade unchanged and
``signoff/cal_tracker_block.toml``, reads the patched design file of that grade, and holds the
layout to the base with ``[frozen]``: ports, pins, pin order, outline, placement and clock tree
must stay, except for the added registers, the swept cells and any spares that the ECO adds,
which ``make eco_except`` lists from the netlist and spares steps. ``make eco_signoff`` runs the
sign-off command at both grades and then ``make eco_checks``: the clock check, the enable timing of
the SRAM gates, the hold buffer area, the SLVT share, the scan shift and four-state reset
simulations and the floorplan check on the ECO's layout, and the exception reports of both grades
from the block's crossing entries and the change's own. The planted fault of the block's
configuration patches ``rtl/``, which the patched design does not read, so the sign-off command's
``faults`` check fails on a change's configuration (run 017).

Metal-only ECO
--------------

A change made in the metal layers alone wires spare cells of the base layout and routes only the
nets that it changes, so that no cell moves and the masks of the base layers, of M6 to M9 and of the
vias from V5 up stay as they are. Release 2.1 was made so on release 2.0's layout. Its change is in the
sources (``rtl/``, ``model/``, the unit tests and the case generator), and the base is rebuilt from
release 2.0's own commit. The steps below run at commit ``ccff45f``, whose Makefile includes
``flow/metal_eco_netlist.mk`` and ``flow/metal_eco.mk``. Releases 2.2 and 2.3 change the RTL and
are laid out anew from their sources, as release 2.0 was, so the current Makefile includes neither
file.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``base``
     - takes the sources of ``9b8b85d`` from the clone's history into ``build/base/src/``, runs
       their ``make final`` there, and checks that the final DEF is run 016's byte for byte
       (SHA-256 ``10be57cd02bd51b4...``). A clone without that commit cannot build it.
   * - ``metal_eco_netlist``
     - checks the base nets that the edit reads and re-drives, by their drivers and their functions
       (``flow/metal_eco_netlist.py``), writes the edited base synthesis
       (``build/metal_eco/netlist/cal_tracker.v``), which sign-off compares the layout with, and
       maps each gate onto the nearest free spare of its type in the base layout, in the order of
       the gate table, which takes the gates of the latest paths first. The edit list
       (``edits.tsv``) and the spare of each gate (``spares.tsv``) go beside it.
   * - ``metal_eco_equiv``
     - proves the edited base synthesis equal to a synthesis of the checkout's RTL
   * - ``metal_eco_timing``
     - times the paths through the re-driven nets and the new gates at both grades with every wire
       estimated from the placement, on the base and with the edit
   * - ``metal_eco`` (edit)
     - applies the edit list to the base database and finds the changed nets: new nets, nets that
       gain or lose pins, and the tie nets of the spare groups used. Each changed net keeps the base
       wire that still serves its pins. Wire on M6 and above is never cut.
   * - ``metal_eco`` (route)
     - blocks V5, M6, V6 and M7 but for small holes at the upper wire that changed nets keep, holds
       every other net as special wiring with guard strips beside the clock shapes on M1 to M5, routes
       the changed nets, then counts the router's markers with every net released
   * - ``metal_eco`` (final)
     - runs the base's final step, which writes the database, DEF, netlist and SPEF and adds no fill
       to the filled base, times both modes at both corners at both grades, and writes the GDS
   * - ``metal_eco_paths``
     - setup and hold through each changed net at both grades, beside the base's slack at the same
       endpoints

A re-driven net keeps its name, loads and wires. Its base driver moves to a new net that the spare
gate reads, or, where the net runs on to other logic, only the pins that the change concerns move to
the spare's output. The route fails on a router marker, and ``flow/metal_eco.py check`` fails the route
and final steps unless every cell keeps its master, place and orientation, fill included, every net
has the base's pins with the edit list applied, every net that the edit leaves alone has the base's
wiring exactly, no wire or via is added or removed on M6 and above or on V5 and above, no wire of a
changed net on those layers is left without a pin, no new shape lies within the clock rule's spacing of
a clock shape on any layer (read from the DEF's non-default rule), and every clock net keeps its wires.
The router treats a net's layer range as a preference and reroutes a net with upper wire from scratch
when given one, hence the blockages. Held nets are special wiring, which the router spaces only by
the layer's rule, hence the guard strips, which reach the wire ends and M2. Every session of the stage
runs on ``ECO_THREADS`` threads (8), and its DEF, netlist and SPEF repeat byte for byte.

At ``ccff45f``, ``signoff/cal_tracker_1ghz.toml`` and ``signoff/cal_tracker.toml`` sign off the
stage's layout (``build/metal_eco/final/``) with the edited base synthesis as ``files.synth``, so
that ``equiv`` compares like operators, and the RTL of the checkout as the design. Their
``[frozen]`` table starts from the base's final DEF and keeps ports, pins, pin order, outline,
placement, base layers, clock tree and the layers V5 to V9 with M6 to M9. The spare cells used are
base cells in their places, so the table lists no exception.

Sign-off
--------

``make signoff`` builds every stage that is out of date, the routing ECO included, and runs the
sign-off command on the configuration of each grade, ``signoff/cal_tracker_1ghz.toml`` and
``signoff/cal_tracker.toml``, with the same final DEF and GDS and the synthesized netlist
(``build/synth/cal_tracker.v``). It then runs on the final layout the clock check, the enable
timing of the SRAM clock gates at both grades, the hold buffer area, the SLVT share and plan, the
path classes at both grades, the scan shift simulation of the final netlist, the four-state reset
simulation, the gate shares at both grades, the floorplan check of the final DEF, the exception
reports of both grades and the views, each writing its reports where its own target does (the
layout checks in ``build/final/``). It prints one line a check, keeps each check's log in
``build/signoff/logs/``, and fails when any check fails or a configuration's verdict is not
``SIGNOFF PASS``. ``SIGNOFF_ARGS=--record`` writes the sign-off figures into
``runs/signoff.csv``. From an empty ``build/`` it took 62 minutes on eight threads in run 016 for
release 2.0, most of it in the sign-off command.
