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
at any time, and ``rst_out`` follows it two or three edges later. In test mode
``rst_out`` is ``!rst_n_in`` directly, so the scan flops are reset from the port and the
synchronizer flops stay out of the scan chains.

Status handshake
~~~~~~~~~~~~~~~~

``cal_reset_ctrl`` holds the three reset synchronizers and one small state machine in each
of the sample and core domains. Each state machine drives a status level, ``sample_ready``
and ``core_ready``, which crosses to the other domain through a two-stage ``cal_sync``.
Below, *own* is the domain of the state machine and *other* is the synchronized status of
the other domain.

.. list-table::
   :header-rows: 1

   * - State
     - Status level
     - Next state
   * - ``run``
     - high
     - ``init`` when the own reset is asserted, ``ack`` when *other* is low
   * - ``init``
     - low
     - ``up`` when the own reset is released, the side is idle and *other* has been seen
       low since the state was entered
   * - ``up``
     - high
     - ``run`` when *other* is high, ``init`` when the own reset is asserted
   * - ``ack``
     - low
     - ``run`` when *other* is high and the side is idle, ``init`` when the own reset is
       asserted

The own reset forces ``init`` from any state. The side that is reset waits in ``init``
until the other side has answered by dropping its level, and the side that answers waits
in ``ack`` until the reset side is up again. Neither level can therefore rise before both
sides have cleared, and neither waits on an event that the other may have missed. The core
side is idle when ``engine_idle`` from ``ekf_engine`` is high. The sample side is always
idle.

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
core never releases it. Both sides pass through their clear level before either leaves its
abort, so each reads only zero pointers from the other when it starts again. Words that were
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
     - none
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
still reading.

Minimum lengths
~~~~~~~~~~~~~~~

A port reset must stay low for at least the number of cycles below, counted in the clock
of its own domain. The length covers the synchronizer, which may lose one cycle at each
edge, one cycle for the clock gates, and the time that the other domain needs to capture
the status level. The status handshake itself is self-timed and adds no length. The other
columns give the same time in the other clocks.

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
     - 2 synchronizer, 1 gate, 3 for ``core_ready`` low to span one sample period
   * - ``rst_sample_n``
     - 7
     - 4
     - 0.8
     - 2 synchronizer, 1 gate, 1 for ``sample_ready`` low to span one core period
   * - ``rst_ring_n``
     - 34
     - 20
     - 4
     - 2 synchronizer, 1 gate, 1 margin

A shorter low pulse may be seen or missed, and either outcome leaves the block consistent
except that a missed reset clears nothing. At power-up all three resets must be asserted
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
