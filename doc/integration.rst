Integration notes
=================

``cal_tracker`` is a flat hard block of 231.876 x 118.26 um in ASAP7, with 69,881 standard cells
(run 011) and ten SRAMs, three asynchronous clocks and eight scan chains. This page is for you if
you place the block in the radio's chip. The ports, registers and ring commands are in *cal_tracker
interface*, and the behaviour behind them is in *cal_tracker specification*.

The figures on this page come from run 011, the release run of 1.2, whose layout is the
functional ECO of the outlier gate on release 1.1's layout, or from ``make views`` on the final
database of run 011, marked "run 011 views". Figures marked run 009 are release 1.1's and were
not measured again on the ECO's layout: the port budget slacks, the supply straps (which the ECO
leaves as they are), the power parts and wire by layer, the fast-corner clock arrivals and the
reset synchronizers' clock arrivals. The power and drop of run 011 are given where they differ. Figures that rest on the
kit's SRAM models are marked as estimates, for the reasons given under Estimates.

Instantiation
-------------

You instantiate the module ``cal_tracker`` from the views listed under Hand-off views. The block
is built with ``FMA_COUNT`` set to 1, and the views hold that build. The ports are listed in
*cal_tracker interface*, Ports, and their places in *Pin order*. The west pins (``cap_*``) and the
east pins (``corr_*``) lie on M4, and the north pins (``ring_*``) and the south pins (clocks,
resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) lie on M5.

Hold ``scan_en`` and ``test_mode`` low in functional operation. Only the scan chains drive
``scan_out``, so you can leave it open in a chip without scan.

Front end
---------

The reference tap must be taken after the front end's correction bank. The block then measures
the response of the uncorrected chain, and every correction word it sends is absolute, so load
it in place of the chain's entry. The word is sent at most 1,024 core cycles after the last sample
of its visit, and its ``corr_time`` is the visit time plus the configured ``apply_offset``. Choose
``apply_offset`` so that the apply time lies after the word arrives.

Visits may be offered back to back at the dwell rate of one per 1.25 us. A visit strobe that finds
both capture slots full is dropped and counted in the ``dropped`` register.

From release 1.2 the filter has an outlier gate (*cal_tracker specification*, Filter, Outlier
gate). A visit whose measurement disagrees with the chain's record is rejected. A rejected visit
sends no correction word, so ``corr_valid`` does not pulse for it and the correction bank keeps
the chain's previous word, which is the right word to keep. The ``visits`` register counts only
the words sent, and ``rejected`` (register 0x1B) counts the rejected visits. After two
rejections in a row, or a rejected first visit after an acquisition, the chain's valid bit is
cleared and its next visit acquires it again, so a genuine change of the chain (a new gain or
phase) costs two visits without a word and is followed from the third.
Bit 1 of ``control`` turns the gate off, and the block then answers exactly as release 1.1.
It resets to 0, so software that writes 1 to ``control`` to keep acquisition on keeps the gate
on too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Mean register arrival, slow / fast (ps, run 009)
   * - ``clk_core``
     - 850 MHz
     - chip PLL
     - 308 / 176
   * - ``clk_sample``
     - 491.52 MHz
     - front end, and the clock of the west and east ports
     - 263 / 152
   * - ``clk_ring``
     - 100 MHz
     - configuration ring, and the clock of the north ports
     - 226 / 129

The ECO of release 1.2 moved the slow-corner means to 313, 264 and 229 ps (clock check of run
011), because new wires add coupling to the filter's clock trunks. The fast-corner means above
are run 009's and were not measured again.

The three clocks are asynchronous to each other, and every crossing is synchronized inside the
block. Each clock has a separate tree inside the block, from its pin on the south edge, with at
most 350 ps of insertion delay. The timing model gives the spread of each tree as clock tree paths
at its clock pin, so a chip tree balanced on the model allows for it.

The ten SRAMs are clocked early, on branches of their own that leave each clock pin ahead of the
register tree (*Skew schedule*). Since release 1.1 the last cell of each branch is a clock gate
that lets an edge through only when its macro is accessed, and in scan shift whenever
``scan_en`` is high. The gates change no cycle at the ports. They do change the current that the
block draws from cycle to cycle, which the power figures below average over the workload run.

Resets
------

Each clock domain has a separate reset port, active low. The block synchronizes the assertion and
the release of each reset to the clock of its domain, so you can drive the ports asynchronously.
At power-up, assert all three resets together while every clock runs, each for at least the
minimum time below. After that you can assert any reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Sample domain
     - Core domain
     - Ring domain
   * - ``rst_sample_n``
     - 4 ``clk_sample`` cycles (8.14 ns)
     - control registers cleared, sample counter and dropped count set to zero
     - visits in flight dropped and chain-valid bits cleared, configuration kept
     - none
   * - ``rst_core_n``
     - 6 ``clk_core`` cycles (7.06 ns)
     - visits in flight dropped, sample counter and dropped count kept
     - control registers and chain-valid bits cleared, configuration copy at its reset values
       until the ring node sends it again within 24 ring cycles
     - ring passes through, and status reads and readbacks are answered with status 0x84 until
       the core is ready again
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - none
     - no abort, configuration copy back to its reset values
     - ring pass-through stopped while asserted, configuration registers back to their reset
       values

A shorter low pulse may be seen or missed, and a pulse that is seen has the full effect. A reset
of the sample or the core domain brings both of them through the crossing handshake. After the
last of the two resets rises, the west port accepts visits again within 16 sample cycles once the
filter is idle. ``corr_valid`` stays low until both domains run again, and the first correction
after a reset comes from a visit that opened after it. A ring reset stops nothing in the capture
path. The SRAMs are never cleared. *cal_tracker specification*, Resets, gives the handshake and
each cycle count.

In test mode (``test_mode`` high) the port resets bypass the synchronizers and reach the reset
trees directly, so that the tester resets the scan flops from the ports.

Port budgets
------------

The port delays count from the mean clock arrival at the block's registers, not from the clock
pin. The constraints drive the inputs with a ``BUFx2_ASAP7_75t_R`` and load the outputs with
4 fF. Setup uncertainty is 35 ps on ``clk_core``, 60 ps on ``clk_sample`` and 300 ps on
``clk_ring``, and hold uncertainty is 10 ps. The derate is 0.95 early and 1.05 late, and 0.90 and
1.10 on the SRAMs. The slack columns give the worst path of each group with the written
constraints, the netlist and the SPEF (run 009 views).

Functional mode (``constraints/func.sdc``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max (ns)
     - Output delay, min / max (ns)
     - Setup slack, slow (ps)
     - Hold slack, fast (ps)
   * - ``cap_*``
     - ``clk_sample``
     - 0.10 / 0.90
     -
     - 850.7
     - 80.4
   * - ``corr_*``
     - ``clk_sample``
     -
     - 0.05 / 1.10
     - 616.3
     - 89.0
   * - ``ring_in_*``
     - ``clk_ring``
     - 0 / 4.0
     -
     - 5,466.9
     - 20.5
   * - ``ring_out_*``
     - ``clk_ring``
     -
     - 0 / 4.0
     - 5,489.4
     - 30.2
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 0 / 0.2
     - 0 / 0.2
     - 673.4 in, 588.8 out, all scan ports
     - 19.5 in, 66.3 out, all scan ports
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_sample``
     - 0 / 0.4
     - 0 / 0.4
     -
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 0 / 2.0
     - 0 / 2.0
     -
     -
   * - ``rst_*``
     - clock of its domain
     - 0, and at most 1.176 from the port with the clock latency ignored
     -
     - 1,000.9
     - not checked

A reset port reaches only the first stage of its synchronizer, so it has no hold check in this
mode. Paths between ``clk_core`` and each other clock are bounded to 1.176 ns with the clock
latency ignored and have no hold check, because they pass synchronizers or are read behind
synchronized Gray pointers and toggles. No path runs between ``clk_sample`` and ``clk_ring``.

Scan shift mode (``constraints/shift.sdc``), with all clocks at 10 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max (ns)
     - Output delay, min / max (ns)
     - Setup slack, slow (ps)
     - Hold slack, fast (ps)
   * - ``scan_in``
     - clock of its chain
     - 0 / 2.0
     -
     - 7,486.5
     - 19.5
   * - ``scan_out``
     - clock of its chain
     -
     - 0 / 2.0
     - 7,457.7
     - 66.3
   * - ``rst_*``
     - clock of its domain
     - 0 / 2.0
     -
     - 6,969.1
     - 10.2
   * - ``cap_*``, ``corr_*``, ``ring_*``
     - as in functional mode
     - as in functional mode
     - as in functional mode
     - 5,466.9 or more
     - 20.5 or more

In shift mode the resets keep their hold check, because they reach the reset trees directly. The
bound between the clocks is 10 ns.

Power
-----

The block has one supply net of each kind, ``VDD`` and ``VSS``. Its grid ends in a mesh on M8 and
M9 that carries power alone, and the LEF gives the straps of that mesh as pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each net (run 009)
     - Width (um)
     - Pitch (um)
     - Centres of the first straps (um)
   * - M9, vertical
     - 21, from y = 2.151 to the top of the core
     - 1.6
     - 10.8
     - ``VSS`` at x = 4.16, ``VDD`` at x = 7.36
   * - M8, horizontal
     - 11, across the core
     - 1.6
     - 10.8
     - ``VSS`` at y = 4.16, ``VDD`` at y = 7.36

Connect the chip's grid to each M9 strap of both nets, either with chip M9 straps on the same
tracks, which overlap the block's, or with vias from the layer above. The block's M8 straps are
already joined to its M9 straps. Chip signals that cross the block on M8 or M9 must keep clear of
the straps.

The power of the block is 37.1 mW at the typical corner and 0.7 V (run 011, estimate), or about
53 mA on each rail, against 36.7 mW in release 1.1 and 68.0 mW in release 1.0. The SRAMs take
27.5 mW of it, their Liberty power (3.5 mW, since their clocks are gated) plus the
specification's 2 mW for each capture macro and 4 mW for each state macro, and the standard cells
take 9.6 mW.
The activity comes from the testbench run ``workload`` on the final netlist, which offers two
sweeps of 64 chains at the dwell rate (128 visits in 163 us) with the clocks at their functional
periods.

At that power the static drop inside the block is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (run 011, estimate)
     - Worst place
   * - ``VDD``
     - 0.57% (3.98 mV)
     - SRAM clock buffer ``sram_cluster_buffer_clk_core_0`` at (42.82, 114.21) um
   * - ``VSS``
     - 0.32% (2.27 mV)
     - SRAM clock buffer ``sram_cluster_buffer_clk_core_0`` at (42.82, 114.48) um

These figures assume each M9 strap held at the supply along its length. The specification
allows 2% on each rail in all, so with the drops of run 011 the chip's grid may drop at most 1.43%
(10.0 mV) on ``VDD`` and 1.68% (11.7 mV) on ``VSS`` up to the block's M9 straps. If the chip feeds
the straps at a few points only, the drop along the straps counts in the chip's share.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
     - Wire, run 009 (mm)
     - Left to the chip
   * - M1
     - cell pins, supply rails
     - 0
     - nothing
   * - M2, M3
     - signals, supply rails on M2
     - 80.5, 142.2
     - nothing
   * - M4, M5
     - signals, clocks, pins, supply straps on M5
     - 118.7, 87.6
     - nothing but the pins
   * - M6, M7
     - signals, clocks, supply straps
     - 74.6, 32.6
     - nothing
   * - M8, M9
     - supply mesh alone
     - 0
     - the space between the straps

The LEF blocks M1 to M7 over the whole block but a spacing of 0.024 um round each signal pin, so
that a chip wire can land on the pin from outside the edge.

Test
----

The eight scan chains were stitched in the layout by location. Each runs from one bit of
``scan_in`` to the same bit of ``scan_out`` and stays in one clock domain. The scan flops give
only an inverted output, so a chain with an odd number of flops inverts the data.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Clock
     - Flops (run 011)
     - Data at ``scan_out``
   * - 0
     - ``clk_core``
     - 1,227
     - inverted
   * - 1
     - ``clk_core``
     - 1,217
     - inverted
   * - 2
     - ``clk_core``
     - 1,367
     - inverted
   * - 3
     - ``clk_core``
     - 1,229
     - inverted
   * - 4
     - ``clk_core``
     - 1,217
     - inverted
   * - 5
     - ``clk_core``
     - 1,211
     - inverted
   * - 6
     - ``clk_sample``
     - 677
     - inverted
   * - 7
     - ``clk_ring``
     - 1,333
     - inverted

To shift, hold ``test_mode`` and ``scan_en`` high and run all three clocks at 100 MHz. The scan
shift simulation of run 011 passed on all eight chains of the routed netlist.

The ECO of release 1.2 stitched each of its new registers into its domain's chain behind the
nearest flop of that domain, so the chains are longer than in release 1.1, as the table gives. It
also placed spare groups for a later metal-only change, listed in *Spare cells*. Their flops,
named ``spare_*``, are on no chain and no clock tree, and their inputs and clocks are tied low.

Hand-off views
--------------

``make views`` builds the views from the final layout in ``build/final`` into ``build/views``,
reads each one back and writes the comparison into ``build/views/readback.txt``. It takes the
final layout as it stands and does not rebuild it, so run ``make final`` first. It takes about a
minute, and it fails on any mismatch and on any check that cannot run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Read back against
     - Result (run 011 views)
   * - GDS
     - ``cal_tracker.gds``
     - the GDS that sign-off checks
     - equal
   * - LEF abstract
     - ``cal_tracker.lef``
     - the final DEF: die size, pin names, layer and place of each signal pin, and the M8 and M9
       straps of ``VDD`` and ``VSS``
     - equal, 236 pins
   * - timing model, functional mode
     - ``cal_tracker_slow.lib``, ``cal_tracker_fast.lib``
     - flat timing of the final layout with the same constraints, as required times at 122
       inputs and arrival times at 104 outputs, rise and fall, early and late, and the setup arcs
       of the three reset ports against flat timing without their bound
     - within 0.73 ps slow and 0.40 ps fast, resets within 0.005 ps
   * - netlist
     - ``cal_tracker.v`` without fill and taps, ``cal_tracker_physical.v`` with them
     - the instances of the final database, and the final netlist
     - 69,891 instances with the SRAMs, 317,012 fill and tap cells, equal
   * - SPEF
     - ``cal_tracker_slow.spef``, ``cal_tracker_fast.spef``
     - the final extraction, and its annotation of the netlist
     - equal, 464 drivers without parasitics, none of which drives a load (most of them
       spare cells' open outputs)
   * - SDC
     - ``cal_tracker_func_slow.sdc``, ``_func_fast``, ``_shift_slow``, ``_shift_fast``
     - timing with the netlist and SPEF, against the project's constraints on the final database,
       as worst setup and hold slack of the design, of each port group and of each pair of clocks
     - equal in all 17 groups

The extraction rules hold one model, so both SPEF files hold the same extraction. The written
constraints are numeric and source no script. Each port budget is written as a delay from the
clock pin of the register that lies nearest the mean clock arrival at that corner
(``-reference_pin``), so there is one file for each mode and corner, and these files serve only
with the netlist.

Use the timing model with propagated clocks, because with ideal clocks the timer takes the
block's insertion delay off again. Apply the block's derate of 0.95 early and 1.05 late to the
model. Its clock-to-output arcs leave the derate to you, and its setup and hold arcs hold it
already. The model was written without drivers at the ports, so the driver that the chip puts at
each input counts once. Time the scan shift mode with the netlist, the SPEF and the shift
constraints, because the model is of the functional mode alone.

Each reset port has a setup arc to the clock of its domain, which ends at the first flop of its
reset synchronizer, and no hold arc. The functional constraints drop hold at the reset ports,
because a reset is asynchronous and reaches only that flop, so flat timing has no hold check there
either, and the readback names the missing hold arc of each port. Like every setup arc of the
model, a reset arc counts from the block's clock pin and holds the clock arrival at the flop. The
block's own bound of 1.176 ns from the port, with the clock latency ignored, cannot be written as
an arc, so the readback compares the reset arcs with flat timing without that bound. If you bound
the resets at the chip with ``set_max_delay -ignore_clock_latency``, take the flop's clock arrival
off your bound, because the model otherwise reads the block's part of the path shorter by that
arrival.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Early clock arrival at the first synchronizer flop, slow / fast (ps, run 009, final SPEF)
   * - ``rst_core_n``
     - ``clk_core``
     - 279.1 / 162.5
   * - ``rst_sample_n``
     - ``clk_sample``
     - 244.4 / 141.6
   * - ``rst_ring_n``
     - ``clk_ring``
     - 208.6 / 119.1

The readback leaves out:

- the contents of the GDS beyond the copy, which were not compared with the LEF
- the model's tables away from the point of the constraints (no driver, 4 fF), its clock pins
  and its pin capacitances
- the single endpoints of the written constraints, beyond the worst slack of each group

The SPEF is the flow's extraction. Sign-off extracts the layout again with an engine of its own,
which gives the nets 5 to 10% less capacitance. In run 009 it read 51.6 ps of setup slack at the
slow corner, where the views give 38.2 ps, and 16.2 ps of hold slack at the fast corner in
functional mode and 9.9 ps in shift mode, where the views give 17.1 ps and 10.2 ps.

Estimates
---------

The kit's SRAMs are placeholders. Their Liberty is typical only and serves both corners, with the
derate of 0.90 and 1.10, and they have no layout, so their cells are empty in the GDS. The power,
the static drop and the timing of paths into and out of the SRAMs are therefore estimates, and
the chip's DRC and LVS see the SRAMs as empty cells. The port arcs of the timing model start and
end at registers, so they do not rest on the SRAM models.
