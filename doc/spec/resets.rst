Resets
^^^^^^

Each clock domain has its own reset port, and each can be asserted while the other two
domains run. Every port reset passes through a ``cal_reset_sync`` in its own domain, which
synchronizes both edges, so every functional flop sees the reset rise and fall at a clock
edge of its own domain. The synchronized resets ``rst_core``, ``rst_sample`` and
``rst_ring`` are active high and drive synchronous resets only. A reset that reached
synchronously reset flops and clock gate enables straight from the port could change them
in the middle of a cycle, cut a clock pulse short or corrupt an output word, and is
therefore never used.

The capture queue and the correction FIFO span the sample and core domains. A reset of
either of these domains aborts every visit in flight on both sides, and both sides stay
cleared until each has seen the other one cleared and the filter engine is idle. Two
status levels carry this between the domains, and each domain derives from them an abort
level that clears its part of the crossing.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``cal_reset_sync`` is two flops in series, with no asynchronous reset. The first samples
``!rst_n_in``, and the second drives ``rst_out``. The port reset is asserted and released
at any time, and ``rst_out`` follows it two or three edges later. In test mode ``rst_out`` is ``!rst_n_in`` directly, so the scan flops are reset from the port and the synchronizer's own flops, which are scan flops too, drive nothing while the chains shift.

Status handshake
~~~~~~~~~~~~~~~~

``cal_reset_ctrl`` holds the three reset synchronizers and one ``cal_link_state`` in each
of the sample and core domains. Each state machine drives a status level from a flop,
``sample_ready`` and ``core_ready``, which crosses to the other domain through a two-stage
``cal_sync``. Below, *own* is the domain of the state machine and *other* is the
synchronized status of the other domain.

.. list-table::
   :header-rows: 1

   * - State
     - Abort level
     - Next state
   * - ``down``
     - high
     - ``up`` when the own reset is released, the side is idle and the side is settled
   * - ``up``
     - high
     - ``run`` when *other* is high
   * - ``run``
     - low
     - ``down`` when *other* is low

The own reset forces ``down`` from any state. The core side is idle when ``engine_idle``
from ``ekf_engine`` is high, and the sample side is always idle.

The status level rises on the move to ``up`` and falls on the move to ``down``. Once it
has risen it stays high for at least four own cycles, even if the own reset arrives sooner,
and the other side then sees the rise and the fall in order.

A side in ``down`` is settled when its status has been low for four own cycles in which
the side had already seen *other* low since it last was in ``run``. The four cycles are
needed for two reasons:

- Four core cycles (4.71 ns at 850 MHz, 4.00 ns at 1,000 MHz) exceed one sample period
  (2.03 ns) by far more than a flop's setup and hold window, so the synchronizer of the
  other side samples every low and every high level of the status cleanly at least once.
  At 850 MHz they span two sample periods, at 1,000 MHz 1.97, and one clean sample is all
  that the other side needs to see each level in order.
- The clear level rises with the first sight of *other* low, and every crossing pointer of
  the side is at zero at least one full cycle before the status rises. The commit count is
  the slowest and reaches zero two edges after ``clear_sample``, through the input stage of
  ``cap_write``.

A side that has run must see the other side drop after it stopped, so a reset of either
side always brings both through ``down``. A side that has not run since it last saw the
other side low keeps that sight through a further own reset, because its pointers are still
at zero. This is needed when one side is reset while the other waits in ``up``, since the
waiting side never drops its status by itself. Neither side waits on a level that the other
may have missed, and the handshake completes for a reset that reaches ``rst_sample`` or
``rst_core`` for a single cycle.

Each domain gets two levels from its state machine. The abort level is high in every state
but ``run``, and it stops the units of the domain at once. The clear level is high while the
abort level is high and *other* is low, that is while the other side is known to have
stopped. The pointers that cross between the domains go to zero only on the clear level, so
a side that still runs never sees a pointer of the other side step back.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Goes to
     - Effect while high
   * - ``abort_sample``
     - sample
     - ``cap_write``, ``corr_out`` read side
     - open visit dropped, west inputs ignored, no word read from the correction FIFO
   * - ``clear_sample``
     - sample
     - ``cap_write``, ``corr_out`` read side
     - commit count and correction FIFO read pointer held at zero
   * - ``abort_core``
     - core
     - ``cap_read``, ``corr_engine``, ``ekf_engine``, ``corr_out`` write side
     - stream stopped, visit abandoned with no write-back or correction, chain-valid bits
       cleared, ``out_ready`` low
   * - ``clear_core``
     - core
     - ``cap_read``, ``corr_out`` write side
     - take and release counts held at zero with no slot release, correction FIFO write
       pointer held at zero

A committed visit that the core has not finished is lost with the commit count, and the
core never releases it. A side raises its status only after its own pointers are at zero,
and it leaves its abort only when it sees the status of the other side high, so each side
reads only zero pointers from the other when it starts again. Words that were
in the correction FIFO before the abort may still appear at the east port up to the first
cycle in which ``abort_sample`` is high, and never later.

The core cannot tell a sample reset from any other abort, and it clears all 64 chain-valid
bits on every abort. This is needed because a sample reset also clears the sample counter,
so the epoch of the next visit cannot be compared with the epoch of a stored record.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Sample domain
     - Core domain
     - Ring domain
   * - ``rst_sample_n``
     - all control registers cleared, sample counter and dropped count to zero, then
       aborted until the handshake ends
     - aborted until the handshake ends, chain-valid bits cleared, configuration and
       readback unaffected
     - none, except that ``core_ready`` falls for five core cycles as the sample side drops.
       The node sees it low for one ``clk_ring`` cycle at most, and a status read or readback
       request at that moment may be answered with status 0x84
   * - ``rst_core_n``
     - aborted until the handshake ends, sample counter and dropped count kept
     - all control registers cleared, chain-valid bits cleared, configuration copy back to
       its reset values until the ring node sends it again, then aborted until the
       handshake ends
     - the ring passes through and the configuration registers keep their values. Status
       reads and readback requests are answered with status 0x84 while the ring side sees
       ``core_ready`` low, a readback in flight is cut off, and the configuration is sent
       to the core again within 24 ring cycles after ``core_ready`` rises
   * - ``rst_ring_n``
     - none
     - no abort, the configuration copy follows the ring registers back to their reset
       values, a readback that the filter is still serving is answered and the answer is
       ignored
     - ring pass-through stops while asserted and restarts after, configuration registers
       back to their reset values

The state memory and the capture macros are never cleared. The chain-valid bits mark the
records that hold data, and the commit count marks the slots that hold visits.

Clock gates
~~~~~~~~~~~

The enable of every ``cal_clock_gate`` that clocks a flop with a reset is forced high while
the reset of its domain is asserted. The gate latches its enable while the clock is low, so
a flop behind it receives its first clock edge with reset one edge after the synchronized
reset rises, the same edge as an ungated flop. Gates in front of flops with no reset are not
forced, because a forced load could overwrite a correction word that the other domain is
still reading. The gates of the SRAM clock pins are not forced either, because the macros hold
no reset state.

Minimum lengths
~~~~~~~~~~~~~~~

A port reset must stay low for at least the number of cycles below, counted in the clock
of its own domain. Two cycles are enough for the synchronizer, which may lose one cycle at
each edge, to pass the reset for at least one cycle, and one cycle of the synchronized
reset clears every flop, those behind clock gates included. The rest is margin. The status
handshake holds each status level long enough to be seen and waits for the answer of the
other side, so it adds no length. The other columns give the same time in the other clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``clk_core`` cycles
     - ``clk_sample`` cycles
     - ``clk_ring`` cycles
     - Derivation
   * - ``rst_core_n``
     - 6
     - 3.5
     - 0.7
     - 2 synchronizer, 4 margin
   * - ``rst_sample_n``
     - 7
     - 4
     - 0.8
     - 2 synchronizer, 2 margin
   * - ``rst_ring_n``
     - 34
     - 20
     - 4
     - 2 synchronizer, 2 margin

A shorter low pulse may be seen or missed. A pulse that the synchronizer passes for one
cycle has the full effect of the reset, including the handshake on both sides, and a
missed pulse clears nothing. At power-up all three resets must be asserted
together, each for at least its minimum length, while every clock runs.

Recovery
~~~~~~~~

After the last reset port of the sample and core domains rises, ``abort_sample`` falls
within 16 sample cycles, provided that ``engine_idle`` is high. The west port accepts a visit strobe in the first port cycle
whose abort flag is low (capture chapter), and a strobe or sample before that is ignored
and not counted. A visit that is open when the abort rises is dropped, and a visit whose
strobe came before the abort fell is not opened later. ``corr_valid`` stays low until both
sides run again, and the first correction after a reset comes from a visit that opened
after it.

A ring reset stops nothing in the capture path. Visits go on, and a visit that the filter
starts after the ring reset uses the configuration reset values until the ring writes new
ones.

Reset controller ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Use
   * - ``clk_core``, ``clk_sample``, ``clk_ring``
     - in
     -
     - clocks
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_ring_n``
     - in
     - port
     - reset ports
   * - ``test_mode``
     - in
     - static
     - bypasses the synchronizers
   * - ``engine_idle``
     - in
     - core
     - from ``ekf_engine``
   * - ``rst_core``, ``rst_sample``, ``rst_ring``
     - out
     - own
     - synchronized resets, active high
   * - ``abort_core``, ``clear_core``
     - out
     - core
     - abort and clear levels of the core domain
   * - ``abort_sample``, ``clear_sample``
     - out
     - sample
     - abort and clear levels of the sample domain
   * - ``core_ready``
     - out
     - core
     - status level of the core side, to ``ring_node``
