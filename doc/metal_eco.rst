Metal-only change of release 2.1
================================

Release 2.1 is release 2.0's layout with 13 of its spare cells wired into the filter's sequencer
on M2 to M5. No cell is added, removed, moved or resized, the clock trees keep every wire, and the
masks of M6 to M9 and of the vias from V5 up are release 2.0's. This page describes that change,
whose ``make`` targets run at commit ``ccff45f``. Later releases are laid out anew from their
sources (*Physical design flow*, Metal-only ECO). The figures on this page come from
run 021, the release run of 2.1, unless they name another run.

Reason
------

With acquisition off (bit 0 of ``control`` clear) and the outlier gate on, release 2.0 leaves a
restarted chain acquired. Its next visit is judged by the check of an acquired chain, which is
built for a response that an acquisition measured and fails a chain whose ``init_phase`` lies
0.8 rad or more from its phase. The valid bit is cleared, and the chain restarts on every second
visit and is never confirmed. Release 2.1 leaves such a chain young (code 3 of the chain state),
keeps its measured visits as with the gate off, and passes it through the acquired state once a
visit lies within the prompt test (*cal_tracker specification*, filter chapter, Outlier gate).
The engine forms every value that the decision reads on every visit, so the change is decision
logic alone: no register, no operation of the microsequence and no cycle of any path changes.

Logic change
------------

The edit is made where the decision leaves the sequencer, on the base's synthesized netlist
(``flow/metal_eco_netlist.py``). Both bits of the next chain state (``write_state`` of the
chain-valid register, which feed the write of all 128 chain-state flops through their buffer
trees) are re-driven by a spare AO22 at the input of their trees, and the restart input of the
OR that forms the gate's verdict is re-driven so that a young chain is never rejected. The base
nets are named in the table by the function that the script checks before the edit.

.. list-table:: Gates of the change
   :header-rows: 1

   * - Gate
     - Cell
     - Function
     - Spare
   * - ``young``
     - NOR2
     - the chain was young at the start of the visit (``was_state`` is 3)
     - ``spare_20_nor2_1``
   * - ``restart_or_young``
     - AO22
     - restart or young, in place of restart at the verdict's OR, so a young chain passes
     - ``spare_27_ao22_1``
   * - ``measured_outside``
     - NOR2
     - no restart and the visit outside the prompt test
     - ``spare_33_nor2_2``
   * - ``low_or_outside``
     - NAND2
     - power below the floor, or the visit outside the prompt test
     - ``spare_33_nand2_2``
   * - ``measured_inside``
     - NOR2
     - no restart, power at the floor or above, the visit within the prompt test
     - ``spare_33_nor2_1``
   * - ``no_acquire``
     - NAND2
     - not a restart with acquisition off
     - ``spare_29_nand2_2``
   * - ``not_young_inside``
     - NAND2
     - not a young chain's measured visit within the prompt test
     - ``spare_20_nand2_2``
   * - ``stays_young``
     - NAND2
     - not a young chain's measured visit outside the prompt test
     - ``spare_20_nand2_1``
   * - ``to_young``
     - NAND2
     - the visit writes code 3: a restart with acquisition off, or a young chain outside the test
     - ``spare_27_nand2_1``
   * - ``not_to_young``
     - INV
     - its inverse
     - ``spare_20_inv_2``
   * - ``keep_young``
     - NOR2
     - the record is kept and the visit writes code 3
     - ``spare_20_nor2_2``
   * - ``state0``
     - AO22
     - bit 0: the base's bit 0 unless a young chain's visit within the test clears it, or code 3
       of a kept visit when neither ``rst`` nor ``abort`` clears the states
     - ``spare_20_ao22_1``
   * - ``state1``
     - AO22
     - bit 1: the base's bit 1, or code 3 of a kept visit when nothing clears the states
     - ``spare_26_ao22_1``

The late inputs (the drop of the record, the clear and the base's state bits) enter at the last
gate of each bit, and the flags of the visit, which are flop outputs, enter first. Each gate took
the free spare of its type nearest to the base cells and gates that it connects, the two state bits'
AO22 first. The equivalence checker proves the edited netlist equal to a synthesis of the RTL of
release 2.1 (``make metal_eco_equiv``), and sign-off's ``equiv`` and ``rtl`` prove the layout's
netlist equal to the edited netlist and to the RTL.

Spares, nets and masks
----------------------

The 13 gates use cells of 5 of the 47 spare groups (``spare_20``, ``spare_26``, ``spare_27``,
``spare_29`` and ``spare_33``), which lie between the sequencer's decision logic and the issue
stage's flags. 457 spare cells stay free (*Spare cells*).

.. list-table:: Changed nets
   :header-rows: 1

   * - Nets
     - Count
     - Wires
   * - new nets of the gates, and of the two state bits' base drivers
     - 13
     - routed on M2 to M5
   * - state bits (``_18862_``, ``_18863_``): driver moved to the spare AO22
     - 2
     - base wire kept but for the branch to the old driver, M6 and M7 trunk of ``_18862_`` kept
   * - restart (``_04636_``): one pin moved, five spare inputs gained
     - 1
     - base wire kept but for the branch to the moved pin, M6 and M7 kept
   * - flags and decision nets that gain spare inputs
     - 7
     - base wire kept, branches added
   * - tie nets of the five spare groups
     - 5
     - base wire kept but for the branches to the freed pins

The frozen check of sign-off counts 28 nets rerouted and no cell added, removed, resized or
moved, and finds the ports, pins, pin order, outline, placement, base layers, clock tree and the
layers V5 to V9 and M6 to M9 unchanged. The shapes that the change adds and removes lie on V1 to
V4 and M2 to M5:

.. list-table:: Shapes added and removed, by layer
   :header-rows: 1

   * - Layer
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
   * - added
     - 48
     - 61
     - 53
     - 61
     - 53
     - 60
     - 51
     - 27
   * - removed
     - 35
     - 38
     - 13
     - 16
     - 6
     - 9
     - 5
     - 4

So the change needs new masks for V1 to V4 and M2 to M5 and keeps every other mask of release
2.0. No new shape lies within the clock trees' rule spacing of a clock shape (nearest 0.072 um on
M5, against 0.048 um), and the 970 clock nets keep their wires.

Timing
------

``make metal_eco_paths`` times the paths through each of the 28 changed nets, the five worst
endpoints of each, with the flow's timer and the flow's extraction of the ECO's layout, at both
grades' functional constraints, setup at the slow corner and hold at the fast one. Beside each it
gives the base layout's worst slack at the same endpoint (``build/metal_eco/final/paths.txt``). The
table gives the worst of each group of endpoints, in ps: through the changed nets, and at the same
endpoints in the change and in the base.

.. list-table:: Touched paths, flow timer (run 021)
   :header-rows: 1

   * - Endpoints
     - Check
     - 1,000 MHz: through the change
     - 1,000 MHz: change, base
     - 850 MHz: through the change
     - 850 MHz: change, base
   * - chain-state flops (``valid_bits.state``)
     - setup
     - +27.5
     - +27.5, +117.0
     - +204.0
     - +204.0, +293.5
   * - issue stage (``window``, ``window_jump``)
     - setup
     - +4.7
     - +4.7, +23.3
     - +181.2
     - +181.2, +199.7
   * - chain-state flops
     - hold
     - +119.4
     - +42.1, +42.1
     - the same
     - the same
   * - valid flops (``valid_bits.valid``)
     - hold
     - +91.2
     - +57.1, +57.1
     - the same
     - the same
   * - sequencer flops and the state port's write
     - hold
     - +34.1
     - +34.1, +30.5
     - the same
     - the same
   * - issue stage, configuration words and the ring node's scan inputs
     - hold
     - +28.9
     - +28.9, +19.8
     - the same
     - the same

The chain-state flops lose 89.5 ps of setup at 1,000 MHz, because their next state now passes the
spare AO22 after the base's state logic, and keep 27.5 ps by the flow's timer. The issue stage's
window flops lose 18.6 ps, because a flag net that feeds them gained a spare input and its wire,
and keep 4.7 ps. Hold through the change is 28.9 ps or more. At every endpoint of a changed path
the change's worst hold is the base's or more: the added loads slow the paths that pass them, and
the chain-state and valid flops' worst hold lies on paths that the change does not touch. No repair
was needed, and none was made.

The flow's extraction gives the nets 5 to 10% more capacitance than sign-off's (*Physical design
flow*), so sign-off reads the same paths with more slack. Sign-off's worst slacks of the whole
layout, beside release 2.0's:

.. list-table:: Sign-off's worst slacks of the layout
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 019), 1,000 MHz
     - Release 2.1, 1,000 MHz
     - Release 2.0 (run 019), 850 MHz
     - Release 2.1, 850 MHz
   * - setup, both modes, slow corner
     - +24.6 ps
     - +24.6 ps
     - +201.1 ps
     - +201.1 ps
   * - hold, both modes, fast corner
     - +9.69 ps
     - +9.63 ps
     - +9.69 ps
     - +9.63 ps

Both worst paths are the base's and the change does not touch them: setup in the correlator's
interpolator, hold from ``rst_core_n`` into the core's reset synchronizer in shift mode. The
hold path lost 0.06 ps, and the flow's clock check finds scheduled offsets moved by up to 0.1 ps
against the rebuilt base, with the same insertion and skew, which fits new wires coupling to kept
clock wires; that was not traced further.

Before routing, ``make metal_eco_timing`` timed the edit on run 020's build, with every wire
estimated from the placement: worst setup +50.6 ps at 1,000 MHz through the change, at the
chain-state flops, and worst hold +76.4 ps.
