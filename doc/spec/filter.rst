Filter
^^^^^^

``ekf_engine`` runs one step of a four-state extended Kalman filter for the chain of each
visit. It reads the chain's record from ``state_ram``, starts the correlator at the
predicted delay, predicts the state to the visit time while the correlator runs, and after
``corr_done`` applies three scalar measurements, computes the correction for the apply
time, writes the record back and sends the correction word to ``corr_out``. An outlier gate
decides at the end of the visit whether the new record and the correction are kept. Every
value of the filter is FP32 as defined in the arithmetic chapter, except the times, which
are 32-bit integers.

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
   * - C_prompt
     - 32, the limit of the prompt rows' normalized innovation
     - 0x42000000
   * - C_check
     - 0.375, the relative limit of the check of an acquired chain
     - 0x3EC00000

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

Outlier gate
~~~~~~~~~~~~

A measurement that does not describe the chain, because the chain's delay lies beyond the
capture window or the feedback path glitched, would move the state and send a wrong word
that the correction bank applies for a whole sweep. The outlier gate compares each
measured visit with what the record predicts and rejects the visit when they disagree. A
visit is measured when the chain does not restart and both powers are at or above
``power_floor``. The gate never acts on a restart, an acquisition or a visit below the
floor.

Each chain holds a 3-bit code in ``ekf_chain_valid`` that gives both its state and its valid bit:

.. list-table:: Chain states
   :header-rows: 1

   * - Code
     - State
     - Valid
     - Set by
   * - 0
     - invalid
     - clear
     - reset, ``abort``, a rejection of a suspect chain, a bad value, a restart below the floor
   * - 1
     - confirmed
     - set
     - a kept measured visit of a confirmed or suspect chain, a kept measured visit of an acquired
       chain that is close and still (32 c < L, yD yD C_gate < ``r_delay``), a settled visit of a
       checked chain, or the second settled visit in a row of a young chain
   * - 2
     - suspect
     - set
     - a rejected measured visit of a confirmed or checked chain
   * - 3
     - retry
     - clear
     - a rejection by the check of an acquired chain
   * - 4
     - acquired
     - set
     - a restart with acquisition on, of a chain that does not hold code 3
   * - 5
     - checked
     - set
     - a kept measured visit of an acquired chain that is not both close and still, or a visit of a
       checked chain that is not settled
   * - 6
     - young
     - set
     - a restart with acquisition off, a restart with acquisition on of a chain that holds code 3, or
       a visit of a young chain that is not settled
   * - 7
     - young, one settled visit
     - set
     - a settled visit of a young chain that holds code 6

A restart writes its code only when it writes its record back. A visit below the floor on a valid
chain leaves the code as it is. Acquisition is bit 0 of the visit's copy of ``control``. The
valid bit of the interface (the ``chain_valid`` vector, register 0x19 and the status words) is
clear for codes 0 and 3 and set for the others.

Both tests are formed from values that the updates compute anyway, and the engine decides
at the end of the visit. The updates of a rejected visit run in full and are discarded, so
a rejection takes as long as the update path.

Test of a confirmed or suspect chain. The sequential normalized innovation of the two
prompt rows is

.. math::

   n = [[y_Q\,y_Q]\,i_Q + [[y_I\,y_I]\,i_I]]

Here yI is the in-phase innovation at the predicted state and iI is recip1(S) of the
in-phase update, yQ is the quadrature innovation after the in-phase update has moved it
and iQ is recip1(S) of the quadrature update, each S taken after its max with
``innov_min``. To rounding, n equals the normalized innovation of both prompt rows
together at the predicted state. The delay row is not in n. The visit is outside the gate
when C_prompt < n.

A visit on which the delay step test raised p22 is judged by the check of an acquired chain
(below) in place of this test. Raised means that p22 < [yD [yD C_gate] + (-``r_delay``)] with the
p22 of the prediction. A genuine delay step of a carrier away from the band centre turns the
prompt, and raising p22 covers only the phase direction of that turn. The residual in the gain
direction gives n near 112 at the delay step of the numeric run of the top-level testbench, so
the step would otherwise be rejected. A glitch that turns the response's phase also moves the
delay innovation through the cross term, so the delay step test can raise p22 on a bad visit too.
The raise enters n through hI2 and hQ2 and shrinks n on the very visit that it concerns, so n
cannot judge such a visit either way: a glitch can leave it under C_prompt (30.2 on chain 3 of the
``raised_glitch`` run). The check compares the response with the prediction before any update,
and it tells the two apart (Limits of the gate).

Check of an acquired chain. An acquisition leaves the initial covariance in P, so a test
built on P passes almost any visit after it. The visit after an acquisition is instead
compared with the acquired response, carried over the interval. While the correlator
runs, the engine forms the limit L from the predicted gain g, the predicted p13 and the
interval d of the prediction:

.. math::

   v = [[g\,g]\,[d\,p_{13} + [d\,q_{phase}]] + [[d\,q_{gain} + r_{prompt}]\,1 + r_{prompt}]]

   L = [[g\,g]\,C_{check} + [v\,C_{prompt}]]

After the measurement it forms c = [yQ yQ + [yI yI]] with both innovations at the predicted
state. The visit is outside the check when L < c. The variance v counts the prompt noise
of both visits and the growth of the gain and phase variances over the interval. The term
C_check g^2 admits a relative error of the acquired response of up to 0.61, the square root
of C_check, because a first visit is correlated at ``init_delay`` and not at the chain's
delay. The engine forms L and c on every measured visit that does not restart. The same check
judges every visit of a checked chain and the raised visits of a confirmed or suspect chain.

Two compares of the sequence give a second flag each, from the integer unit, with no operation
added. The compare of c with L also tells whether c lies far inside the limit: the unit scales c
by 32 through its exponent (zeros, subnormals, infinities and NaNs unchanged, an overflow to
infinity) and compares the result with L by the same less-than rule, so the visit is close when
32 c < L, exactly. The delay step test's compare also tells whether its operand [yD [yD C_gate] +
(-``r_delay``)] is less than zero: the visit is still when the delay innovation lies within three
standard deviations of the delay measurement noise, yD^2 < 9 ``r_delay`` (about 0.095 sample at
the reset value).

A kept visit of an acquired chain that is close and still confirms it at once. The acquired
response then agrees with the visit far better than C_check allows for a first visit correlated
away from the chain's delay, and the delay measured at the visit agrees with the acquired one,
which shows a chain near ``init_delay`` whose P, after one update, already gives n its meaning:
the test of a confirmed chain judges its next visit, so a gain glitch or a gain step there is
rejected as on any confirmed chain. The check value alone does not tell a far chain on a carrier
away from the band centre: its acquisition at ``init_delay`` takes most of a delay offset as a
phase, so its check value can be as small as a near chain's, while the delay innovation shows the
offset. In the model's gate probes (``model/gate_probes.py``, run at commit ``d035db2``, 200
chains a setting) a chain 2 samples away on the numeric run's carrier passed with c as low as
0.0047 L, against up to 0.0058 L at 0.05 sample on a centred reference; the chains that were close
at 1.5 samples on that carrier had a delay innovation of 0.113 to 0.206 sample, against at most
0.024 at 0.05 sample on any of the three references. A kept visit of an acquired chain that is not both close and still leaves it
checked. Its P then holds one update, but the chain may
still be converging from an acquisition correlated away from its delay, so n can exceed C_prompt
for some visits while the response follows the prediction. A checked chain's visits are therefore
judged by the check, which rejects a glitch (c/g^2 near 3) with the valid bit kept and leaves the
chain suspect, and the first settled visit (below) confirms the chain. The check admits a change of
the response smaller than its limit on a checked chain (Limits of the gate).

A first visit more than about one sample from the chain's delay gives an acquired response
so far off that the next good visit fails the check, and it cannot be told from a bad visit
there. The rejection clears the valid bit and leaves code 3, and the next visit acquires again at
``init_delay``, as a restart always does. That acquisition is followed as a young chain, so the
visits after it are kept and converge from the delay that the updates find: its words equal those
of the engine with the gate off restarted at the same acquisition.

Young chain. A young chain has not been checked. After a restart with acquisition off, the
three updates start from ``init_phase``, so P describes what that one visit measured, near
``r_prompt`` in the prompt directions, and not how far ``init_phase`` lay from the chain's
phase. After the acquisition that follows a failed check, the chain is as far from its
acquired response as before. Neither test suits such a chain: the check rejects the visit after
a restart without acquisition from an offset of about 0.85 rad, and the test of a confirmed chain
rejects a chain that is still converging whenever its n exceeds C_prompt. The measured visits of
a young chain are therefore kept as with the gate off.

A visit is settled when n <= C_settle, p22 was not raised and c <= L. A checked chain is confirmed
by one settled visit, and a young chain by two in a row, since nothing has compared it with a
response of its own. A chain still converging on a carrier away from the band centre shows an n
that falls under C_settle once and rises again, and a young chain's first measured visit after an
acquisition sees P still holding the initial covariance, where n says nothing. The raise of p22
shrinks n, so a raised visit is never settled. The engine forms n_s = [[n C_prompt] C_gate] and
compares it with C_prompt, because every operand code is taken, so C_settle = 1 / C_gate, which
is 9 to rounding. A converged chain under Gaussian noise exceeds it on one visit in 90
(exp(-C_settle/2)), which only delays its confirmation. The engine forms n, n_s and c on every
measured visit, so a young or checked chain's visit takes the path of the three updates and the
rules add no operation.

.. list-table:: Outcome of a measured visit
   :header-rows: 1

   * - State before
     - Test
     - Outcome
     - State after
   * - acquired
     - 32 c < L and yD yD C_gate < ``r_delay``
     - kept
     - confirmed
   * - acquired
     - c <= L, and 32 c >= L or yD yD C_gate >= ``r_delay``
     - kept
     - checked
   * - acquired
     - L < c
     - rejected, valid bit cleared
     - retry (code 3)
   * - checked
     - c <= L, settled
     - kept
     - confirmed
   * - checked
     - c <= L, not settled
     - kept
     - checked
   * - checked
     - L < c
     - rejected, valid bit kept
     - suspect
   * - young
     - settled
     - kept
     - young, one settled visit
   * - young, one settled visit
     - settled
     - kept
     - confirmed
   * - young, either code
     - not settled
     - kept
     - young
   * - confirmed or suspect
     - p22 not raised and n <= C_prompt, or p22 raised and c <= L
     - kept
     - confirmed
   * - confirmed
     - p22 not raised and C_prompt < n, or p22 raised and L < c
     - rejected, valid bit kept
     - suspect
   * - suspect
     - p22 not raised and C_prompt < n, or p22 raised and L < c
     - rejected, valid bit cleared
     - invalid (code 0)

The seven comparisons follow the less-than rule of the variance floor. A NaN in n or c
therefore never rejects a visit, and the check for bad values then clears the valid bit.

A rejected visit writes nothing back, so the record and its times stay, and the valid bit
stays unless the table clears it. It sends no correction, so the correction bank keeps the
chain's previous word, and it adds one to ``rejected``. The next visit of a chain that
stays valid predicts over both intervals, exactly as if the rejected visit had been missed.
A chain whose valid bit was cleared restarts on its next visit at ``init_delay`` and
acquires there. Two rejections in a row are therefore taken as a genuine change of the
chain, and the third visit acquires it. A chain that the check of an acquired chain rejected
acquires at its next visit too, and is young from then on.

Bit 1 of ``control`` turns the gate off. Every measured visit is then kept, and the
records, valid bits and correction words equal those of an engine without the gate, bit
for bit. A measured visit then changes the chain state as a kept visit does, whatever its
test gives, so the gate works from the next visit when you turn it on again.

With acquisition off the engine tracks a chain whose phase lies up to 1.40 rad from
``init_phase`` on a reference centred in the band, with the gate on or off (Young chains,
below). Beyond that the first update leaves the gain near g cos(theta) for an offset theta,
the gain passes through zero, and the later visits lose the phase. On a carrier away from the
band centre the reach is smaller, because the delay and the phase trade against each other
while the chain converges: with the numeric run's carrier (``band_limited_table(..., 100, 60,
...)``) and 64 visits at the sweep's spacing, the model with acquisition and the gate off lost
2 of 10 chains at 0.5 rad and 6 of 10 at 1.0 rad. Keep acquisition on for a carrier away from
the band centre, and otherwise keep ``init_phase`` within about 1.3 rad of every chain's phase.

Limits of the gate
~~~~~~~~~~~~~~~~~~

C_prompt and C_check are set from the model's test values on the runs of the top-level
testbench, taken with the gate off, so that no visit with a good measurement is rejected.
C_prompt must also exceed 27.6, at which a false rejection under Gaussian noise becomes as
rare as one in 10^6 visits (exp(-C_prompt/2) for two degrees of freedom). At 32 it is one in
9 x 10^6.

.. list-table:: Test values of the testbench runs, gate off
   :header-rows: 1

   * - Run
     - Visits
     - Largest n, good visit with p22 not raised
     - Largest (c - C_prompt v)/g^2, good visit after an acquisition
     - Bad visits
   * - ``capture``
     - 17
     - 0.00
     - 0.006
     - none
   * - ``numeric``
     - 37
     - 5.69
     - 0.041
     - 0.843 (chain 3, delay beyond the window), 24.9 (chain 2, after an acquisition of
       such a visit)
   * - ``wrap``
     - 66
     - 5.34
     - 0.012
     - none
   * - ``saturation``
     - 16
     - 10.92
     - 0.075
     - none
   * - ``workload``
     - 128
     - none measured
     - 0.160
     - none
   * - ``ring``
     - 36
     - 0.69
     - 0.017
     - none
   * - ``reset_ring``
     - 63
     - 28.86
     - 0.204
     - none

The runs ``reset_sample``, ``reset_core``, ``reset_min`` and ``full`` measure no visit on a
valid chain. The largest good n is 28.86 (``reset_ring``, chain 13, a chain soon after a
rough acquisition), so C_prompt is 32. The largest good relative check value is 0.204, the
smallest bad one is 0.843, and a first visit at twice the gain and 60 degrees gives 0.75.
C_check is 0.375, near the geometric mean of 0.204 and 0.75.

The check decides a raised visit. The numeric run's delay step from 0.3 to 0.9 sample gives
c/g^2 = 0.189, against L/g^2 of about 0.38. In probes of the model on six chains confirmed at
the sweep's spacing, delay steps on the numeric run's carrier gave c/g^2 from 0.04 to 0.05 at
0.3 sample and from 0.16 to 0.21 at 0.6 sample, all kept, and from 0.42 to 0.55 at 1.0 sample,
all rejected. On the outlier run's centred reference, steps of 1.5 samples gave 0.19 to 0.24
and were kept. A glitch of twice the gain at 60 degrees gives c/g^2 = 3.0: on ten chains of the
numeric run's carrier the raise of p22 left n between 40 and 165, and the check rejected all
ten. A phase step of 90 degrees gives 2, and a delay beyond the window about 1. A genuine step
that the check rejects fails it again on the next visit, so it is taken as a genuine change
and acquired on the third visit. The model's gate probes (``model/gate_probes.py``, run at commit
``d035db2``) repeat these cases on 200 chains each:
glitches at the sixth and at the eleventh visit of chains on a reference 27 MHz above the band
centre, with delays within 0.1 sample and drift, were all rejected, and the next good word equalled
the word with the glitch missed; delay steps from 0.3 to 0.9 sample after six visits were all kept
on the numeric run's carrier and on a centred reference. The ``raised_glitch`` run of the top-level
testbench holds four such glitches, one with p22 raised and n under C_prompt. On chains within 0.05 sample of
``init_delay``, which the check confirms at once, gains of 1.25, 1.5 and 0.67 times and a glitch
of twice the gain at 60 degrees on the visit after a passed check were all rejected, with the
chain left suspect and the next good word equal to the word with the bad visit missed, and a gain
step of 3 dB there was within 6.42% of the ideal word by the third visit from the step (at most
4.38%), on a centred reference and on carriers 27 and 60 MHz above the band centre. A chain that
the check leaves checked is judged by the check alone until it settles, so a change that the
check admits (a relative error of the response under 0.61, a gain step of 3 dB among them) is
kept there as with the gate off; in the probes such chains lay 0.15 sample or more from
``init_delay``. The
``change_after_check`` run holds gain glitches of 1.5, 1.25 and 0.67 times and a gain step of
3 dB on the visit after a passed check, on twelve chains, six on a centred reference and six on
the numeric run's carrier. With the gate on, the numeric
run rejects exactly two visits: chain 3's visit with its delay beyond the window, and
chain 2's next visit after it acquired such a visit. No other visit of these runs is
rejected, and the delay step visits of the numeric run are raised, kept by the check and equal
those of the gate off.

Young chains
~~~~~~~~~~~~

The figures below come from the model with acquisition off and the gate on
(``python3 model/young_bars.py`` at its defaults, seed 81), for chains of the case generator with
gains from 0.6 to 1.4, offsets of either sign from ``init_phase`` in steps of 0.05 rad, 64 visits,
39,322 sample periods between two visits of a chain (a sweep of 64 chains at the dwell rate) and
the young sweep's reference, centred in the band. The engine with the gate off tracks a chain
when its last 8 of 64 words lie within 6.42% of the ideal word, the error of the numeric run's
first acquisition. It tracks every chain up to 1.40 rad. From 1.45 rad the first update leaves
the gain near zero and the chain is lost, and from 2.45 rad to pi it is tracked again with the
sign of the gain turned. Up to 1.40 rad no young chain is rejected or restarts, and its words
equal those of the gate off from its first visit. A chain once confirmed stays confirmed. At
1.40 rad some chains are still young after 64 visits, kept as with the gate off. Two settled
visits in a row confirm a chain, so the table below gives the later of the two.

.. list-table:: Visit at which a young chain is confirmed, largest of 10 chains
   :header-rows: 1

   * - Offset (rad)
     - 0
     - 0.25
     - 0.50
     - 0.75
     - 1.00
     - 1.25
     - 1.35
   * - Visit
     - 6
     - 8
     - 17
     - 29
     - 42
     - 53
     - 57

On a carrier away from the band centre the chain's delay and phase trade against each other
while it converges, and n rises and falls for longer, at times under C_settle for one visit.
The model's gate probes (``python3 model/gate_probes.py --chains 200``, run at commit ``d035db2``)
draw 200 chains for each
offset, with gains from 0.6 to 1.4, delays within 0.05 sample, no drift and 48 visits at the
sweep's spacing. With the numeric run's carrier at 0.5, 1.0 and 1.2 rad, and on a centred
reference at 1.0, 1.3 and 1.4 rad, no young chain was rejected or restarted, and every chain's
words equalled those of the gate off from its first visit, whether the gate-off engine tracked
it or not (on the carrier it tracked 196, 114 and 126 of the 200). The ``young_settle`` run of the
top-level testbench holds four such chains at 1.0 rad on that carrier to the gate-off words.

The cost of the rule is that a young chain is not protected until it is confirmed: a bad visit
is kept as with the gate off. This concerns chains that restart with acquisition off and chains
that failed the check after their first acquisition. After an acquisition that passed its check
the chain is confirmed at once when that visit was close and still, and otherwise checked (Outlier
gate, above). The ``young_bad`` run
of the top-level testbench contains a bad second visit of a young chain and a glitch right after
a young chain is confirmed, which is rejected with the valid bit kept.

The ``ring`` run of the top-level testbench turns acquisition off with the gate on and offers
chain 10 twice, with ``init_phase`` 0.25 rad against the chain's 0.5 rad. Its second visit is
a young chain's measured visit with n = 0x3FA7ADE1 (1.310) and c = 0x397CDDC2 (2.41e-4),
against L = 0x3E999D44 (0.300). It is settled, so it is kept and counts as the chain's first
settled visit, and the run does not visit chain 10 again. Its record, valid bits and ring answers
are those of release 2.0.

A bad visit as the second visit of a young chain is kept, as with the gate off, and the chain
stays young. The next two good words equal those of the gate off bit for bit:

.. list-table:: Bad second visit of a young chain, gain errors of the next two good words
   :header-rows: 1

   * - Offset (rad)
     - Glitch, twice the gain at 60 degrees
     - Delay beyond the window
   * - 0
     - 398%, 166%
     - 48.6%, 32.4%
   * - 0.25
     - 363%, 173%
     - 51.3%, 34.1%
   * - 0.50
     - 330%, 107%
     - 59.3%, 39.0%
   * - 1.00
     - 50.7%, 344%
     - 97.3%, 62.5%

The glitch turns the phase by 60 degrees, and the young chain books much of that turn as
drift, so its words stay far off for many visits, as with the gate off. In the probe above each
glitched chain stayed young through the 16 visits after the glitch, without a rejection or a
restart. Keep acquisition on where glitches of the feedback path are expected: the check then
rejects a glitch from the visit right after an acquisition on.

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
   * - rejected by the outlier gate
     - none (the old record stays)
     - as the gate's outcome table gives
     - no
   * - ``abort`` during the visit
     - none
     - all 64 clear
     - no

A chain whose valid bit is clear restarts on its next visit. It acquires there when
acquisition is on, and otherwise it runs the three updates from the initial state and becomes
young. An acquisition leaves the chain acquired, or young when it held code 3. ``visits`` counts the corrections sent and ``rejected`` the visits that
the gate rejected, both modulo 2^32 and cleared by ``rst_core``. A rejection is counted
one cycle after the end of its visit, unless ``abort`` is high in the last cycle of the
visit.

Engine
~~~~~~

The engine is a register machine. Registers 0 to 15 hold the record in its word order and
load from ``state_ram`` in one cycle. The written record takes words 0 to 13 from them and
the two time words from the descriptor, so registers 14 and 15 serve as temporaries once
the interval and the age are formed. Registers 16 to 31 are temporaries, and registers 26
and 27 hold gi and gq at the end. Constants and the configuration copy are read-only
operands. A microsequence of 398 instructions drives ``FMA_COUNT``
FMAs, the sine/cosine unit, the reciprocal seed, the two converters, ``fp_misc`` and an
integer unit. The integer unit forms the interval, the apply time and the age test, and
compares the powers with ``power_floor`` with the same rule as the variance floor. It
forms the four flags of the outlier gate (p22 raised, n outside, c outside, n unsettled) with the same
compare, and the sequencer reads them with the chain's state and the visit's acquisition bit
when the sequence ends.

The microsequence is written as an assembly listing, ``ucode/ekf_program.asm``, and the ROM
``ekf_program`` is generated from it by ``python3 ucode/assemble.py``. You must change the
listing and never the ROM. ``python3 ucode/assemble.py --check`` exits with status 1 when the
ROM differs from what the listing gives. The assembler rejects an operand that the operand
stage cannot serve in its position.

.. list-table:: Microsequence
   :header-rows: 1

   * - Part
     - Runs
   * - restart test, prediction and the limit L, or the initial state, then the terms at
       the predicted state
     - while the correlator runs
   * - wait for ``corr_done``, conversions of the powers and the prompt and derivative
       correlations, power test
     - every visit
   * - cross-term conversions, measurement, both gate tests, delay step test, in-phase,
       quadrature and delay updates, correction
     - visits that are not acquisitions, scheduled together
   * - conversions, acquisition, delay update, then the correction
     - acquisitions
   * - correction
     - visits below the power floor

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

The sequence after the power test of a measured visit is scheduled as one block, so the
updates, the gate tests and the correction overlap. Each path is measured in the unit
testbench from ``visit_take`` to the first cycle in which ``engine_idle`` is high again,
which is the cycle of ``out_valid`` when a correction is sent. Visits held by a full
correction FIFO are left out.

.. list-table:: Busy cycles by path, unit testbench, largest
   :header-rows: 1

   * - Path
     - ``FMA_COUNT`` 1
     - 2
     - 3
   * - three updates, kept (also a raised visit kept, gate off, restart with acquisition off, check passed)
     - 812
     - 794
     - 790
   * - rejection, second rejection, raised visit rejected, check failed
     - 811
     - 793
     - 789
   * - acquisition
     - 788
     - 775
     - 773
   * - below the power floor
     - 619
     - 617
     - 617
   * - below the power floor on a restart
     - 620
     - 618
     - 618

Every path stays within the busy time of 875 cycles at every ``FMA_COUNT``. The engine runs
on ``clk_core`` alone, so the table holds at both speed grades, and the bound binds at 850
MHz. From
``corr_done`` to ``out_valid`` the largest values are 285, 267 and 263 cycles. Scheduled by
hand and without the gate, the three updates took 870, 829 and 820 cycles, which left 5
cycles at ``FMA_COUNT`` 1 for the gate's eight added operations after ``corr_done``.

Abort and reset
~~~~~~~~~~~~~~~

``rst_core`` and ``abort`` stop the sequence at the next edge, drop every operation in
flight (the units are reset with the engine), clear all 64 chain-valid bits and chain
states and return the engine to idle with no write-back and no correction. A write-back or ``out_valid`` in the
cycle in which ``abort`` rises is suppressed. ``engine_idle`` is high from the cycle after
the abort is first seen. While ``abort`` is high the engine takes no visit. A readback is
served during an abort. It returns a valid bit of zero, unless its memory read falls in the
abort's first cycle, at the end of which the valid bits are cleared.

Readback
~~~~~~~~

A change of ``rb_req`` asks for the record of ``rb_chain``, which must be stable until
``rb_ack`` answers. The engine grants the read in the first cycle in which the filter does
not claim ``state_ram`` for the next cycle. The filter claims it for one cycle when it
takes a visit and for one when it writes back, so a request waits at most one cycle. The
memory is read in the cycle after the grant, and ``rb_valid`` takes the chain's valid bit as
it stands in that same cycle. Three cycles after the grant ``rb_data`` and ``rb_valid`` are
loaded and ``rb_ack`` is toggled to equal ``rb_req``. They hold until the next request.

The filter sets the valid bit in the last cycle of the visit, one cycle before the write-back,
and no read falls in the cycle of the write-back. A readback of the chain being processed
therefore returns the record and its valid bit both from before the write-back or both from
after it.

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
   * - ``chain_valid``, ``visits``, ``rejected``, ``dropped``, ``engine_idle``
     - 64, 32, 32, 16, 1
     - out
     - status for the ring registers and the reset logic
