Capture
^^^^^^^

``cap_write`` takes the west port on ``clk_sample`` and fills the capture buffer with whole
visits. The buffer has two slots of 512 feedback and 512 reference samples. A visit is
written into the slot at the head of the queue, and it is handed to the core only when all
512 samples are in. A visit that is cut short or flagged invalid is dropped by moving the
write pointer back to where the visit began, so the core never sees it. Every west input
is registered before use, and the visit control works on the registered values one cycle
later.

Port cycles
~~~~~~~~~~~

The rules below are stated in port cycles. Port cycle *n* is the ``clk_sample`` cycle
whose closing edge samples the west inputs, and the visit control acts on the registered
copy at the next edge. ``abort_sample``, ``clear_sample`` and ``rst_sample`` are
registered at the same edge as the inputs, and a port cycle with ``abort_sample`` or
``rst_sample`` set is discarded whole. The commit count is held at zero in the port cycles
with ``clear_sample`` set. The release
count of a port cycle is the output of the release synchronizer after its closing edge,
and its counter value is the sample counter after that edge.

Visits
~~~~~~

A visit opens in a port cycle that is not discarded and in which ``cap_visit`` is high. It
takes ``cap_visit_chain`` and ``cap_visit_time`` from that cycle. Its samples are the first
512 port cycles with ``cap_valid`` high, counting from the cycle of the strobe itself, so
a strobe with ``cap_valid`` high brings sample 0. The visit is complete in the cycle of its
512th sample (sample 511).

An open visit is dropped, and its samples are discarded, when one of these happens before
it is complete or in the cycle in which it would complete:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
     - Counted
   * - ``cap_visit_invalid`` high in any cycle from the strobe up to and including the
       cycle of sample 511
     - dropped
     - no
   * - ``cap_visit`` high again (the strobe arrives with the old visit short of 512
       samples, including the cycle that would have brought sample 511)
     - dropped, and the new visit opens in the same cycle
     - no
   * - a discarded port cycle (abort or reset, reset chapter)
     - dropped
     - no
   * - no free slot at the strobe
     - the visit never opens
     - yes

``cap_visit_invalid`` in the cycle of a strobe applies to the visit that this strobe
opens, so that visit is dropped at once. ``cap_visit_invalid`` while no visit is open,
samples while no visit is open, and samples after sample 511 are ignored. A strobe that
finds no free slot is counted whether or not ``cap_visit_invalid`` is also high, and the
samples that follow it are ignored until the next strobe.

Write pointer and commit pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is a queue of slots with a write pointer and a read pointer, each with a wrap
bit, as in the checkpointed FIFO of the FIFO series (sections Micro-architecture and RTL
sketch). The unit of the queue is a whole visit, so the pointers are 2-bit counts: bit 0
is the slot and bit 1 the wrap bit. ``cap_write`` keeps three counts:

.. list-table::
   :header-rows: 1

   * - Count
     - Width
     - Meaning
   * - commit count
     - 2
     - visits committed, modulo 4, sent to the core as ``commit_gray``
   * - word address
     - 8 + 1
     - next word of the open visit, and which half of that word is next
   * - release count
     - 2
     - ``release_gray`` from ``cap_read``, through a two-stage ``cal_sync``, in binary

Only one visit is open at a time, and it always fills the slot that follows the last
committed visit. The checkpoint that the reference saves when a guess is made is therefore
the commit count itself: opening a visit clears the word address, and dropping it clears
the word address again, which restores the write pointer to the saved value in one cycle.
The data already written into the slot stays in the macros and is overwritten by the next
visit.

The slot at the commit count is free when the commit count and the release count do not
differ in the wrap bit alone, that is when ``commit ^ release != 2'b10``. The release
count is the one registered with the strobe's port cycle, so a slot released in that
cycle counts as free. This is the full-boundary rule of *FIFO mono-horloge : pointeurs et
politiques aux limites* (section Distinguer requête et acceptation aux limites): a push at
full is accepted when a pop is accepted in the same cycle. A strobe that drops an open
visit reuses that visit's slot and never finds the buffer full.

When a visit completes, its last word is written into ``cap_ram`` and ``commit_gray``
changes, both at the second edge after the closing edge of the port cycle of sample 511. ``commit_gray`` is the Gray code of the commit count,
taken straight from a register. The release count must never run ahead of the commit
count or fall more than two behind it. ``cap_write`` does not check this, and the reference
model reports a violation as an error.

Sample storage
~~~~~~~~~~~~~~

Samples 2\ *w* and 2\ *w* + 1 of a visit form word *w* of its slot, with sample 2\ *w* in
bits 31:0. ``cap_write`` holds the even sample and writes the word when the odd sample
arrives, so a visit makes 256 writes to each of ``wr_fb`` and ``wr_ref``, at word
addresses 0 to 255 in order. ``cap_ram`` puts words 0 to 127 in the low macro and words 128
to 255 in the high macro of the slot. The write mask is all ones.

Visit descriptor
~~~~~~~~~~~~~~~~

Each slot has its own descriptor registers, ``desc_chain``, ``desc_time``, ``desc_epoch``
and ``desc_dropped``, with the fields of the visit descriptor table. They are loaded at the
edge that opens the visit, 512 samples or more before its commit, and are not touched
again until a later visit opens in the same slot, which cannot happen before the slot is
released. ``cap_read`` may therefore read them at any time between the commit and the
release.

The 48-bit sample counter is cleared by ``rst_sample`` and counts every ``clk_sample``
cycle after that, modulo 2^48. A port cycle's counter value is 0 when ``rst_sample`` is
sampled high at its closing edge, and the value of the previous port cycle plus one
otherwise. ``desc_epoch`` is bits 47:16 of the value of the strobe's port cycle.

The dropped count is 16 bits wide, saturates at 65535 and is cleared only by
``rst_sample``. It counts strobes that find no free slot. ``desc_dropped`` is the count as
it stands when the visit opens. No strobe can be counted while the visit is open, because
any strobe would drop it, so this is also the count at the visit's commit.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - closing edge of port cycle *n*
     - west inputs, abort flag and reset flag registered, sample counter at its value for
       port cycle *n*, release count of port cycle *n* at the synchronizer output
   * - first edge after
     - visit control: descriptor loaded (strobe), even sample held, write registers loaded
       (odd sample), commit count advanced (sample 511)
   * - second edge after
     - word written into ``cap_ram``, ``commit_gray`` changes (sample 511)
   * - then
     - ``cap_read`` sees the commit after its two-stage synchronizer

From the end of the port cycle of sample 511 to the commit seen by the core takes two
sample periods and at most three core periods (7.6 ns, 6.5 core cycles).

Clock gating
~~~~~~~~~~~~

The held even samples and the write data registers are clocked through two
``cal_clock_gate`` cells, enabled only in the cycles in which they load. Their test enable
is ``scan_en``. The input registers, the
counters, the pointers and the descriptor registers are on the ungated clock. The input,
held sample, write data and descriptor registers have no reset.

Each clock pin of the eight capture macros has a gate of its own in ``cap_ram``, so that a
macro sees a clock edge only in a cycle in which it is accessed. The write clock gate of a
macro is enabled by that macro's write enable, and each read clock gate by its macro's read
enable, so the gate and the macro sample the same access at the same edge. In scan shift
``scan_en`` opens every gate. The gates are the strong single-stage size (ICGx4), because
they replace the last buffer of the macros' early clock branches. A check in ``cap_ram``
asserts, on both edges of the ungated clock, that each gate is open in exactly the cycles in
which its macro is accessed.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``, ``rst``, ``abort``, ``clear``, ``test_en``
     - in
     - 1 each
     - ``clk_sample``, synchronized sample reset, ``abort_sample``, ``clear_sample``,
       ``scan_en``
   * - ``cap_valid``, ``cap_fb_data``, ``cap_ref_data``
     - in
     - 1, 32, 32
     - west samples
   * - ``cap_visit``, ``cap_visit_chain``, ``cap_visit_time``, ``cap_visit_invalid``
     - in
     - 1, 6, 32, 1
     - west visit strobe
   * - ``wr_en``, ``wr_slot``, ``wr_addr``, ``wr_fb``, ``wr_ref``
     - out
     - 1, 1, 8, 64, 64
     - write port of ``cap_ram``
   * - ``commit_gray``
     - out
     - 2
     - commit count, Gray code, to ``cap_read``
   * - ``release_gray``
     - in
     - 2
     - release count, Gray code, from ``cap_read`` (synchronized inside)
   * - ``desc_chain``, ``desc_time``, ``desc_epoch``, ``desc_dropped``
     - out
     - 2 x (6, 32, 32, 16)
     - descriptor of slot 0 in the low half, slot 1 in the high half

Reference model
~~~~~~~~~~~~~~~

``model/capture.py`` reproduces the visit control exactly. It takes one record per port
cycle (the west inputs, the abort flag, ``rst_sample`` and the visible release count) and
returns each visit that opened, with its slot, descriptor, samples and fate (committed,
released, abandoned by an abort, or dropped with its reason), and the dropped count. It
can also release each committed visit a fixed number of cycles after its commit, in place
of a recorded release count, for tests in which the core is not simulated.

Memory models
~~~~~~~~~~~~~

The project's simulation models of the two macros follow the pins of their LEF views. A
write stores the bits whose mask bit is set, and a read returns the stored word one cycle
after the clock edge. A port whose enable is low keeps its read data, and so does a port whose
clock is gated. No consumer relies on read data changing without a read. The models make the
four-state simulation show misuse:

.. list-table::
   :header-rows: 1

   * - Case
     - ``fakeregfile_128x64``
     - ``fakeram7_64x256``
   * - read of the word being written, at the same time step
     - the written bits read as X, the others as stored
     - not possible, one port
   * - write cycle
     - read port unaffected
     - read data becomes X
   * - unknown enable or address on a write
     - the masked bits of the word, or of every word when the address is unknown,
       become X
     - the word, or every word, becomes X
   * - unknown enable or address on a read
     - read data becomes X
     - read data becomes X
   * - unknown mask bit
     - that bit becomes X
     - no mask
