Physical design flow
====================

``cal_tracker`` is laid out flat in ASAP7, with its ten SRAMs placed by script and every
standard cell placed by the tools. You run the flow with ``make`` from the project's root. Each
stage reads the database of the stage before it and saves its own under ``build/``, as a database
and as a DEF. A stage is redone only when the content of one of its inputs or settings changes,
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
no pin is reached there. Rows are cut 1 um around every macro, which keeps cells off the macro
edges and leaves the M4 pins room for their wires. The global placer's target density of 0.55
keeps every logic region below the 60% limit. The band between the capture rows holds the input
registers and the capture control, and the correlator fills the middle of the die.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``cap_*``
     - west
     - between the two capture rows
   * - ``corr_*``
     - east
     - north half, above the state macros
   * - ``ring_*``
     - north
     - within 12 um of the west edge of ``u_macro0``, the boundary of correlator and filter
   * - ``clk_*``
     - south
     - within 3 um of the middle
   * - ``rst_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - between the capture macros and the middle

Horizontal pins are on M4 and vertical pins on M5.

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
   * - M8
     - horizontal mesh, 1.6 um apart
     - 1.6
     - 21.6
   * - M9
     - vertical mesh and block supply pins, 1.6 um apart
     - 1.6
     - 21.6

The M5 straps cross the macros, whose supply pins are horizontal M4 bars, and are joined to them
by V4. M8 runs parallel to M6, so the grid drops from M9 straight to M6 through stacked vias.
These vias, and those between M8 and M9, are spaced at a cut pitch of 0.114 um, because the
default via arrays break the deck's spacing on V6 and V8. M7 carries no supply, and signals and
clocks use M1 to M7. M8 and M9 are given resistances of 8.4 and 8.9 mohm/um in the flow, since
the platform leaves them out.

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
and no chain ends on a first stage. ``build/place/scan_chains.txt`` lists the chains. The
placement is then redone for timing with the chains in place, and repair buffers ``scan_en`` to a
fanout of 24.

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
   * - logic density
     - no 10 um window outside the macros is over 60% full
   * - routing layers
     - signal and clock layers end at M7, the supply mesh is on M8 and M9, and nothing else is there
   * - scan chains
     - eight chains run from ``scan_in`` to ``scan_out``, each in one domain, together holding
       every scan flop, and none ends on a synchronizer's first stage
