cal_tracker specification
=========================

``cal_tracker`` is the array calibration tracker of a 64-transmitter radio unit. A switch
matrix connects one transmit chain at a time to the shared feedback receiver. For each
visit the block captures 512 samples of feedback and of the reference tap, correlates the
feedback against the reference interpolated at the chain's predicted delay, runs one step
of a four-state extended Kalman filter for that chain, and sends an absolute correction
word to the front end's correction bank. One visit is processed per 1.25 us dwell, so a
sweep of all 64 chains takes 80 us.

The reference tap is taken after the correction bank. The measured response is therefore
the response of the uncorrected chain, whatever correction is loaded, and the correction
word that you receive is absolute: the front end replaces the chain's entry with it. A
front end whose tap sits ahead of the bank cannot use this block as specified.

This page is the specification that the RTL, the reference model and the testbench are
built from. The ports and registers are in *cal_tracker interface*. The unit chapters at the end
give the arithmetic of each unit exactly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Drives
   * - ``clk_core``
     - 850 MHz or 1,000 MHz
     - 1.17647 or 1.000
     - capture read, correlator, filter, correction FIFO write side, ring node core side
   * - ``clk_sample``
     - 491.52 MHz
     - 2.0345
     - west and east ports, capture write, correction FIFO read side
   * - ``clk_ring``
     - 100 MHz
     - 10.0
     - configuration ring

``clk_core`` has two speed grades, given under Speed grades below. The three clocks are
mutually asynchronous. In scan shift (mode ``shift``) every clock
port runs at 100 MHz. One sample is offered per ``clk_sample`` cycle at most, and the
sample time counts ``clk_sample`` cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cap_write``
     - sample
     - input registers, visit control, write pointer with wrap bit, visit checkpoint and
       restore, commit pointer, visit descriptors, free-running sample counter, dropped
       visit counter
   * - ``cap_read``
     - core
     - synchronized commit pointer, read pointer, descriptor read, sample streams to the
       correlator, release pointer
   * - ``corr_engine``
     - core
     - cubic Farrow interpolator with derivative, complex multipliers, eight 48-bit
       accumulators
   * - ``ekf_engine``
     - core
     - visit sequencer, microsequence, 32 x 32-bit register file, ``FMA_COUNT`` FP32 fused
       multiply-add units, sine/cosine unit, reciprocal seed, integer time unit,
       converters, chain-valid register, state memory port
   * - ``corr_out``
     - core, sample
     - four-entry correction FIFO with Gray pointers, east port registers
   * - ``ring_node``
     - ring, core
     - ring pass-through and packet decode, configuration registers, readback and
       configuration handshakes
   * - wrappers
     - all
     - ``cal_sync``, ``cal_reset_sync``, ``cal_clock_gate``, ``cap_ram``, ``state_ram``

``FMA_COUNT`` is a parameter of ``cal_tracker`` (1 to 3, default 2). The filter's results
do not depend on it: the sequencer issues the same operations in the same order and only
the number that start in one cycle changes.

Unit connections
----------------

Every connection below is registered at its source unless the table says otherwise.
Pulses are one cycle of the named clock.

Capture buffer (``cap_ram``)
   Eight ``fakeregfile_128x64`` macros in two slots. Slot *s* uses feedback macros
   (low, high) and reference macros (low, high). Word *w* (0 to 255) of a slot holds
   samples 2\ *w* (bits 31:0) and 2\ *w* + 1 (bits 63:32). Words 0 to 127 are in the low
   macro and words 128 to 255 in the high one. The wrapper has one write port on
   ``clk_sample`` (``wr_en``, ``wr_slot``, ``wr_addr[7:0]``, ``wr_fb[63:0]``,
   ``wr_ref[63:0]``, all mask bits set) and two read ports on ``clk_core`` with a read
   latency of one cycle (``rd_fb_en``, ``rd_fb_slot``, ``rd_fb_addr[7:0]``,
   ``rd_fb_data[63:0]`` and the same for ``rd_ref``).

Chain state (``state_ram``)
   Two ``fakeram7_64x256`` macros on ``clk_core``, one 512-bit record a chain (word *k* of
   the record in bits 32\ *k* + 31 to 32\ *k*; words 0 to 7 in macro 0, 8 to 15 in
   macro 1). Ports: ``ce``, ``we``, ``addr[5:0]``, ``wdata[511:0]``, ``rdata[511:0]``,
   read latency one cycle. The memory is not reset.

``cap_write`` to ``cap_read``
   ``commit_gray[1:0]`` (Gray count of committed visits modulo 4) and, for each slot,
   the descriptor registers ``desc_chain[5:0]``, ``desc_time[31:0]``, ``desc_epoch[31:0]``
   and ``desc_dropped[15:0]``. The descriptor of a slot is written before its commit and
   is stable until the slot is released.

``cap_read`` to ``cap_write``
   ``release_gray[1:0]``, the Gray count of released visits modulo 4.

``cap_read`` to ``ekf_engine``
   ``visit_ready`` (level), ``visit_slot``, ``visit_chain[5:0]``, ``visit_time[31:0]``,
   ``visit_epoch[31:0]``, ``visit_dropped[15:0]``. ``visit_take`` from ``ekf_engine`` is a
   pulse that copies the descriptor and hands the slot to the correlator.

``ekf_engine`` to ``cap_read`` and ``corr_engine``
   ``corr_start`` (pulse), ``corr_delay_int`` (signed 8 bits, already clamped) and
   ``corr_delay_frac[15:0]`` (unsigned, units of 2^-16 sample). ``cap_read`` then streams
   the slot to ``corr_engine`` and releases the slot after the last read.

``cap_read`` to ``corr_engine``
   ``stream_valid``, ``stream_first``, ``stream_last``, ``stream_fb[31:0]`` and
   ``stream_ref[31:0]``, as defined in the correlator chapter.

``corr_engine`` to ``ekf_engine``
   ``corr_done`` (pulse) and ``corr_acc`` (eight 48-bit signed accumulators, held until the
   next ``corr_start``), in the order prompt I, prompt Q, derivative I, derivative Q, cross
   I, cross Q, reference power, derivative power.

``ekf_engine`` to ``corr_out``
   ``out_valid`` (pulse), ``out_ready`` (level, FIFO not full) and the correction word
   ``out_gain_i[15:0]``, ``out_gain_q[15:0]``, ``out_delay[15:0]``, ``out_chain[5:0]``,
   ``out_time[31:0]``.

``ring_node`` to ``ekf_engine``
   ``cfg`` (the configuration registers of *cal_tracker interface*, core side copy) and the
   readback request ``rb_req`` (toggle), ``rb_chain[5:0]``; back ``rb_ack`` (toggle),
   ``rb_data[511:0]`` and ``rb_valid`` (the chain's valid bit). ``ring_node`` owns the
   crossings and presents core-domain signals to ``ekf_engine``.

Arithmetic units
   The filter's FP32 units (``fp_fma``, ``fp_sincos``, ``fp_recip_seed``, ``fp_from_int``,
   ``fp_to_fixed`` and ``fp_misc``), their ports and latencies are given in the arithmetic
   chapter. The reference model's ``model/fp32.py`` has one function for each.

Wrappers
   ``cal_clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gclk``, a latch-based
   integrated clock gate whose test enable is ``scan_en``. Users OR their reset into the
   enable. ``cal_sync #(WIDTH, STAGES)``: ``clk``, ``d``, ``q``, a flop synchronizer with no
   reset. ``cal_reset_sync``: ``clk``, ``rst_n_in``, ``test_mode``, ``rst_out``. Both edges of
   the port reset pass through flops of ``clk``, so that no functional flop sees an
   unsynchronized edge. ``rst_out`` is active high and follows the port directly in test
   mode.

Resets to every unit
   Each unit gets its domains' synchronized resets (``rst_core``, ``rst_sample``,
   ``rst_ring``, active high) and the cross-domain status signals of the reset chapter.

Formats
-------

Samples are complex with I in bits 31:16 and Q in bits 15:0, each a 16-bit two's
complement integer.

Filter values are IEEE 754 binary32 (FP32) with one rounding to nearest even. Subnormal
inputs and results are flushed to zero of the same sign. The only NaN that the filter
produces is 0x7FC00000.

Chain state record
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Format
     - Content
   * - 0
     - ``x_gain``
     - FP32
     - magnitude of the chain's complex gain
   * - 1
     - ``x_phase``
     - FP32
     - phase in radians, in [-pi, pi)
   * - 2
     - ``x_delay``
     - FP32
     - delay in sample periods
   * - 3
     - ``x_drift``
     - FP32
     - phase drift in radians per sample period
   * - 4 to 13
     - ``p00``, ``p01``, ``p02``, ``p03``, ``p11``, ``p12``, ``p13``, ``p22``, ``p23``, ``p33``
     - FP32
     - upper triangle of the covariance, row by row
   * - 14
     - ``last_time``
     - unsigned 32
     - sample time of the last processed visit
   * - 15
     - ``last_epoch``
     - unsigned 32
     - sample counter epoch of the last processed visit

Visit descriptor
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - chain
     - 6
     - ``cap_visit_chain`` at the visit strobe
   * - time
     - 32
     - ``cap_visit_time`` at the visit strobe
   * - epoch
     - 32
     - bits 47:16 of the block's free-running 48-bit sample counter at the visit strobe
   * - dropped
     - 16
     - dropped visit count, saturating, as it stood at the visit's commit

Correction word
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Content
   * - ``corr_gain_i``, ``corr_gain_q``
     - signed Q2.14, saturating
     - real and imaginary part of 1/(g e^{j phase}) at the apply time
   * - ``corr_delay``
     - signed Q8.8 sample periods, saturating
     - minus the delay estimate
   * - ``corr_chain``
     - 6 bits
     - chain index
   * - ``corr_time``
     - unsigned 32
     - visit time plus the configured apply offset, modulo 2^32

Floorplan, clocks and power
---------------------------

The die is a rectangle twice as wide as it is tall, and data flows from west to east. The
capture macros sit in two rows of four at the west end (feedback north, reference south),
the correlator fills the middle, and the filter and the two state macros take the east part,
with the state macros on the south edge facing each other across the register-file entries
of the record. The outline follows from 54% utilization of the scan netlist's cells and
macros over the core at the first RTL freeze, as given under RTL freeze below, and is held
since. The derivation, the pin sides, the
macro orientations and the power grid (rails on M1 and M2, straps on M5 to M7, and a mesh on
M8 and M9 that carries power alone) are given in *Physical design flow*.

Each clock has its own tree, with at most 350 ps of insertion delay and at most 80 ps of
skew among the sinks outside the schedule. The schedule gives three groups an early clock,
built as branches that tap the tree nearer its root:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Offset (ps)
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
     - hold on 137 inputs a macro without buffers

The register-file entries stay on the balanced tree, because placed timing shows the FMA's
first product stage, not the register-file read, as the worst core path. The correlator has
no offset, because its accumulators launch and capture their own loop. Port registers stay
within 30 ps of the mean arrival.

The schedule holds at both grades, because its offsets are set by hold and by wire, not by the
period. The record entries of the register file drive the state macros' write data, so the two
offsets are derived together: the state pins must lead the entries by at least the macro's hold
time (50 ps) plus the hold uncertainty (10 ps). With the entries on the balanced tree and the
state macros 100 ps early they lead by 100 ps, and the register-file read keeps the time it had
at 850 MHz, which the trial at 1.000 ns did not find short. An early offset above about 110 ps
would take a shorter branch from the trunk, since the state branch is about 205 ps at its
shortest and its latest sink must stay within the 350 ps of insertion.

Each SRAM clock pin has its own integrated clock gate (ICGx4), opened by the signal that drives
its macro's enable and by ``scan_en``, so that an idle macro sees no clock edge. The gate is
the last cell of its pin's early branch and sits beside the pin, and the offsets above are
measured at the macro pins, after the gate. Its clock pin is early by the group's offset plus
the gate's own delay, 95 to 140 ps for the capture gates and 135 to 180 ps for the state
gates, so the enable of each gate comes straight from a register of its requester with little
logic, and its setup and hold are timed in both modes at both corners.

Power is measured on the testbench's ``workload`` run. It must be at most 45 mW, of which the
fixed macro power takes 24 mW (2 mW for each capture macro and 4 mW for each state macro).

Every flop is a scan flop, and in test mode the port resets bypass the reset synchronizers. Eight chains are stitched
by location after global placement: six in the core domain, one in the sample domain and
one in the ring domain, each on one bit of ``scan_in`` and ``scan_out``.

Speed grades
------------

One RTL and one layout serve two grades of ``clk_core``, 850 MHz and 1,000 MHz. Parts are
binned, not built twice. The layout is closed at 1,000 MHz and signed off at both grades,
each with its own constraints of both modes and its own sign-off configuration. The sample
and ring clocks, the ports and their budgets, the outline and the pin order are the same at
both grades.

Every cycle bound holds at both grades. The latency bound is 1,024 core cycles at both. The
visit bound is the 1.25 us dwell in each grade's cycles, 1,062 at 850 MHz and 1,250 at
1,000 MHz. The engine's busy time must stay within 875 cycles, which binds at 850 MHz,
where the 512 samples of a visit take 885 core cycles to arrive. The filter runs on
``clk_core`` alone, so its busy cycles are the same at both grades.

.. list-table:: Cycle figures at both grades, ``FMA_COUNT`` 1
   :header-rows: 1

   * - Figure
     - Bound (core cycles)
     - 850 MHz
     - 1,000 MHz
   * - latency, largest of the testbench runs, counted in ``clk_core`` rising edges from the
       last sample of a visit driven on the west port (1.03 ns before the ``clk_sample`` edge
       that samples it) to the ``clk_sample`` edge that ends the first cycle with ``corr_valid``
       high
     - 1,024
     - 828 cycles (974 ns)
     - 831 cycles (831 ns)
   * - visit, back-to-back offer in the saturation run
     - 1,062 at 850 MHz, 1,250 at 1,000 MHz
     - 887 cycles
     - 1,043 cycles
   * - busy, ``visit_take`` to idle, longest path (unit testbench)
     - 875
     - 812 cycles (955 ns)
     - 812 cycles (812 ns)

The latency gains three cycles at 1,000 MHz because the crossings between ``clk_sample`` and
``clk_core`` take the same number of sample cycles at both grades, which is more core cycles
at the faster core clock.

The testbench's ``full`` run strobes visits while both capture slots are full, at gaps around the
one after slot 1 fills from which slot 0 is free again. That gap follows the core clock: 164
sample cycles at 1.17647 ns and 63 at 1.000 ns. The case generator therefore makes the run for a
given core period (``model/gen_cases.py --core-period``), and each grade runs the case made for its
own period, ``tests/cases/full`` at 850 MHz and ``tests/cases_1ghz/full`` at 1,000 MHz (DS-6).
Every other run's case holds at both periods.

The review of the 1 GHz grade (DS-1) allowed the covariance loop one added cycle at most and
asked for the busy table to be measured before the RTL freeze. The placement trial answered
it without an added cycle. The RTL of release 1.2, synthesized for 1.000 ns (60,677 cells)
and placed with scan, clock gates, 5% OCV and 35 ps of uncertainty on LVT and RVT cells
alone, has no failing setup end at the slow corner, and its worst slack is +33.4 ps after
placement repair. ``FMA_LATENCY`` therefore stays 4, and the microsequence, the busy table,
the unit latencies and the pipeline tables of the unit chapters stay as in release 1.2. A
retimed loop was also measured in the unit testbench, with a fifth FMA cycle and a register
stage in the Farrow products. Its longest path took 853 busy cycles at ``FMA_COUNT`` 1,
because the longest chain after ``corr_done`` holds 40 dependent steps, so it fits 875 with
the sequence unchanged if routed timing ever needs it.

The 2.0 netlist is synthesized for 850 MHz and repaired for 1,000 MHz in placement, which keeps
it at 57,962 cells. It starts at 54.9% utilization on the held outline, against 54% for release
1.0, because it carries the outlier gate of release 1.2. Synthesized for 1.000 ns it would take
60,677 cells and start at 56.0% (run 013). Release 2.1 keeps release 2.0's netlist and floorplan
and wires spare cells; its RTL, synthesized and placed anew as CI does, starts at 55.02% (CI's steps on commit
``dab6c7f``). Release 2.2 changes the RTL and is laid out anew from it. Its netlist starts at 54.9%
(8,883.0 um\ :sup:`2` of cells and 5,359.4 um\ :sup:`2` of macros on a core of 25,928
um\ :sup:`2`, floorplan log of the layout built from the RTL of ``8796c92``), which the
floorplan check passes. Release 2.3 changes the RTL again, for the outlier gate's chain states, and
is synthesized at high effort: its netlist starts at 54.2% (55,330 cells, 8,686.5 um\ :sup:`2`
of cells, floorplan log of run 026), where the medium build started at 55.2%. Release 2.4 adds
the gate's second compare flags and starts at 54.4% (55,822 cells, 8,732.6 um\ :sup:`2` of
cells, floorplan log of run 027).

SLVT is planned by path class. The classes come from the trial of the netlist that the layout
is built from (synthesized for 850 MHz), with its setup ends within 100 ps of the period at
placement, slow corner, before the placement repair, which uses LVT and RVT alone:

.. list-table:: Path classes at placement and SLVT after routing, 1.000 ns, slow corner
   :header-rows: 1

   * - Class
     - Ends within 100 ps
     - Failing before repair
     - Worst slack before and after placement repair (ps)
     - SLVT cells after routing
     - Setup without them (ps)
   * - FMA first stage
     - 146
     - 28
     - -30.7, +26.0
     - 97
     - -67.5
   * - operand select
     - 21
     - 0
     - +2.9, +68.0
     - 0
     - 
   * - interpolator
     - 300
     - 159
     - -72.6, +17.9
     - 600
     - -82.1
   * - sine/cosine
     - 101
     - 18
     - -46.7, +17.7
     - 86
     - -90.6
   * - others (correlator products and weights, filter)
     - 1,019
     - 157
     - -97.4, +19.9
     - 643
     - -89.2

SLVT may go only on the classes that fail before the placement repair, the four above with
failing ends, and only on a cell whose routed path at 1.000 ns misses by it. The repairs after
placement may use SLVT where a path misses, and after routing every SLVT cell takes its LVT twin
again unless the worst setup path through it would then keep less than 25 ps. The operand select
keeps none. The last two columns are from ``make slvt_plan`` on the routed layout of run 015, in
which 1,426 cells (2.06%) keep SLVT and setup would miss by 90.6 ps without them. The limit is
25% of cells.

RTL freeze
----------

The RTL was first frozen at commit ``02f658d``. It is frozen again at commit ``04fc31e``, the
last change to ``rtl/`` and ``ucode/``, which adds the 18 SRAM clock gates and their checks,
because the workload power of release 1.0 (68.0 mW, run 007) was mostly clock edges on idle
macros. The outline below is the one of the first freeze, which the floorplan holds. The scan
netlist, as the floorplan stage measures it with every flop counted as its scan twin, is:

.. list-table::
   :header-rows: 1

   * - Item
     - ``02f658d``
     - ``04fc31e``
     - ``779126d`` (release 2.0)
   * - standard cells
     - 56,138 cells, 8,640.8 um\ :sup:`2`
     - 56,904 cells, 8,718.1 um\ :sup:`2`
     - 57,962 cells, 8,884.6 um\ :sup:`2`
   * - macros
     - 10, 5,359.4 um\ :sup:`2`
     - 10, 5,359.4 um\ :sup:`2`
     - 10, 5,359.4 um\ :sup:`2`
   * - core, 4,214 sites by 422 rows
     - 227.56 x 113.94 um, 54.0% used
     - 227.56 x 113.94 um, 54.3% used
     - 227.56 x 113.94 um, 54.9% used
   * - die, with a margin of 2.16 um
     - 231.88 x 118.26 um
     - 231.88 x 118.26 um
     - 231.88 x 118.26 um

A later change to the RTL needs a reason from a report, a review or a failing test, which its
commit message gives.

Release 1.2 leaves ``rtl/`` and ``ucode/`` at ``04fc31e``, so that ``make`` rebuilds the layout of
release 1.1, and adds the outlier gate as a functional ECO. Its RTL is that of ``04fc31e`` with
``eco/outlier_gate.patch`` applied, for the reason given in the review table (DR-2 and DE-1 to
DE-8). The patched RTL synthesizes to 57,722 cells, 818 more than the base.

Release 2.0 folds that patch into ``rtl/`` and ``ucode/`` at commit ``779126d``, and its RTL is
frozen there. The trial at 1,000 MHz (run 013) asked for no change to it, so the function, the
cycle figures and the pipeline tables are release 1.2's. The column above counts the netlist
synthesized for 850 MHz, which the layout of both grades is built from. Commit ``c1159df`` later
changed a comment in ``cal_link_state`` to give the reset handshake's argument at both grades,
and its synthesis is byte-identical to that of run 016.

Visit flow
----------

.. include:: spec/capture.rst
.. include:: spec/correlator.rst
.. include:: spec/arith.rst
.. include:: spec/filter.rst
.. include:: spec/output.rst
.. include:: spec/ring.rst
.. include:: spec/resets.rst
