Filter
^^^^^^

``ekf_engine`` runs one step of a four-state extended Kalman filter for the chain of each
visit. It reads the chain's record from ``state_ram``, starts the correlator at the
predicted delay, predicts the state to the visit time while the correlator runs, and after
``corr_done`` applies three scalar measurements, computes the correction for the apply
time, writes the record back and sends the correction word to ``corr_out``. Every value
of the filter is FP32 as defined in the arithmetic chapter, except the times, which are
32-bit integers.

The state is x = (g, phi, tau, w): gain, phase in radians, delay in sample periods and
phase drift in radians per sample period. P is its 4 x 4 covariance, of which the record
holds the upper triangle. The chain response is a = g e^{j phi}. The reference tap is after
the correction bank, so the measurement sees the uncorrected chain, and the filter never
feeds the applied correction back into its model.

Notation
~~~~~~~~

Each step below is one rounding of one unit, and the engine performs exactly these
operations in this order. [a b + c] is ``fma(a, b, c)`` with one rounding. [a b] is
[a b + (-0)], so that a product keeps its sign. [a + c] is [a 1 + c] and [a - c] is
[a 1 + (-c)]. A minus sign in front of an operand flips its sign bit. recip(v) is the
seed with two Newton steps, and recip1(v) stops after the first:

.. math::

   y_0 = \mathrm{seed}(v), \quad
   t = [-v\,y_0 + 1], \quad y_1 = [y_0\,t + y_0], \quad
   t = [-v\,y_1 + 1], \quad \mathrm{recip}(v) = [y_1\,t + y_1]

One step leaves a relative error of about 2^-17, which is enough for a gain, and saves
two FMA latencies in each update.

wrap(v) folds an angle into [-pi, pi). k = round([v C_inv]) with ties to even, then
v1 = [-k C_hi + v], v2 = [-k C_lo + v1], and wrap(v) = max(min(v2, C_pi), -C_pi).
fold(v) is the same without the final min and max and is used only in front of the
sine/cosine unit, whose input range has margin beyond pi.

.. list-table:: Constants
   :header-rows: 1

   * - Name
     - Value
     - FP32
   * - C_inv
     - 1/(2 pi)
     - 0x3E22F983
   * - C_hi
     - 2 pi rounded to FP32 (6.2831855)
     - 0x40C90FDB
   * - C_lo
     - 2 pi - C_hi (-1.7484556e-7)
     - 0xB43BBD2E
   * - C_pi
     - largest FP32 below pi (3.1415925)
     - 0x40490FDA
   * - C_frac
     - 2^-16
     - 0x37800000
   * - C_gate
     - 1/9, the inverse of the delay step gate
     - 0x3DE38E39

The configuration names below are the registers of the interface document. A visit uses
the copy of them that the engine takes when it starts the visit.

Delay convention and measurement model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator aligns the reference at the delay tau_c that the filter gives it, and r' is
the derivative of the aligned reference with respect to the delay. If the feedback lags
the reference by tau_c + e, then fb = a (r + e r') to first order, and with
X = sum r conj(r'):

.. math::

   C_p = \sum fb\,\overline{r} = a\,(E_r + e\,\overline{X}), \qquad
   C_d = \sum fb\,\overline{r'} = a\,(X + e\,E_d)

The prompt rows measure C_p / E_r. The delay row measures e from the part of C_d that the
prompt does not predict, using the chain response a_l = g_l e^{j phi_l} of the filter at
its linearization point:

.. math::

   z_D = \frac{\mathrm{Re}(C_d / a_l) - \mathrm{Re}(X)}{E_d}
   \approx e + \frac{g - g_l}{g_l}\Big(\frac{\mathrm{Re}(X)}{E_d} + e\Big)
   - (\phi - \phi_l)\,\frac{\mathrm{Im}(X)}{E_d}

Note that the sign of e and of the cross term follows from r' being a derivative with
respect to the delay and not to time. The delay row keeps its gain and phase terms. For a
carrier away from the band centre Im(X) is large, and a row without them books part of
the delay error as phase and converges several times more slowly.

Visit start
~~~~~~~~~~~

The engine takes a visit when it is idle, ``visit_ready`` is high and ``abort`` is low.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ``visit_take``, descriptor and configuration copied, record read issued
   * - 1
     - record loaded into registers 0 to 15
   * - 2
     - predicted delay to the converter
   * - 4
     - delay converted and clamped
   * - 5
     - ``corr_start`` with ``corr_delay_int`` and ``corr_delay_frac``, microsequence starts

The delay for the correlator is ``x_delay`` of the record when the chain's valid bit is
set, else ``init_delay``. It is converted with q = to_fixed(tau, 16 fraction bits,
32-bit saturation) and q is clamped to [-32 * 2^16, 32 * 2^16 - 1]. ``corr_delay_int`` is
q >> 16 (arithmetic) and ``corr_delay_frac`` is q mod 2^16. The clamp keeps at least 477
of the 512 samples inside the reference window, so the reference power falls by at most
7%. The filter uses the delay that the correlator actually used,
tau_c = [from_int(q) C_frac], which is exact.

Restart and prediction
~~~~~~~~~~~~~~~~~~~~~~

The chain restarts when its valid bit is clear, or when
(epoch - ``last_epoch``) mod 2^32 is 2^15 or more, which is 2^31 sample periods. A restart
loads x = (``init_gain``, ``init_phase``, ``init_delay``, ``init_drift``) and P as the
diagonal of the four initial variances with +0 off the diagonal, and there is no
prediction.

Otherwise the interval dt = (time - ``last_time``) mod 2^32 is computed in the integer
unit and converted once, d = from_int(dt), which is exact below 2^24. With
F = I + d e_1 e_3^T (the phase takes d times the drift), the prediction is
x = F x and P = F P F^T + Q d with Q the diagonal of ``q_gain`` to ``q_drift``:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - 1
     - phi = wrap([w d + phi])
   * - 2
     - n13 = [d p33 + p13]
   * - 3
     - p11 = [d p13 + p11] with the old p13, then p11 = [d n13 + p11]
   * - 4
     - p01 = [d p03 + p01], p12 = [d p23 + p12], p13 = n13
   * - 5
     - p00 = [q_gain d + p00], p11 = [q_phase d + p11], p22 = [q_delay d + p22],
       p33 = [q_drift d + p33]

Terms at the predicted state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are formed while the correlator runs, from the restarted or predicted state.
(s, c) = sincos(phi) from the sine/cosine unit.

.. list-table::
   :header-rows: 1

   * - Name
     - Operation
   * - gc, gs
     - [g c], [g s]
   * - ig
     - recip(g)
   * - cg, sg
     - [c ig], [s ig]
   * - tau_c, eh
     - [from_int(q) C_frac], [tau - tau_c]

Measurement
~~~~~~~~~~~

After ``corr_done`` the eight accumulators are converted with from_int: prompt
(Cp_r, Cp_i), derivative (Cd_r, Cd_i), cross (X_r, X_i), Er and Ed. If Er or Ed is less
than ``power_floor``, no measurement is applied and the visit goes on to the correction.
Otherwise:

.. list-table::
   :header-rows: 1

   * - Name
     - Operation
   * - iEr, iEd
     - recip(Er), recip(Ed)
   * - zI, zQ
     - [Cp_r iEr], [Cp_i iEr]
   * - cr, ci
     - [X_r iEr], [-X_i iEr] (conj(X) / Er)
   * - hI2
     - [gc cr + (-[gs ci])]
   * - hQ2
     - [gc ci + [gs cr]]
   * - yI
     - [zI - [eh hI2 + gc]]
   * - yQ
     - [zQ - [eh hQ2 + gs]]
   * - yD
     - [[[[cg Cd_r + [sg Cd_i]] - X_r] iEd] - eh]
   * - hD0, hD1
     - [[X_r iEd + eh] ig], [-X_i iEd]

The rows are H_I = (c, -gs, hI2, 0) with noise ``r_prompt``, H_Q = (s, gc, hQ2, 0) with
``r_prompt`` and H_D = (hD0, hD1, 1, 0) with ``r_delay``. All three are linearized at the
predicted state, and each innovation is moved to the state that its update starts from.
After the in-phase update with gain k, yQ = [-[H_Q k] yI + yQ] and yD = [-[H_D k] yI + yD].
After the quadrature update with its gain k, yD = [-[H_D k] yQ + yD]. Here
[H k] = [h2 k_2 + [h1 k_1 + [h0 k_0]]]. The three updates then equal one update of the
three rows together, to rounding. An update that reused the innovation of the predicted
state would count the same error twice, and an off-centre carrier then makes the phase and
drift ring from visit to visit.

Delay step
~~~~~~~~~~

The reset process noise lets the delay move by about 2e-5 sample periods between two
visits of a chain, while the prompt rows hold the carrier phase, phi - beta tau with
beta = Im(X) / E_r, to a few milliradians. A delay step of a tenth of a sample breaks
that prior by orders of magnitude. An update from it then moves the state along the
direction that the measurements hardly see, in which phase and delay change together, and
for a carrier away from the band centre it can move the delay away from the true value.
On a visit that is not an acquisition the engine therefore raises the delay variance to
what the delay innovation needs before the in-phase update:

.. math::

   p_{22} = \max\big(p_{22},\ [y_D\,[y_D\,C_{gate}] + (-r_{delay})]\big)

Here yD is the delay innovation at the predicted state. The variance changes only when
yD^2 exceeds nine times p22 + ``r_delay``, a three-sigma gate, so tracking within the
process noise is not affected. After a step the estimate moves most of the way to the
new delay in the first visit and then settles at the rate that ``r_delay`` and the
bandwidth of the signal about its centre give. With the 100 MHz carrier 60 MHz off the
band centre of the bench's numeric run, the model's delay goes 0.294, then 0.846,
0.899, 0.924, 0.942 and 0.954 after a step of the true delay from 0.3 to 0.9.

On a restart with bit 0 of ``control`` set, the visit acquires instead of running the two
prompt updates. (m, theta) = polar(zI, zQ) from the sine/cosine unit, g = m and
phi = theta, P keeps the initial covariance, and the delay row uses the acquired response:
cg = [zI im], sg = [zQ im] and ig = [m im], with im = recip([m m]). yD, hD0 and hD1 are
then formed as above and the delay update runs.

Scalar update
~~~~~~~~~~~~~

A row H = (h0, h1, h2, 0) with innovation y and noise r updates the state in this
order, for j and k from 0 to 3 and with p_kj = p_jk:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - 1
     - u_j = [p_j2 h2 + [p_j1 h1 + [p_j0 h0]]]
   * - 2
     - S = max([h2 u_2 + [h1 u_1 + [h0 u_0 + r]]], ``innov_min``)
   * - 3
     - k_j = [u_j recip1(S)]
   * - 4
     - x_j = [k_j y + x_j], then phi = wrap(phi)
   * - 5
     - p_jk = [-k_j u_k + p_jk] for j <= k
   * - 6
     - variance floor

In the delay update the phase of step 4 before its wrap, phi_u, is kept for the
correction.

The variance floor compares each p_ii with ``var_floor`` (less-than, NaN compares false).
For every i below the floor p_ii becomes ``var_floor`` and the off-diagonal terms of row
and column i become +0. The four comparisons use the values before any of them is
applied. The floor protects the next update from a variance that rounding has made
negative.

Correction
~~~~~~~~~~

The correction is taken at the apply time, time + ``apply_offset`` modulo 2^32, computed
in the integer unit. With ao = from_int(``apply_offset``) and phi_u the unwrapped phase of
the delay update (the wrapped phase of the prediction when the measurement was skipped):

.. list-table::
   :header-rows: 1

   * - Name
     - Operation
   * - phi_a
     - fold([w ao + phi_u])
   * - (sa, ca)
     - sincos(phi_a)
   * - gi, gq
     - [ca recip(g)], [-sa recip(g)]
   * - ``corr_gain_i``, ``corr_gain_q``
     - to_fixed(gi, 14, 16 bits), to_fixed(gq, 14, 16 bits)
   * - ``corr_delay``
     - to_fixed(-tau, 8, 16 bits)

Outcome of a visit
~~~~~~~~~~~~~~~~~~

The engine checks the 14 state and covariance words and gi and gq. A value is bad when its
exponent is all ones (infinite or NaN).

.. list-table::
   :header-rows: 1

   * - Case
     - Record written
     - Valid bit after
     - Correction sent
   * - measurement applied, every value finite
     - new state, ``last_time`` = time, ``last_epoch`` = epoch
     - set
     - yes
   * - power below the floor, no restart, every value finite
     - predicted state, times as above
     - set
     - yes
   * - power below the floor on a restart
     - none
     - clear
     - no
   * - any bad value
     - none (the old record stays)
     - clear
     - no
   * - ``abort`` during the visit
     - none
     - all 64 clear
     - no

A chain whose valid bit is clear restarts on its next visit and acquires there when
acquisition is on. ``visits`` counts the corrections sent.

Engine
~~~~~~

The engine is a register machine. Registers 0 to 15 hold the record in its word order and
load from ``state_ram`` in one cycle. The written record takes words 0 to 13 from them and
the two time words from the descriptor, so registers 14 and 15 serve as temporaries once
the interval and the age are formed. Registers 16 to 31 are temporaries, and registers 26
and 27 hold gi and gq at the end. Constants and the configuration copy are read-only
operands. A microsequence of 358 instructions drives ``FMA_COUNT``
FMAs, the sine/cosine unit, the reciprocal seed, the two converters, ``fp_misc`` and an
integer unit. The integer unit forms the interval, the apply time and the age test, and
compares the powers with ``power_floor`` with the same rule as the variance floor.

The microsequence is written as an assembly listing, ``ucode/ekf_program.asm``, and the ROM
``ekf_program`` is generated from it by ``python3 ucode/assemble.py``. You must change the
listing and never the ROM. ``python3 ucode/assemble.py --check`` exits with status 1 when the
ROM differs from what the listing gives. The assembler rejects an operand that the operand
stage cannot serve in its position.

.. list-table:: Microsequence
   :header-rows: 1

   * - Part
     - Runs
   * - restart test, prediction or initial state, terms at the predicted state
     - while the correlator runs
   * - wait for ``corr_done``, conversions, power test
     - every visit
   * - measurement, delay step test, in-phase, quadrature and delay updates
     - visits that are not acquisitions
   * - conversions, acquisition, delay update
     - acquisitions
   * - correction, variance floor of the delay update, phase wrap
     - after the delay update, or at once when the power is below the floor

The issue stage holds the next ``FMA_COUNT`` instructions and issues, in program order,
as many of them as are ready, and stops at the first that is not. An instruction is ready
when every source is written or reaches its result port in time, no earlier write to its
destination can land after its own, its unit is free and, for the units that share one
result port, that port is free in the cycle of its result. A counter for each register
gives the cycles until its pending result reaches its port. A result is taken from its
port into the operand registers in the cycle after issue, or, for an FMA result into an
FMA, straight into the unit one cycle later. A dependent FMA therefore issues
``FMA_LATENCY`` cycles after the FMA it waits for. Jumps, the wait for ``corr_done``, the
variance floor and the end issue alone. A jump waits for the flags that it tests, the
variance floor for every write to the covariance, and the end for every operation. The
sequence is the same for every ``FMA_COUNT``, so the results are too, and only the cycle
counts change.

.. list-table:: Unit latencies assumed by the schedule (parameters of ``ekf_engine``)
   :header-rows: 1

   * - Unit
     - Cycles from input to result
   * - ``fp_fma``
     - 4
   * - ``fp_sincos``
     - 31 (sine and cosine), 39 (magnitude and angle)
   * - ``fp_recip_seed``, ``fp_misc``, integer unit
     - 1
   * - ``fp_from_int``, ``fp_to_fixed``
     - 2

The sine/cosine unit writes its first result (sine, or magnitude) and one cycle later its
second (cosine, or angle) through the shared port, and no other operation on that port
may land in either cycle.

The register file, the operand registers of each lane, the configuration copy and the
readback register are clocked through ``cal_clock_gate``, with the enable forced high
while ``rst_core`` is asserted.

.. list-table:: Measured cycles, unit testbench, 104 visits
   :header-rows: 1

   * - ``FMA_COUNT``
     - ``visit_take`` to ``out_valid``, largest
     - ``corr_done`` to ``out_valid``, largest
   * - 1
     - 870
     - 343
   * - 2
     - 828
     - 302
   * - 3
     - 819
     - 293

All three stay within the busy time of 875 cycles. The largest values come from visits
that run the three updates. An acquisition or a visit below the power floor is shorter.

Abort and reset
~~~~~~~~~~~~~~~

``rst_core`` and ``abort`` stop the sequence at the next edge, drop every operation in
flight (the units are reset with the engine), clear all 64 chain-valid bits and return the
engine to idle with no write-back and no correction. A write-back or ``out_valid`` in the
cycle in which ``abort`` rises is suppressed. ``engine_idle`` is high from the cycle after
the abort is first seen. While ``abort`` is high the engine takes no visit. A readback is
served during an abort, and returns a valid bit of zero.

Readback
~~~~~~~~

A change of ``rb_req`` asks for the record of ``rb_chain``, which must be stable until
``rb_ack`` answers. The engine grants the read in the first cycle in which the filter does
not claim ``state_ram`` for the next cycle. The filter claims it for one cycle when it
takes a visit and for one when it writes back, so a request waits at most one cycle. Three
cycles after the grant ``rb_data`` and ``rb_valid`` (the chain's valid bit at that time)
are loaded and ``rb_ack`` is toggled to equal ``rb_req``. They hold until the next request.

``state_ram`` gives the clock pin of each of its two macros a gate of its own (ICGx4), enabled
by the chip enable that starts a record read, a write-back or a readback, so the macros see a
clock edge only in those cycles, a few a visit. ``scan_en`` opens both gates in scan shift. A
check in ``state_ram`` asserts, on both edges of the ungated clock, that each gate is open in
exactly the cycles in which the chip enable is asserted.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst``, ``test_en``, ``abort``
     - 1 each
     - in
     - ``clk_core``, ``rst_core``, ``scan_en``, abort level
   * - ``cfg``
     - 608
     - in
     - registers 0x01 to 0x13, register n in bits 32n - 1 to 32n - 32
   * - ``visit_ready``, ``visit_chain``, ``visit_time``, ``visit_epoch``, ``visit_dropped``
     - 1, 6, 32, 32, 16
     - in
     - waiting visit and its descriptor
   * - ``visit_take``
     - 1
     - out
     - takes the visit
   * - ``corr_start``, ``corr_delay_int``, ``corr_delay_frac``
     - 1, 8, 16
     - out
     - starts the correlator
   * - ``corr_done``, ``corr_acc``
     - 1, 384
     - in
     - accumulators, accumulator i in bits 48i + 47 to 48i
   * - ``out_valid``, ``out_ready``
     - 1 each
     - out, in
     - correction word handshake
   * - ``out_gain_i``, ``out_gain_q``, ``out_delay``, ``out_chain``, ``out_time``
     - 16, 16, 16, 6, 32
     - out
     - correction word
   * - ``ram_ce``, ``ram_we``, ``ram_addr``, ``ram_wdata``
     - 1, 1, 6, 512
     - out
     - ``state_ram`` port
   * - ``ram_rdata``
     - 512
     - in
     - ``state_ram`` read data, one cycle after the read
   * - ``rb_req``, ``rb_chain``
     - 1, 6
     - in
     - readback request toggle and chain
   * - ``rb_ack``, ``rb_valid``, ``rb_data``
     - 1, 1, 512
     - out
     - readback answer
   * - ``chain_valid``, ``visits``, ``dropped``, ``engine_idle``
     - 64, 32, 16, 1
     - out
     - status for the ring registers and the reset logic
