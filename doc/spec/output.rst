Output
^^^^^^

``corr_out`` carries each correction word from the filter on ``clk_core`` to the east port
on ``clk_sample``. It is a four-entry FIFO with 3-bit Gray pointers. The entries are flops
in the core domain, written by the filter and read by the sample side only after the write
pointer has crossed, so no word bit crosses on its own. The east port presents each word
for exactly one sample cycle and has no backpressure, so the FIFO drains at one word per
sample cycle.

Write side
~~~~~~~~~~

``out_ready`` is high while the FIFO is not full and ``abort_core`` is low. A word is taken
in a core cycle in which ``out_valid`` and ``out_ready`` are both high. An ``out_valid``
while ``out_ready`` is low is ignored, and the word is lost. The FIFO is full when the
write count and the synchronized read count differ in bit 2 alone. Each entry has its own
``cal_clock_gate``, enabled only in the cycle that writes it. The entries have no reset,
and their gates are not forced open during a reset (reset chapter).

Read side
~~~~~~~~~

The write pointer reaches the sample domain through a two-stage ``cal_sync``. In every
sample cycle in which the synchronized write count differs from the read count and
``abort_sample`` is low, the entry at the read count is loaded into the east port
registers, ``corr_valid`` is set for the next cycle, and the read count advances. Words
leave in the order in which they were taken, and words in consecutive entries leave in
consecutive cycles. The east port registers are on a ``cal_clock_gate`` enabled by the
load and by ``rst_sample``, and they are reset to zero, so every east output is known
after reset.

Reset
~~~~~

The write count is held at zero by ``clear_core`` and the read count by ``clear_sample``,
so a FIFO pointer never steps back while the other side reads it. ``rst_sample`` clears
``corr_valid`` and the east port registers.

Latency
~~~~~~~

A word taken at a core edge is loaded into the east port registers at the fourth sample
edge after it at the latest: two edges to capture the pointer when the first one meets a
metastable flop, one for the second synchronizer stage and one for the load. That is at most
8.1 ns, or 6.9 core cycles. The unit bench measured at most 8 whole core cycles from the
edge that takes the word to the end of the cycle in which ``corr_valid`` is high.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk_core``, ``abort_core``, ``clear_core``
     - in
     - 1 each
     - core clock, core abort and clear levels (no flop of the write side needs
       ``rst_core``)
   * - ``clk_sample``, ``rst_sample``, ``abort_sample``, ``clear_sample``
     - in
     - 1 each
     - sample clock, synchronized sample reset, sample abort and clear levels
   * - ``test_en``
     - in
     - 1
     - ``scan_en``
   * - ``out_valid``, ``out_ready``
     - in, out
     - 1 each
     - word offered, FIFO able to take it
   * - ``out_gain_i``, ``out_gain_q``, ``out_delay``, ``out_chain``, ``out_time``
     - in
     - 16, 16, 16, 6, 32
     - correction word
   * - ``corr_valid``, ``corr_gain_i``, ``corr_gain_q``, ``corr_delay``, ``corr_chain``,
       ``corr_time``
     - out
     - 1, 16, 16, 16, 6, 32
     - east port, registered
