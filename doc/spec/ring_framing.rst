The configuration ring is a byte-wide chain of nodes on ``clk_ring``. Every node passes
the ring on with a fixed latency and answers the packets addressed to it in place, so a
packet keeps its length and its timing all the way round. The ring has no backpressure.
``cal_tracker`` is one node, with the fixed node address 0xCA. It has no broadcast
address.

Packets
~~~~~~~

A packet is a run of exactly eight bytes with ``ring_in_valid`` high in consecutive
``clk_ring`` cycles. Runs are separated by at least one cycle with ``ring_in_valid`` low.
You send every packet with the status byte set to 0x00.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Reply from this node
   * - 0
     - node address
     - unchanged
   * - 1
     - command
     - unchanged
   * - 2
     - register address
     - unchanged
   * - 3 to 6
     - data, most significant byte first (ignored by a read)
     - read: the register value, or 0x00 in each byte on an error; other commands:
       unchanged
   * - 7
     - status, 0x00
     - status code

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 0x01
     - read the register
   * - 0x02
     - write the data bytes to the register
   * - any other value
     - not executed, answered with status 0x81

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x80
     - done
   * - 0x81
     - unknown command
   * - 0x82
     - no register at this address (0x1A, 0x1C to 0x1F, 0x30 to 0xFF)
   * - 0x83
     - write to a read-only register
   * - 0x84
     - core not ready: a read of 0x14 to 0x17 or 0x1B or a write to 0x18 while the node sees
       ``core_ready`` low (resets chapter), or a status read in the other cases under
       Configuration and status timing
   * - 0x85
     - readback busy: a write to 0x18 while a readback is in progress

A request with an error changes no register. Packets with any other first byte, and runs
that began while the node was in reset, leave the node exactly as they came.

Timing
~~~~~~

A byte that the node samples at a rising edge of ``clk_ring`` is driven on
``ring_out_data`` and ``ring_out_valid`` from the next rising edge for one cycle, so the
latency through the node is two cycles for every byte, answered or not. In a cycle with
``ring_out_valid`` low, ``ring_out_data`` is 0x00.

A read takes the register value at the edge after the register address byte was sampled.
A write takes effect in the ring registers at the edge after the status byte was sampled,
so a read in the next packet returns the new value.

A run shorter than eight bytes writes nothing and gets no status byte. The data bytes of a
read that it reaches are answered as for a whole packet. In a run longer than eight bytes
the node acts on the first eight, and the rest pass unchanged.

Registers
~~~~~~~~~

The registers are those of the configuration register table. Bits that the table does not
define are read as zero and ignored on a write. ``control`` keeps bits 1:0, and
``readback_chain`` keeps bits 5:0.

.. list-table::
   :header-rows: 1

   * - Address
     - Read
     - Write
   * - 0x00
     - ``id``
     - 0x83
   * - 0x01 to 0x13
     - the ring register
     - stored, then copied to the core (see below)
   * - 0x14 to 0x17, 0x1B
     - the last status taken from the core, or 0x84
     - 0x83
   * - 0x18
     - the chain of the last accepted readback request
     - requests a readback, or 0x84, or 0x85
   * - 0x19
     - ``readback_status``
     - 0x83
   * - 0x20 to 0x2F
     - the words of the last completed readback
     - 0x83

``readback_status`` holds these bits. Bits 31:3 are zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ready
     - the words hold the record of the chain in ``readback_chain``
   * - 1
     - valid
     - that chain's valid bit at the readback
   * - 2
     - pending
     - a readback is in progress

Readback
~~~~~~~~

To read a chain's record, write the chain index to 0x18, then read 0x19 until ready is
set, then read the words. Word *k* at address 0x20 + *k* is word *k* of the record. An
accepted request clears ready and valid and sets pending. When the core answers, the node
copies the record, sets ready and valid and clears pending. Until then a read of the words
returns the previous record, or zero if there was none since the ring reset. A request
that a core reset cuts off ends with ready and pending both clear, and you then request
again.

Ready is set at most 5 ``clk_ring`` cycles after the edge that accepted the request, when
the filter answers within the time that its chapter gives. A write to 0x18 in a packet that
starts after ready or a clear pending bit was read is never answered 0x85.

Configuration and status timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to 0x01 to 0x13 reaches the core copy before the second ``clk_ring`` edge after
the edge at which it took effect, and the filter uses it from the first visit that it
starts after that. After a core reset the node sends the whole configuration again, at most
24 cycles after ``core_ready`` rises, and visits that start before then use the reset
values.

A read of 0x14 to 0x17 or 0x1B returns a snapshot of the core status taken at most 12
``clk_ring`` cycles before the register address byte was sampled. The five status
registers come from the same snapshot, so ``chain_valid_lo`` and ``chain_valid_hi``
always agree, and ``rejected`` belongs to the same visits as ``visits``.

A read of 0x14 to 0x17 or 0x1B or a write to 0x18 is answered 0x84 while the node sees
``core_ready`` low, which is from at most 3 ``clk_ring`` cycles after it falls until at
most 3 cycles after it rises (resets chapter). A core reset shorter than one ``clk_ring``
cycle may pass unseen. A read of 0x14 to 0x17 or 0x1B is also answered 0x84 when the last
snapshot was asked for during ``rst_core``, and during the first 5 cycles after a ring
reset. Every other request is served during a core reset as usual, and the ring passes
through.

Ring reset
~~~~~~~~~~

While ``rst_ring`` is asserted, ``ring_out_valid`` is low, ``ring_out_data`` is 0x00, the
bytes that arrive are lost and the packets inside the node are cut off. The registers go
back to their reset values, the readback words read zero, and the core copy follows. A run
whose first byte arrives in the first cycle after the reset is served. A run already in
progress at that cycle passes unchanged.
