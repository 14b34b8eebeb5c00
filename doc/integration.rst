Integration notes
=================

``cal_tracker`` is a flat hard block of 231.876 x 118.26 um in ASAP7, with 69,254 standard cells in release 2.0 (68,806 in release 2.4)
and ten SRAMs, three asynchronous clocks and eight scan chains. Release 2.0 is one layout for two
speed grades of the core clock, 850 MHz and 1,000 MHz, so a part of either grade holds the same
GDS. This page is for you if you place the block in the radio's chip. The ports,
registers and ring commands are in *cal_tracker interface*, and the behaviour behind them is in
*cal_tracker specification*.

Releases 2.2, 2.3 and 2.4 are new layouts of changed RTL on the same outline, pins and supply
straps (Release 2.4, Release 2.3 and Release 2.2, below), and release 2.1 was release 2.0's layout
with a change in the metal layers M2 to M5 alone (Release 2.1, below). Unless a figure names run
027, the release run of 2.4, run 026, run 024 or run 021, the figures on this page come from the
release runs of 2.0, or from ``make
views`` on their final database, marked "views": they describe release 2.0's layout and were not
measured again on the later layouts, apart from the ports, pins, outline, supply straps and
constraints, which are the same. Run 019, at commit ``9b8b85d``, signed both grades off. Like run
018 before it, it built a final DEF, SPEF, netlist and set of views equal byte for byte to those of
run 016, the first release run, and a GDS that differs only in its write dates, so a figure marked
run 016 or 018 holds for run 019 unchanged. The outline, the pin order and the supply straps are fixed
by the floorplan and are the same in every release. Where a figure depends on the core clock it is
given at both grades. Figures that rest on the kit's SRAM models are marked as estimates, for the
reasons given under Estimates.

Release 2.4
-----------

Release 2.4 mends the outlier gate's visit after a passed check and is laid out anew on the same
outline, macro placement, pin order and supply straps. A chain whose visit after its acquisition
agrees closely with the acquired response (check value under 1/32 of its limit) and whose delay
innovation lies within three standard deviations of the delay noise is confirmed by that visit,
so a glitch or a gain step on its next visit is judged as on any confirmed chain; other chains stay
checked as in release 2.3 (Front end, below, and *cal_tracker specification*, filter chapter,
Outlier gate). The two tests are second flags of compares that the filter already makes, so the
cycle counts do not change.

For integration the ports, registers, ring commands, cycle counts, pins, outline and macro
placement are release 2.2's. The masks are new. The figures of the table come from run 027, the
release run of 2.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1,000 MHz
   * - verdict (run 027)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - setup, hold, worst of both modes
     - +193.8 ps, +13.8 ps
     - +17.4 ps, +13.8 ps
   * - power, workload run
     - 37.19 mW
     - 37.63 mW
   * - latency and visit (core cycles)
     - 828, 887
     - 831, 1,043
   * - standard cells, routed (fill and taps left out)
     - 68,806
     - the same layout

Release 2.3
-----------

Release 2.3 (run 026) mended the outlier gate again and was laid out anew on the same outline,
macro placement, pin order and supply straps: a young chain is confirmed by two settled visits in
a row, a visit on which the delay step test raised p22 is judged by the check alone, and the chain
state is a 3-bit code a chain, which holds the valid bit.

Its ports, registers, ring commands, cycle counts, pins, outline and macro placement were release
2.2's. Its netlist was synthesized at high effort and had fewer cells. The figures of the table
come from run 026, the release run of 2.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1,000 MHz
   * - verdict (run 026)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - setup, hold, worst of both modes
     - +201.5 ps, +14.1 ps
     - +25.1 ps, +14.1 ps
   * - power, workload run
     - 37.27 mW
     - 37.71 mW
   * - latency and visit (core cycles)
     - 828, 887
     - 831, 1,043
   * - standard cells, routed (fill and taps left out)
     - 69,679
     - the same layout

Release 2.2
-----------

Release 2.2 (run 024) mended the outlier gate and the readback, and was laid out anew on the same
outline, macro placement, pin order and supply straps. ``rb_valid`` and bit 1 of register 0x19
take the chain's valid bit in the cycle in which the record is read, and every output port is
driven by a buffer at its pin, as every input was already.

Release 2.1
-----------

Release 2.1 corrects the filter's handling of a chain that restarts with acquisition off (bit 0
of ``control`` clear) while the outlier gate is on. Release 2.0 judged the next visit of such a
chain by the check of an acquired chain and, when ``init_phase`` lay 0.8 rad or more from the
chain's phase, cleared its valid bit, so the chain restarted on every second visit and was never
tracked. Release 2.1 leaves it young: its visits are kept as with the gate off until one lies
within the prompt test (*cal_tracker specification*, filter chapter, Outlier gate). Release 2.3
confirms it by two settled visits in a row instead. Chains are tracked in this mode up to 1.40 rad from
``init_phase`` on a reference centred in the band, the bound of the filter with the gate off; on
a carrier away from the band centre the bound is smaller (the filter with the gate off lost 2 of
10 model chains at 0.5 rad on a carrier 60 MHz off centre), so keep acquisition on there. A chain that restarts with acquisition on is handled as in release 2.0.

For integration nothing else changes. The ports, registers, ring commands, cycle counts, pins,
outline, placement, clock trees, supply straps and the masks of M6 to M9 and the vias from V5 up
are release 2.0's; the masks of V1 to V4 and M2 to M5 are new. The change wires 13 spare cells
in place (*Metal-only change of release 2.1*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1,000 MHz
   * - verdict (run 021)
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks
   * - setup, hold, worst of both modes
     - +201.1 ps, +9.6 ps
     - +24.6 ps, +9.6 ps
   * - power, workload run
     - 37.10 mW
     - 37.54 mW
   * - latency and visit (core cycles)
     - 828, 887
     - 831, 1,043

Instantiation
-------------

You instantiate the module ``cal_tracker`` from the views listed under Hand-off views. The block
is built with ``FMA_COUNT`` set to 1, and the views hold that build. The ports are listed in
*cal_tracker interface*, Ports, and their places in *Pin order*. The west pins (``cap_*``) and the
east pins (``corr_*``) lie on M4, and the north pins (``ring_*``) and the south pins (clocks,
resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) lie on M5.

Hold ``scan_en`` and ``test_mode`` low in functional operation. Only the scan chains drive
``scan_out``, so you can leave it open in a chip without scan.

Speed grades
------------

The grade is the frequency that the chip's PLL gives ``clk_core``. The sample and ring clocks,
the port delays, the modes, the outline and the pin order are the same at both grades. Time the
block with the constraints of the grade that it runs at, and take the figures of that grade's
column. Every cycle bound of the specification holds at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1,000 MHz
   * - ``clk_core`` period
     - 1.17647 ns
     - 1.000 ns
   * - constraints, functional and scan shift mode
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/func_1ghz.sdc``, ``shift_1ghz.sdc``
   * - design file and sign-off configuration
     - ``design.json``, ``signoff/cal_tracker.toml``
     - ``design_1ghz.json``, ``signoff/cal_tracker_1ghz.toml``
   * - sign-off verdict, release 2.0 (run 019)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - sign-off verdict, release 2.1 (run 021)
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks
   * - latency, last capture sample to ``corr_valid``, largest of the testbench runs (bound 1,024
       cycles)
     - 828 cycles (974 ns)
     - 831 cycles (831 ns)
   * - visit, back-to-back offer (bound: the 1.25 us dwell, 1,062 or 1,250 cycles)
     - 887 cycles (1,044 ns)
     - 1,043 cycles (1,043 ns)
   * - bound on the reset ports and on the paths between ``clk_core`` and the other clocks
     - 1.176 ns
     - 1.000 ns
   * - minimum low time of ``rst_core_n``, ``rst_sample_n``, ``rst_ring_n``
     - 7.06, 8.14, 40 ns
     - 6.00, 8.14, 40 ns
   * - port delays and budgets
     - as under Port budgets
     - the same, and the setup slack of the scan ports on ``clk_core`` and of the resets is
       176.5 ps less
   * - share of clock edges through the SRAM clock gates, capture write, capture read, state
     - 10.22%, 5.91%, 0.18%
     - 10.23%, 5.03%, 0.16%
   * - power, workload run, typical corner (mW, estimate)
     - 37.10
     - 37.54
   * - clock network, registers, logic, SRAMs (mW, parts of the power)
     - 1.81, 3.46, 4.33, 27.50
     - 2.00, 3.71, 4.33, 27.50
   * - leakage (mW, included in the parts)
     - 1.33
     - 1.33
   * - setup slack at sign-off, slow corner, functional and scan shift mode
     - +201.1 ps, +5,446.4 ps
     - +24.6 ps, +5,446.4 ps
   * - hold slack at sign-off, fast corner, functional and scan shift mode
     - +15.8 ps, +9.7 ps
     - +15.8 ps, +9.7 ps
   * - layout, GDS, LEF abstract, netlists and SPEF
     - one set, from the final database of run 018 (equal to run 016's)
     - the same files
   * - timing model, slow and fast corner
     - ``cal_tracker_slow.lib``, ``cal_tracker_fast.lib``
     - the same files, because the model's arcs do not depend on the period
   * - written constraints, ``cal_tracker_NAME.sdc``
     - NAME ``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``
     - NAME ``func_1ghz_slow``, ``func_1ghz_fast``, ``shift_1ghz_slow``, ``shift_1ghz_fast``

Sign-off passes at both grades (run 019). Each grade runs the testbench's ``full`` case made for
its own core period, since the case's bounds on the dropped-visit count (register 0x14) follow the
core clock (DS-6 in *Design review*). Each configuration also runs three directed cases in an
extra bench, which the sign-off command counts for coverage and mutants but not in a release run
(``--release``). With them the mutant check catches 28 of 30 mutants at each grade. By the locked
testbench alone it catches 25 of 30 at 1,000 MHz, under the bar of 85%, because one mutant of the
capture descriptor's dropped count shows in the full run at 850 MHz only. The function of the
design is the same at both grades.

The latency takes three more core cycles at 1,000 MHz, because the crossings between
``clk_sample`` and ``clk_core`` take the same number of sample cycles at both grades. A
back-to-back visit takes about 1,043 ns at both grades, because the sample clock paces the
capture. The capture read and state gates pass the same edges at both grades, out of more core
clock edges at 1,000 MHz, so their shares fall.

Front end
---------

The reference tap must be taken after the front end's correction bank. The block then measures
the response of the uncorrected chain, and every correction word it sends is absolute, so load
it in place of the chain's entry. The word is sent at most 1,024 core cycles after the last sample
of its visit, which is 1,205 ns at 850 MHz and 1,024 ns at 1,000 MHz, and its ``corr_time`` is the
visit time plus the configured ``apply_offset``. Choose ``apply_offset`` so that the apply time
lies after the word arrives. If the chip may run the block at either grade, choose it for 850 MHz,
where the bound is longer in time.

Visits may be offered back to back at the dwell rate of one per 1.25 us at both grades. A visit
strobe that finds both capture slots full is dropped and counted in the ``dropped`` register.

The filter has an outlier gate (*cal_tracker specification*, Filter, Outlier gate). A visit
whose measurement disagrees with the chain's record is rejected. A rejected visit sends no
correction word, so ``corr_valid`` does not pulse for it and the correction bank keeps the
chain's previous word, which is the right word to keep. The ``visits`` register counts only the
words sent, and ``rejected`` (register 0x1B) counts the rejected visits. After two rejections in
a row, or a rejected first visit after an acquisition, the chain's valid bit is cleared and its
next visit acquires it again, so a genuine change of the chain (a new gain or phase) costs two
visits without a word and is followed from the third. A chain whose first visit lies a sample or
more from ``init_delay`` can fail the check after its acquisition, which costs one visit
without a word. From the next acquisition it is followed without another rejection, with the
words that the block with the gate off sends when it restarts at that acquisition. A chain near
``init_delay`` whose visit after its acquisition agrees closely with the acquired response, in
gain, phase and delay, is confirmed by that visit, so a glitch or a genuine change on the next
visit is treated as on any confirmed chain. After an acquisition that passes its check otherwise,
each visit is compared with the chain's predicted response until the chain settles, which admits
a change of the response smaller than the check's limit. A chain that restarts with acquisition
off, or that failed the check, is kept as with the gate off until two settled visits in a row
confirm it, so a bad visit in that time is kept. Bit 1 of ``control`` turns the gate off,
and the block then answers exactly as release 1.1. It resets to 0, so software that writes 1 to
``control`` to keep acquisition on keeps the gate on too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Mean register arrival, slow / fast (ps, run 016)
   * - ``clk_core``
     - 850 or 1,000 MHz
     - chip PLL
     - 295.1 / 172.5
   * - ``clk_sample``
     - 491.52 MHz
     - front end, and the clock of the west and east ports
     - 260.2 / 149.5
   * - ``clk_ring``
     - 100 MHz
     - configuration ring, and the clock of the north ports
     - 235.0 / 133.9

The arrivals are those of sign-off at each corner, and they are the same at both grades because
the trees do not depend on the period. The three clocks are asynchronous to each other, and every
crossing is synchronized inside the block. Each clock has a separate tree inside the block, from
its pin on the south edge, with at most 350 ps of insertion delay. At the latest sink the trees
of ``clk_core``, ``clk_sample`` and ``clk_ring`` reach 307.5, 267.9 and 241.0 ps (clock check of
run 016). The timing model gives the spread of each tree as clock tree paths at its clock pin, so
a chip tree balanced on the model allows for it.

The ten SRAMs are clocked early, on branches of their own that leave each clock pin ahead of the
register tree (*Skew schedule*). The last cell of each branch is a clock gate that lets an edge
through only when its macro is accessed, and in scan shift whenever ``scan_en`` is high. The
gates change no cycle at the ports. They do change the current that the block draws from cycle
to cycle, which the power figures below average over the workload run.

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
     - 6 ``clk_core`` cycles (7.06 ns at 850 MHz, 6.00 ns at 1,000 MHz)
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
pin. They are the same at both grades. The constraints drive the inputs with a
``BUFx2_ASAP7_75t_R`` and load the outputs with 4 fF. Setup uncertainty is 35 ps on ``clk_core``,
60 ps on ``clk_sample`` and 300 ps on ``clk_ring``, and hold uncertainty is 10 ps. The derate is
0.95 early and 1.05 late, and 0.90 and 1.10 on the SRAMs. The slack columns give the worst path of
each group with the written constraints of each grade, the netlist and the SPEF (run 016 views).
Only the paths of the scan ports on ``clk_core`` and of the resets change with the grade, and for
them the column gives 850 MHz / 1,000 MHz.

Functional mode (``constraints/func.sdc`` at 850 MHz, ``constraints/func_1ghz.sdc`` at 1,000
MHz):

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
     - 881.6
     - 76.6
   * - ``corr_*``
     - ``clk_sample``
     -
     - 0.05 / 1.10
     - 631.5
     - 82.0
   * - ``ring_in_*``
     - ``clk_ring``
     - 0 / 4.0
     -
     - 5,486.1
     - 21.1
   * - ``ring_out_*``
     - ``clk_ring``
     -
     - 0 / 4.0
     - 5,414.6
     - 74.8
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 0 / 0.2
     - 0 / 0.2
     - 693.4 / 516.9 in, 561.2 / 384.7 out, all scan ports
     - 21.2 in, 61.5 out, all scan ports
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
     - 0, and at most one core period (1.176 or 1.000) from the port with the clock latency
       ignored
     -
     - 1,018.6 / 842.2
     - not checked

A reset port reaches only the first stage of its synchronizer, so it has no hold check in this
mode. Paths between ``clk_core`` and each other clock are bounded to one core period (1.176 ns at
850 MHz, 1.000 ns at 1,000 MHz) with the clock latency ignored and have no hold check, because
they pass synchronizers or are read behind synchronized Gray pointers and toggles. No path runs
between ``clk_sample`` and ``clk_ring``.

Scan shift mode (``constraints/shift.sdc``, and ``shift_1ghz.sdc``, which differs only in its
comments), with all clocks at 10 ns. The slacks are the same at both grades:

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
     - 7,502.4
     - 21.2
   * - ``scan_out``
     - clock of its chain
     -
     - 0 / 2.0
     - 7,402.4
     - 61.5
   * - ``rst_*``
     - clock of its domain
     - 0 / 2.0
     -
     - 6,963.4
     - 11.5
   * - ``cap_*``, ``corr_*``, ``ring_*``
     - as in functional mode
     - as in functional mode
     - as in functional mode
     - 5,414.6 or more
     - 21.1 or more

In shift mode the resets keep their hold check, because they reach the reset trees directly. The
bound between the clocks is 10 ns.

Power
-----

The block has one supply net of each kind, ``VDD`` and ``VSS``. Its grid ends in a mesh on M8 and
M9 that carries power alone, and the LEF gives the straps of that mesh as pins. The straps are
fixed by the floorplan.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each net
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

The power of each grade and its parts are given under Speed grades. They are sign-off's figures
for the testbench run ``workload`` on the final netlist at the typical corner and 0.7 V, with the
core clock at the grade's period, and they are estimates, because the SRAMs' part rests on the
kit's models. The run offers two sweeps of 64 chains at the dwell rate (128 visits in 163 us).
The block draws about 53.0 mA on each rail at 850 MHz and 53.6 mA at 1,000 MHz.

The SRAMs take 27.50 mW at both grades, the specification's 24 mW (2 mW for each capture macro
and 4 mW for each state macro) and 3.50 mW of the kit's Liberty power, which is small because
their clocks are gated. The standard cells take 9.60 mW at 850 MHz and 10.05 mW at 1,000 MHz.
Only the clock and register parts grow with the core clock, because the correlator and the filter
do the same work in a visit at both grades and the gated SRAM clocks pass the same edges. Release
1.2 drew 37.07 mW at 850 MHz (run 011).

At that power the static drop inside the block is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at 850 MHz (run 016, estimate)
     - Drop at 1,000 MHz (run 016, estimate)
     - Worst place
   * - ``VDD``
     - 0.59% (4.12 mV)
     - 0.64% (4.48 mV)
     - SRAM clock buffer ``sram_cluster_buffer_clk_core_0`` at (42.82, 114.21) um
   * - ``VSS``
     - 0.34% (2.40 mV)
     - 0.39% (2.73 mV)
     - SRAM clock delay stage ``sram_delay_buffer_6`` at (42.53, 114.48) um

These figures assume each M9 strap held at the supply along its length. The specification
allows 2% on each rail in all, so with the drops of the faster grade the chip's grid may drop at
most 1.36% (9.5 mV) on ``VDD`` and 1.61% (11.3 mV) on ``VSS`` up to the block's M9 straps. If the
chip feeds the straps at a few points only, the drop along the straps counts in the chip's
share.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
     - Signal wire, run 016 (mm)
     - Left to the chip
   * - M1
     - cell pins, supply rails
     - 0
     - nothing
   * - M2, M3
     - signals, supply rails on M2
     - 80.5, 148.7
     - nothing
   * - M4, M5
     - signals, clocks, pins, supply straps on M5
     - 119.0, 97.0
     - nothing but the pins
   * - M6, M7
     - signals, clocks, supply straps
     - 81.4, 33.2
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
     - Flops (run 016)
     - Data at ``scan_out``
   * - 0
     - ``clk_core``
     - 1,245
     - inverted
   * - 1
     - ``clk_core``
     - 1,244
     - true
   * - 2
     - ``clk_core``
     - 1,245
     - inverted
   * - 3
     - ``clk_core``
     - 1,245
     - inverted
   * - 4
     - ``clk_core``
     - 1,244
     - true
   * - 5
     - ``clk_core``
     - 1,245
     - inverted
   * - 6
     - ``clk_sample``
     - 677
     - inverted
   * - 7
     - ``clk_ring``
     - 1,333
     - inverted

To shift, hold ``test_mode`` and ``scan_en`` high and run all three clocks at 100 MHz, at either
grade. The scan shift simulation of run 016 passed on all eight chains of the final netlist.

The layout also holds 47 spare groups (470 cells) for a later metal-only change, one in each
20 um tile of the logic area that had room. Each group holds two NAND2, two NOR2, two inverters,
an AO22, two scan flops and a tie-low cell. Their flops, named ``spare_*``, are on no chain and no
clock tree, and their inputs and clocks are tied low.

Hand-off views
--------------

``make views`` builds the views from the final layout in ``build/final`` into ``build/views``,
reads each one back and writes the comparison into ``build/views/readback.txt``. It takes the
final layout as it stands and does not rebuild it, so run ``make final`` first. Run 027 built
them from release 2.4's layout, and every read-back passed (65 of 65). The results
below are those of run 016's views of release 2.0. It fails on any
mismatch and on any check that cannot run. The layout views and the timing model serve both
grades, and the constraints are written for each grade.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Read back against
     - Result (run 016 views)
   * - GDS
     - ``cal_tracker.gds``
     - the GDS that sign-off checks
     - equal
   * - LEF abstract
     - ``cal_tracker.lef``
     - the final DEF: die size, pin names, layer and place of each signal pin, and the M8 and M9
       straps of ``VDD`` and ``VSS``
     - equal, 236 pins
   * - timing model, functional mode, both grades
     - ``cal_tracker_slow.lib``, ``cal_tracker_fast.lib``
     - flat timing of the final layout with the same constraints, as required times at 122
       inputs and arrival times at 104 outputs, rise and fall, early and late, and the setup
       arcs of the three reset ports against flat timing without their bound
     - within 0.74 ps slow and 0.37 ps fast, resets within 0.005 ps
   * - netlist
     - ``cal_tracker.v`` without fill and taps, ``cal_tracker_physical.v`` with them
     - the instances of the final database, and the final netlist
     - 69,264 instances with the SRAMs, 319,800 fill and tap cells, equal
   * - SPEF
     - ``cal_tracker_slow.spef``, ``cal_tracker_fast.spef``
     - the final extraction, and its annotation of the netlist
     - equal, 503 drivers without parasitics, none of which drives a load (423 of them are
       spare cells' open outputs)
   * - SDC, 850 MHz
     - ``cal_tracker_func_slow.sdc``, ``_func_fast``, ``_shift_slow``, ``_shift_fast``
     - timing with the netlist and SPEF, against the project's constraints on the final database,
       as worst setup and hold slack of the design, of each port group and of each pair of clocks
     - equal in all 17 groups of each file
   * - SDC, 1,000 MHz
     - ``cal_tracker_func_1ghz_slow.sdc``, ``_func_1ghz_fast``, ``_shift_1ghz_slow``,
       ``_shift_1ghz_fast``
     - as at 850 MHz
     - equal in all 17 groups of each file

The extraction rules hold one model, so both SPEF files hold the same extraction. The written
constraints are numeric and source no script. Each port budget is written as a delay from the
clock pin of the register that lies nearest the mean clock arrival at that corner
(``-reference_pin``), so there is one file for each grade, mode and corner, and these files serve
only with the netlist.

The timing model is written from the functional constraints of 850 MHz, and it serves the faster
grade as well, because its arcs are setup, hold and clock-to-output times at the ports, which do
not depend on the period. Give it the clocks of your grade. Use the timing model with propagated
clocks, because with ideal clocks the timer takes the block's insertion delay off again. Apply the
block's derate of 0.95 early and 1.05 late to the model. Its clock-to-output arcs leave the derate
to you, and its setup and hold arcs hold it already. The model was written without drivers at the
ports, so the driver that the chip puts at each input counts once. Time the scan shift mode with
the netlist, the SPEF and the shift constraints, because the model is of the functional mode
alone.

Each reset port has a setup arc to the clock of its domain, which ends at the first flop of its
reset synchronizer, and no hold arc. The functional constraints drop hold at the reset ports,
because a reset is asynchronous and reaches only that flop, so flat timing has no hold check there
either, and the readback names the missing hold arc of each port. Like every setup arc of the
model, a reset arc counts from the block's clock pin and holds the clock arrival at the flop. The
block's own bound of one core period from the port, with the clock latency ignored, cannot be
written as an arc, so the readback compares the reset arcs with flat timing without that bound.
If you bound the resets at the chip with ``set_max_delay -ignore_clock_latency``, take the flop's
clock arrival off your bound, because the model otherwise reads the block's part of the path
shorter by that arrival.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Early clock arrival at the first synchronizer flop, slow / fast (ps, run 016, final SPEF)
   * - ``rst_core_n``
     - ``clk_core``
     - 269.0 / 159.3
   * - ``rst_sample_n``
     - ``clk_sample``
     - 234.8 / 135.5
   * - ``rst_ring_n``
     - ``clk_ring``
     - 216.7 / 123.9

These arrivals are the same with the constraints of either grade.

The readback leaves out:

- the contents of the GDS beyond the copy, which were not compared with the LEF
- the model's tables away from the point of the constraints (no driver, 4 fF), its clock pins
  and its pin capacitances
- the single endpoints of the written constraints, beyond the worst slack of each group
- the timing model against flat timing with the constraints of 1,000 MHz, since its arcs do not
  depend on the period

The SPEF is the flow's extraction. Sign-off extracts the layout again with an engine of its own,
and its worst slacks differ from those of the views by a few picoseconds. Where sign-off reads the
setup and hold given under Speed grades, the views give +194.6 ps of setup at 850 MHz and +18.1
ps at 1,000 MHz in functional mode at the slow corner, and +16.0 ps of hold in functional mode and
+11.5 ps in shift mode at the fast corner, at both grades.

Estimates
---------

The kit's SRAMs are placeholders. Their Liberty is typical only and serves both corners, with the
derate of 0.90 and 1.10, and they have no layout, so their cells are empty in the GDS. The power,
the static drop and the timing of paths into and out of the SRAMs are therefore estimates, and
the chip's DRC and LVS see the SRAMs as empty cells. The port arcs of the timing model start and
end at registers, so they do not rest on the SRAM models.
