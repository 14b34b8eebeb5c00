Ring node
^^^^^^^^^

``ring_node`` is the block's node on the configuration ring. It passes every byte on with
a latency of two ``clk_ring`` cycles, answers the packets addressed to it in place, and
holds the configuration and readback registers in the ring domain. The core works from a
copy of the configuration registers. Three handshakes carry the copy, the core status and
the readback records between the domains. The packet format, the commands and the
replies are specified in the interface document, and this chapter covers how the node
builds them.

The node has three parts:

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``ring_frame``
     - ring
     - input and output registers, byte position, decode, read word, status byte
   * - ``ring_regs``
     - ring
     - configuration registers, status copy, readback registers, ring side of the
       handshakes
   * - ``ring_core_port``
     - core
     - configuration copy, status snapshot, readback request to the filter, core side of
       the handshakes

``ring_node`` holds the three and the two ``cal_sync`` banks of the crossings. The
constants (reset values, identifier and status codes) are in ``ring_pkg``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Domain
     - Use
   * - ``clk_ring``, ``rst_ring``
     - 1 each
     - in
     - ring
     - ring clock and synchronized reset
   * - ``clk_core``, ``rst_core``
     - 1 each
     - in
     - core
     - core clock and synchronized reset
   * - ``scan_en``
     - 1
     - in
     - static
     - test enable of the clock gates
   * - ``core_ready``
     - 1
     - in
     - core
     - status level of the core side of the reset controller, from a flop
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - ring
     - ring input port
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - ring
     - ring output port, from flops
   * - ``cfg``
     - 608
     - out
     - core
     - configuration copy, from flops
   * - ``dropped``, ``visits``, ``chain_valid``, ``rejected``
     - 16, 32, 64, 32
     - in
     - core
     - status from the filter
   * - ``rb_req``, ``rb_chain``
     - 1, 6
     - out
     - core
     - readback request toggle and chain, from flops
   * - ``rb_ack``, ``rb_valid``, ``rb_data``
     - 1, 1, 512
     - in
     - core
     - readback answer from the filter

The node address is the parameter ``NODE_ADDRESS`` (0xCA), which the top does not
override. ``cfg`` holds register *n* (0x01 to 0x13) in bits 32\ *n* - 1 to 32\ *n* - 32.
Bits 607:578 are zero, because ``control`` keeps bits 1:0 only. Bit 576 is the
acquisition bit and bit 577 turns the outlier gate off.

Packet pipeline
~~~~~~~~~~~~~~~

``ring_frame`` samples the port into ``in_data`` and ``in_valid`` and drives the port
from ``ring_out_data`` and ``ring_out_valid`` one edge later, so every byte spends one
cycle in the input register. A position counter numbers the bytes of each run. It starts
at 0 on a byte whose predecessor on the port was idle, and stops at 8, which marks bytes
that the node must pass unchanged. The reset sets it to 8, and the port's valid is sampled
during reset as well, so a run that began during reset stays at 8 to its end.

Each position acts while its byte is in the input register:

.. list-table::
   :header-rows: 1

   * - Position
     - Action at the closing edge
   * - 0
     - ``addressed`` set when the byte is ``NODE_ADDRESS``
   * - 1
     - command decoded into read, write or neither
   * - 2
     - register address kept, the read value (or zero on an error) and its status code
       loaded into the 32-bit word register
   * - 3 to 6
     - a read drives the top byte of the word, and the word shifts left by one byte and
       takes the input byte, so that it holds the write data at position 7
   * - 7
     - status byte driven, a write is checked and done

The read mux takes the register address straight from ``in_data``, which leaves a whole
ring cycle for the 48-way mux. A write is checked in the cycle of its status byte against
the state of that cycle, and a read against the state of its position 2.

Registers
~~~~~~~~~

Each of the registers 0x01 to 0x12 is clocked through its own ``cal_clock_gate``, whose
enable is the write of that register or ``rst_ring``. ``control`` is two plain flops. The
status copy and the readback words have no reset, and each bank has a gate that opens only
when the handshake loads it. A flag, cleared by ``rst_ring``, marks each bank once it has
been loaded. The status registers answer 0x84 until their flag is set, and the words read
zero until theirs is set, so their reset values are seen without resetting 512 flops.

Crossings
~~~~~~~~~

Every crossing is a four-phase handshake on a level. The ring side raises a request, the
core side answers by raising a done level, the ring side drops the request, and the core
side drops done. Each level leaves a flop and passes a two-stage ``cal_sync``. The data of
each handshake are held from before the request rises (ring to core) or before done rises
(core to ring) until the other side has taken them, and they are read through a clock
gate or a select that follows from the synchronized level.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Ring side starts it
     - Core side answers
     - Data
   * - configuration
     - when a register has changed, the core is up and no write can land for eight cycles
     - on the rising request, takes the copy and raises done
     - 578 bits, ring to core
   * - status
     - continuously, as soon as the previous one has ended
     - on the rising request, takes the snapshot and raises done
     - 144 bits and two flags, core to ring
   * - readback
     - on an accepted write to 0x18
     - passes the request to the filter, raises done when it answers
     - chain ring to core, record and two flags core to ring

The core side detects a rising request by comparing the synchronized level with its value
one cycle earlier. That flop runs through reset, so a request that rises while the core is
in reset is never taken later with data that may have moved since.

Configuration copy
""""""""""""""""""

A write to 0x01 to 0x13 marks the configuration dirty. The ring side starts a transfer
when it is dirty, idle and sees ``core_ready``, and no packet addressed to the node is in
its input register. The earliest write after such a cycle is eight cycles away, while the
core takes the copy within four ``clk_core`` cycles of the request and the handshake ends
in at most six ring cycles. The registers are therefore stable from one cycle before the
request until the handshake has ended, without a second copy of them in the ring domain.

The core copy resets to the register reset values with ``rst_core``. A flag
``copy_valid`` is cleared by the same reset and set when a transfer is taken. The status
snapshot carries it to the ring side, which marks the configuration dirty again when a
snapshot shows it clear or was taken during a core reset. A core reset of any length is
therefore followed by a new transfer, even one that the synchronizer of ``core_ready``
misses. The ring reset sets the dirty flag, so the copy follows the ring registers to
their reset values.

The filter copies ``cfg`` when it starts a visit. A write during a visit reaches the copy
at once and is used from the next visit that starts after it. A write that arrives
during a resend after a core reset is sent again after the resend, so the copy equals the
ring registers whenever the configuration handshake is idle and the dirty flag is clear.

Status snapshot
"""""""""""""""

The core side takes ``dropped``, ``visits``, ``chain_valid``, ``rejected`` and ``copy_valid`` together
on each rising status request, and holds them. The answer carries a flag that is clear
when the request rose during ``rst_core``, in which case nothing was taken. The ring side
loads the snapshot and the flag when done rises, and starts the next request once done has
fallen, about every six ring cycles. A read of 0x14 to 0x17 or 0x1B is served when ``core_ready``
is seen high, a snapshot has been loaded since the ring reset, and the last one was taken
outside a core reset. Otherwise it is answered 0x84.

Readback
""""""""

An accepted write to 0x18 keeps the chain, clears ready and valid, and raises the ring
request. The core side toggles ``rb_req`` with the chain on ``rb_chain``. The filter reads
the record in the first cycle in which it does not use the state memory itself (filter
chapter), so a readback never delays a visit. The filter loads ``rb_data`` and
``rb_valid`` and toggles ``rb_ack``, and the core side then raises done with a flag that
says the record is there. The ring side takes the flag and ``rb_valid`` when done rises,
lowers the request, and in the next cycle loads the 16 words and sets ready. Pending in
``readback_status`` stays set through that cycle, so ready and pending are never both
clear in a readback that succeeds.

``rb_data`` and ``rb_valid`` must hold from the ``rb_ack`` toggle until the next
``rb_req`` toggle, through a core reset as well, because the ring side can take them up to
four ring cycles after the answer.

When ``rst_core`` is asserted while the core side waits for the filter, or when the request
rises during ``rst_core``, the core side raises done at once with the flag clear. The ring
side then ends the readback with ready and pending clear and leaves the words as they
were. A request is never lost in the filter without an answer, because ``rst_core`` resets
``rb_req`` and the filter's ``rb_ack`` together.

A ring reset drops the ring request but not a request that the filter is still serving.
The core side passes the next request to the filter only after the filter has answered the
one before, so an old answer is never taken for a new chain.

Timing
~~~~~~

The bounds below hold at the planned clocks, with the filter answering a readback within
three ``clk_core`` cycles. Each synchronizer takes two or three edges of its clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
     - Derivation
   * - ring input to ring output
     - 2 ring cycles, exactly
     - input register, output register
   * - write to the core copy
     - before the second ring edge after the write
     - request at the next edge, core side takes it within 4 core cycles
   * - readback request to ready
     - 5 ring cycles
     - 8 core cycles to done, 3 ring cycles to see it, 1 to load the words
   * - status snapshot age at a read
     - 12 ring cycles
     - a snapshot is used until the next one is loaded, 6 to 8 cycles later, and it was
       taken 3 to 4 cycles before it was loaded
   * - ``core_ready`` to the node
     - 3 ring cycles
     - one synchronizer
   * - resend after a core reset
     - 24 ring cycles after ``core_ready`` rises
     - up to two snapshots to see ``copy_valid`` clear, then one transfer

The unit test measures 2 cycles for a write, 4 for a readback, 12 for the resend and 7
for the status age. The resend ends long before the first visit after a core reset can
have captured its 512 samples, so in practice that visit already uses the written
configuration.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Ring side
     - Core side
   * - ``rst_ring``
     - pass-through stops, output idle, packets in the node lost, registers to reset values,
       readback state, word and status flags cleared, configuration dirty
     - copy unchanged until the transfer after the reset; a readback in the filter is
       answered, and the answer is ignored
   * - ``rst_core``
     - pass-through and register access go on, 0x84 for status reads and readback
       requests while ``core_ready`` is seen low
     - copy to reset values and ``copy_valid`` clear, readback in flight cut off, status
       requests answered with no snapshot
   * - both together
     - as for ``rst_ring``
     - as for ``rst_core``, then the first transfer carries the reset values

Each reset needs at least two cycles of its own clock at the node, one for the clock gate
and one for the reset, which the minimum lengths of the reset chapter cover. A ring reset
leaves the handshakes in a state that they finish by themselves, because each side only
acts on the other side's level. A request dropped by the ring reset while done is high is
followed by done falling before a new request can start.

A ring reset during a configuration transfer can change the registers while the core
takes them only if the core took longer than one ring cycle, which it never does at the
planned clocks. A copy taken across the reset edge is replaced by the transfer that
follows the reset.

Crossing constraints
~~~~~~~~~~~~~~~~~~~~

The request, done and ``core_ready`` levels are synchronizer crossings. The configuration
bits, ``rb_chain``, the status snapshot with its two flags, ``rb_data``, ``rb_valid`` and
the readback flag are qualified crossings. Their paths need a maximum delay of one ring
period (10 ns) from the source flop to the capturing flop, so that they have settled
before the synchronized level that qualifies them arrives.

Verification
~~~~~~~~~~~~

``model/ring.py`` holds a cycle model of the ring domain (``RingNode``), which gives
``ring_out`` bit for bit from the ring input and what the ring domain sees of the core in
each cycle, and a packet-level model (``Registers``) for a testbench that cannot see the
crossings. The unit test in ``tests/unit/ring`` runs the node with both clocks, a model of
the filter's readback and status, and core and ring resets of many lengths at random
times. It replays each run through ``RingNode`` and compares every output byte, and it
checks the core copy against the ring registers once they have settled, the readback
words against the record of the requested chain, the age of each status value read, and
the bounds of the timing table.
