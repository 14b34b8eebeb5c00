Correlator
^^^^^^^^^^

The correlator turns one committed capture slot into eight 48-bit sums for the filter.
``cap_read`` hands the oldest committed visit to the filter and, on ``corr_start``, reads
the slot out of ``cap_ram`` as one stream of 515 beats. ``corr_engine`` aligns the
reference to the feedback with a four-tap cubic Farrow interpolator, forms the aligned
reference r[n] and its derivative r'[n] with respect to the delay, and accumulates the
prompt, derivative, cross and power terms at one sample per core cycle. Both units run on
``clk_core``. All arithmetic is in integers and is reproduced bit for bit by the
reference model's ``correlate`` function.

Delay convention
~~~~~~~~~~~~~~~~

The feedback lags the reference by the delay tau, in sample periods:

.. math::

   \tau = d + \mu, \qquad d = \texttt{corr\_delay\_int}, \qquad
   \mu = \texttt{corr\_delay\_frac} / 2^{16}

``corr_delay_int`` is signed 8 bits and ``corr_delay_frac`` unsigned 16 bits, so mu is in
[0, 1). The aligned reference is r[n] = ref(n - tau), and r'[n] = dr/dtau, which is minus
the time derivative of the reference at n - tau. The filter clamps ``corr_delay_int`` to [-32, 31] before it starts the
correlator. The correlator itself accepts the whole 8-bit range and takes every reference
index outside 0 to 511 as zero.

Visit hand-over
~~~~~~~~~~~~~~~

``cap_read`` synchronizes ``commit_gray`` from the sample domain through a two-stage
``cal_sync`` and converts it to a binary commit count. It keeps two 2-bit binary counts of
its own, the take count (visits handed to the filter) and the release count (slots given
back), and sends the release count to the sample domain in Gray code as
``release_gray``. The slot of a visit is bit 0 of its count.

``visit_ready`` is asserted when a committed visit is waiting and no taken visit is still
held, that is when the commit count differs from the take count and the take count equals
the release count. While ``visit_ready`` is high the ``visit_*`` outputs carry the
descriptor of slot ``visit_slot``. The descriptor registers of ``cap_write`` belong to the
sample domain, and ``cap_read`` loads them into its own output registers only while their
slot is committed, when they are stable. A ``visit_take`` pulse while ``visit_ready`` is
high advances the take count, and ``visit_ready`` falls in the next cycle. A
``visit_take`` while ``visit_ready`` is low is ignored.

``corr_start`` may follow ``visit_take`` from the next cycle on. It starts the stream of
the held slot. ``cap_read`` ignores a ``corr_start`` while no visit is held or while a
stream is running, and ``corr_done`` then does not follow. The filter must therefore send
exactly one ``corr_start`` for each taken visit.

The slot is released when the data of the stream's last beat has been read from the
macros. ``release_gray`` changes at the end of cycle 516 after ``corr_start`` (see the
timing table), before the engine has finished, so the sample side can start refilling the
slot while the last products are accumulated.

Sample stream
~~~~~~~~~~~~~

The stream is 515 beats long, with ``stream_valid`` high in every one of them and no gap.
The three prefill beats load the interpolator's tap line, and the following 512 beats carry
feedback samples 0 to 511. Beat *j* (0 to 514) carries:

.. list-table::
   :header-rows: 1

   * - Signal
     - Beat *j*
   * - ``stream_valid``
     - 1
   * - ``stream_first``
     - 1 at *j* = 3, the beat of fb[0]
   * - ``stream_last``
     - 1 at *j* = 514, the beat of fb[511]
   * - ``stream_fb[31:0]``
     - fb[*j* - 3], zero for *j* < 3
   * - ``stream_ref[31:0]``
     - ref[*j* - 2 - *d*], zero where the index is outside 0 to 511

At beat *j* = *n* + 3 the engine therefore holds the four taps of output sample *n*.
With m = n - d they are:

.. list-table::
   :header-rows: 1

   * - Tap
     - Sample
     - Source
   * - a
     - ref[m + 1]
     - ``stream_ref`` of this beat
   * - b
     - ref[m]
     - ``stream_ref`` one beat earlier
   * - c
     - ref[m - 1]
     - two beats earlier
   * - e
     - ref[m - 2]
     - three beats earlier

The interpolation point m - mu lies between taps b and c, the two inner taps.

``cap_read`` reads each 64-bit word once. Sample *k* of a slot is in word *k*/2, in bits
31:0 for even *k* and bits 63:32 for odd *k*. A beat with an even sample index reads its
word, sends bits 31:0 and keeps bits 63:32, which the next beat sends. Beat 0 of the
reference also reads when its sample index is odd, and sends bits 63:32. The feedback and
reference ports read independently, and ``stream_*`` is registered in ``cap_read``.

Interpolator
~~~~~~~~~~~~

The interpolator is the cubic Lagrange polynomial through the four taps, evaluated at
m - mu and written as a Farrow polynomial in mu. The I and Q components are interpolated
separately by the same arithmetic. From the taps (a, b, c, e) of one component the
engine forms three integer coefficients:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Definition
     - Width (signed)
   * - k1
     - -2a - 3b + 6c - e
     - 20 bits
   * - k2
     - a - 2b + c
     - 18 bits
   * - k3
     - -a + 3b - 3c + e
     - 19 bits

With them the polynomial and its derivative are

.. math::

   r = b + k_1 \frac{\mu}{6} + k_2 \frac{\mu^2}{2} + k_3 \frac{\mu^3}{6}, \qquad
   r' = \frac{dr}{d\mu} = \frac{k_1}{6} + k_2 \mu + k_3 \frac{\mu^2}{2}

so r equals b at mu = 0 and c at mu = 1. The fractions are held as five unsigned weights
with 18 fraction bits, computed once per visit from f = ``corr_delay_frac``. Every shift
is arithmetic (floor), and every rounding adds half an output step before the shift:

.. list-table::
   :header-rows: 1

   * - Weight
     - Value
     - Computation
     - Width
   * - w_a
     - mu/6
     - (f * 174763 + 2^17) >> 18
     - 16 bits
   * - w_b
     - mu^2/2
     - (f * f + 2^14) >> 15
     - 17 bits
   * - w_c
     - mu^3/6
     - (w_b * w_a + 2^16) >> 17
     - 16 bits
   * - w_d
     - mu
     - f * 4
     - 18 bits
   * - w_e
     - 1/6
     - 43691
     - 16 bits

The interpolated values are rounded to whole input steps:

.. math::

   r = (b \cdot 2^{18} + k_1 w_a + k_2 w_b + k_3 w_c + 2^{17}) \gg 18

   r' = (k_1 w_e + k_2 w_d + k_3 w_b + 2^{17}) \gg 18

The sums are exact in 38 bits. Over every tap value and every f, r lies in
[-40960, 40959] (17 bits signed) and r' in [-76458, 76458] (18 bits signed). The
weights differ from the exact fractions by less than one unit of 2^-18, so the
interpolation error of the cubic itself dominates.

Accumulators
~~~~~~~~~~~~

The engine forms the complex products of every output sample exactly and adds them into
eight 48-bit signed accumulators. Sample *n* = 0 loads each accumulator and samples 1 to
511 add to it. No scaling is applied, so the sums are in units of one feedback step times
one reference step.

.. list-table::
   :header-rows: 1

   * - Index
     - Accumulator
     - Sum over n = 0 to 511
     - Bound of the magnitude
   * - 0
     - prompt I
     - fb_I r_I + fb_Q r_Q
     - 1.38e12
   * - 1
     - prompt Q
     - fb_Q r_I - fb_I r_Q
     - 1.38e12
   * - 2
     - derivative I
     - fb_I r'_I + fb_Q r'_Q
     - 2.57e12
   * - 3
     - derivative Q
     - fb_Q r'_I - fb_I r'_Q
     - 2.57e12
   * - 4
     - cross I
     - r_I r'_I + r_Q r'_Q
     - 3.21e12
   * - 5
     - cross Q
     - r_Q r'_I - r_I r'_Q
     - 3.21e12
   * - 6
     - reference power
     - r_I^2 + r_Q^2
     - 1.72e12
   * - 7
     - derivative power
     - r'_I^2 + r'_Q^2
     - 5.99e12

Accumulators 0 to 5 are the real and imaginary parts of the sums of fb conj(r),
fb conj(r') and r conj(r'). The largest bound, 2 * 76458^2 * 512, is below 2^43, so no
accumulator can overflow its 48 bits. ``corr_acc`` carries accumulator *i* in bits
48\ *i* + 47 to 48\ *i* and holds it from ``corr_done`` until the next ``corr_start``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The weights take three cycles from ``corr_start`` and are ready before the first beat. The
datapath has four register stages between the stream and the accumulators:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
   * - coefficient
     - k1, k2, k3 and tap b of both components, feedback sample
   * - Farrow product
     - the six products of each component, tap b, feedback sample
   * - interpolated
     - r and r' of both components, feedback sample
   * - complex product
     - the 16 real products

Each accumulator adds or subtracts two registered products in a single cycle, with the
load of sample 0 as its operand select. This one-cycle loop is not pipelined. Counting the
cycle of ``corr_start`` as cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``corr_start`` with ``corr_delay_int`` and ``corr_delay_frac``
   * - 1
     - read of beat 0 issued to ``cap_ram``
   * - 3
     - beat 0 on the stream, weights ready
   * - 6
     - beat 3 (``stream_first``, fb[0])
   * - 516
     - data of beat 514 returned from ``cap_ram``, ``release_gray`` advances at the end of the cycle
   * - 517
     - beat 514 (``stream_last``, fb[511])
   * - 521
     - last accumulation
   * - 522
     - ``corr_done`` pulse, ``corr_acc`` final

The latency from ``corr_start`` to ``corr_done`` is 522 cycles, within the 528-cycle budget
of the correlation.

Clock gating
~~~~~~~~~~~~

The datapath registers of ``corr_engine`` (weights, tap line and the four stages) are
clocked through one ``cal_clock_gate`` that is enabled from ``corr_start`` until
``corr_done``. The accumulators have a second gate, enabled only in the cycles in which
they load or add. Both enables are forced high while ``rst_core`` is asserted, and the test
enable of both gates is ``scan_en``. The datapath registers have no reset. The control
registers (busy flag, window flag and the valid, first and last bits of each stage) are on
the ungated clock and are reset.

Reset and abort
~~~~~~~~~~~~~~~

``rst_core`` and ``abort`` stop both units at once. ``cap_read`` stops any stream, clears
``visit_ready`` and the stream outputs, and ignores ``visit_take`` and ``corr_start``. It
asserts no read enable and does not release the slot in use. The take count and
``release_gray`` hold their values until ``clear`` (``clear_core`` of the reset chapter)
is asserted, and only then return to zero. The sample side sees the release count move
backwards only while it is stopped and its own commit count is cleared. ``corr_engine`` clears its
control registers, and no ``corr_done`` follows. The accumulators keep whatever they hold
and are not valid until the next ``corr_done``.

Ports
~~~~~

``cap_read``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst``, ``abort``
     - 1 each
     - in
     - ``clk_core``, ``rst_core``, ``abort_core``
   * - ``commit_gray``
     - 2
     - in
     - commit count from ``cap_write``, Gray code, sample domain
   * - ``desc_chain``, ``desc_time``, ``desc_epoch``, ``desc_dropped``
     - 12, 64, 64, 32
     - in
     - descriptors of slots 0 and 1, slot 1 in the upper half, sample domain
   * - ``release_gray``
     - 2
     - out
     - release count, Gray code
   * - ``visit_ready``, ``visit_slot``
     - 1 each
     - out
     - committed visit waiting and its slot
   * - ``visit_chain``, ``visit_time``, ``visit_epoch``, ``visit_dropped``
     - 6, 32, 32, 16
     - out
     - its descriptor
   * - ``visit_take``, ``corr_start``
     - 1 each
     - in
     - pulses from the filter
   * - ``corr_delay_int``
     - 8
     - in
     - integer delay d, signed, read with ``corr_start``
   * - ``rd_fb_en``, ``rd_fb_slot``, ``rd_fb_addr``
     - 1, 1, 8
     - out
     - feedback read port of ``cap_ram``
   * - ``rd_fb_data``
     - 64
     - in
     - feedback read data
   * - ``rd_ref_en``, ``rd_ref_slot``, ``rd_ref_addr``
     - 1, 1, 8
     - out
     - reference read port of ``cap_ram``
   * - ``rd_ref_data``
     - 64
     - in
     - reference read data
   * - ``stream_valid``, ``stream_first``, ``stream_last``
     - 1 each
     - out
     - beat flags
   * - ``stream_fb``, ``stream_ref``
     - 32 each
     - out
     - beat samples

``corr_engine``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst``, ``abort``, ``test_en``
     - 1 each
     - in
     - ``clk_core``, ``rst_core``, ``abort_core``, ``scan_en``
   * - ``corr_start``
     - 1
     - in
     - start pulse
   * - ``corr_delay_frac``
     - 16
     - in
     - fraction f, read with ``corr_start``
   * - ``stream_valid``, ``stream_first``, ``stream_last``, ``stream_fb``, ``stream_ref``
     - 1, 1, 1, 32, 32
     - in
     - stream from ``cap_read``
   * - ``corr_done``
     - 1
     - out
     - one-cycle pulse
   * - ``corr_acc``
     - 384
     - out
     - the eight accumulators
