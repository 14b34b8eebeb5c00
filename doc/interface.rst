cal_tracker interface
=====================

This page gives what you see at the ports of ``cal_tracker`` and in its registers. Every
number that a test of the block needs is here or in *cal_tracker specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Side
     - Clock
     - Port
     - Width
     - Direction
     - Use
   * - west
     - sample
     - ``cap_fb_data``
     - 32
     - in
     - feedback sample, I in bits 31:16, Q in bits 15:0
   * - west
     - sample
     - ``cap_ref_data``
     - 32
     - in
     - reference tap sample, same format
   * - west
     - sample
     - ``cap_valid``
     - 1
     - in
     - both samples are valid in this cycle
   * - west
     - sample
     - ``cap_visit``
     - 1
     - in
     - opens a visit
   * - west
     - sample
     - ``cap_visit_chain``
     - 6
     - in
     - chain index of the visit, read with ``cap_visit``
   * - west
     - sample
     - ``cap_visit_time``
     - 32
     - in
     - sample time of the visit's first sample, read with ``cap_visit``
   * - west
     - sample
     - ``cap_visit_invalid``
     - 1
     - in
     - drops the open visit
   * - east
     - sample
     - ``corr_valid``
     - 1
     - out
     - correction word valid for one cycle, no backpressure
   * - east
     - sample
     - ``corr_gain_i``, ``corr_gain_q``
     - 16 each
     - out
     - complex gain correction
   * - east
     - sample
     - ``corr_delay``
     - 16
     - out
     - delay correction
   * - east
     - sample
     - ``corr_chain``
     - 6
     - out
     - chain index
   * - east
     - sample
     - ``corr_time``
     - 32
     - out
     - apply time in sample periods
   * - north
     - ring
     - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - configuration ring in
   * - north
     - ring
     - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - configuration ring out
   * - south
     -
     - ``clk_core``, ``clk_sample``, ``clk_ring``
     - 1 each
     - in
     - clocks
   * - south
     -
     - ``rst_core_n``, ``rst_sample_n``, ``rst_ring_n``
     - 1 each
     - in
     - resets, active low
   * - south
     -
     - ``scan_en``
     - 1
     - in
     - scan shift enable, and test enable of every clock gate, the SRAM clock gates
       included
   * - south
     -
     - ``test_mode``
     - 1
     - in
     - test mode: the port resets bypass the reset synchronizers
   * - south
     -
     - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - one bit per scan chain

Hold ``scan_en`` and ``test_mode`` low in functional operation. The RTL drives
``scan_out`` low; the chains are stitched in the layout.

Configuration registers
-----------------------

Every register is 32 bits wide and is written and read over the configuration ring.
Registers marked FP32 hold an IEEE binary32 value. A write takes effect for the first
visit that the filter starts after the write has crossed to the core, and never in the
middle of a visit. The status registers 0x14 to 0x17 and 0x1B are answered with the status byte
0x84 until the first status snapshot has arrived from the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ``id``
     - read
     - 0x43414C31
     - block identifier
   * - 0x01
     - ``init_gain``
     - read, write
     - 0x3F800000 (1.0)
     - initial gain, FP32
   * - 0x02
     - ``init_phase``
     - read, write
     - 0x00000000
     - initial phase, FP32, used only when the first-visit acquisition is off
   * - 0x03
     - ``init_delay``
     - read, write
     - 0x00000000
     - initial delay, FP32
   * - 0x04
     - ``init_drift``
     - read, write
     - 0x00000000
     - initial phase drift, FP32
   * - 0x05 to 0x08
     - ``init_var_gain``, ``init_var_phase``, ``init_var_delay``, ``init_var_drift``
     - read, write
     - 0x3F800000 (1.0), 0x40533333 (3.3), 0x3F800000 (1.0), 0x2B8CBCCC (1e-12)
     - initial variances, FP32
   * - 0x09 to 0x0C
     - ``q_gain``, ``q_phase``, ``q_delay``, ``q_drift``
     - read, write
     - 0x2B8CBCCC (1e-12), 0x2EDBE6FF (1e-10), 0x2B8CBCCC (1e-12), 0x1AF1C901 (1e-22)
     - process noise per sample period, FP32
   * - 0x0D
     - ``r_prompt``
     - read, write
     - 0x38D1B717 (1e-4)
     - measurement noise of each prompt update, FP32
   * - 0x0E
     - ``r_delay``
     - read, write
     - 0x3A83126F (1e-3)
     - measurement noise of the delay update, FP32
   * - 0x0F
     - ``power_floor``
     - read, write
     - 0x49742400 (1.0e6)
     - least reference and derivative power for the updates to run, FP32
   * - 0x10
     - ``innov_min``
     - read, write
     - 0x3089705F (1e-9)
     - least innovation variance, FP32
   * - 0x11
     - ``var_floor``
     - read, write
     - 0x1E3CE508 (1e-20)
     - least variance after an update, FP32
   * - 0x12
     - ``apply_offset``
     - read, write
     - 4096
     - apply time minus visit time, sample periods, unsigned
   * - 0x13
     - ``control``
     - read, write
     - 0x00000001
     - bit 0: first-visit acquisition on, bit 1: outlier gate off, bits 31:2 read as zero
   * - 0x14
     - ``dropped``
     - read
     - 0
     - dropped visit count as last reported by a visit descriptor
   * - 0x15
     - ``visits``
     - read
     - 0
     - count of visits whose correction was sent, modulo 2^32
   * - 0x16
     - ``chain_valid_lo``
     - read
     - 0
     - chain-valid bits of chains 0 to 31
   * - 0x17
     - ``chain_valid_hi``
     - read
     - 0
     - chain-valid bits of chains 32 to 63
   * - 0x18
     - ``readback_chain``
     - read, write
     - 0
     - bits 5:0: a write requests a readback of this chain's record, bits 31:6 read as
       zero
   * - 0x19
     - ``readback_status``
     - read
     - 0
     - bit 0: readback data ready, bit 1: chain valid when the record was read, bit 2:
       readback pending. Ready and pending both low after a request mean that a core reset cut
       the request off, and you must request again.
   * - 0x1B
     - ``rejected``
     - read
     - 0
     - count of visits that the outlier gate rejected, modulo 2^32
   * - 0x20 to 0x2F
     - ``readback_word``
     - read
     - 0
     - word 0 to 15 of the record read back, zero until the first readback after a ring
       reset

Memories
--------

The ten SRAM macros (eight ``fakeregfile_128x64`` for capture, two ``fakeram7_64x256`` for
the chain records) have no port of their own. Each macro clock pin is gated by that macro's
access, so in normal operation a macro sees a clock edge only in a cycle in which it is
written or read, and in scan shift (``scan_en`` high) it sees every edge, as the registers
do. Between accesses a macro keeps its read data. The macros hold no reset state, and no
reset clears them.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, memory or
pointer. The chapters of the specification named in the last column give the cycle-level
rules.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Chapter
   * - state readback of a chain while the filter reads or writes the state memory
     - the filter goes first, and the readback is served in the next cycle in which the
       filter does not use the memory. A readback of the chain being processed returns the
       record and the chain's valid bit as they stand in the cycle in which the memory is
       read, so both are from before the write-back or both from after it.
     - Ring node, Filter
   * - configuration write during a visit
     - the visit keeps the configuration that the filter copied when it took the visit, and
       the write takes effect for the next visit
     - Ring node, Filter
   * - visit strobe while a visit is being captured
     - the open visit is dropped without being counted, and the new visit opens in the same
       cycle
     - Capture
   * - ``cap_visit_invalid`` in the cycle of the 512th sample
     - the visit is dropped
     - Capture
   * - ``cap_visit_invalid`` in the cycle of a strobe
     - the visit that this strobe opens is dropped
     - Capture
   * - a strobe in the cycle in which the core releases a slot, with both slots full before
     - the released slot counts as free, and the visit opens
     - Capture
   * - a chain's restart (valid bit clear or record too old) decided at the start of its
       own visit, while its old record is being read back
     - the readback returns the old record and its valid bit as they stand, and the visit
       writes the restarted record at its end
     - Filter
   * - a reset of the core or sample domain during a chain's visit
     - the visit is abandoned with no write-back and no correction, all chain-valid bits
       are cleared, and the chain restarts on its next visit
     - Resets
   * - two readback requests in a row
     - the second is answered with status 0x85 while the first is pending
     - Ring framing

Ring framing and commands
-------------------------

.. include:: spec/ring_framing.rst
