"""Filter reference model, one visit"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

NEG_ZERO = 0x80000000
C_INV = 0x3E22F983
C_HI = 0x40C90FDB
C_LO = 0xB43BBD2E
C_PI = 0x40490FDA
C_FRAC = 0x37800000
C_GATE = 0x3DE38E39
C_PROMPT_LIMIT = 0x42000000
C_CHECK_LIMIT = 0x3EC00000
# a check value times this under its limit, with a still delay, confirms an acquired chain at once
C_CLOSE_SCALE = 0x42000000

# chain states beside the valid bit, in the order of their codes
ACQUIRED = "acquired"
CONFIRMED = "confirmed"
SUSPECT = "suspect"
YOUNG = "young"
CHECKED = "checked"
YOUNG_ONCE = "young, settled once"
CHAIN_STATES = (ACQUIRED, CONFIRMED, SUSPECT, YOUNG, CHECKED, YOUNG_ONCE)

DELAY_MIN = -32 << 16
DELAY_MAX = (32 << 16) - 1
AGE_LIMIT = 1 << 15
MASK32 = 0xFFFFFFFF

# record words
GAIN, PHASE, DELAY, DRIFT = 0, 1, 2, 3
LAST_TIME, LAST_EPOCH = 14, 15
P_WORD = {(0, 0): 4, (0, 1): 5, (0, 2): 6, (0, 3): 7, (1, 1): 8,
          (1, 2): 9, (1, 3): 10, (2, 2): 11, (2, 3): 12, (3, 3): 13}

CONFIG_NAMES = (
    "init_gain", "init_phase", "init_delay", "init_drift",
    "init_var_gain", "init_var_phase", "init_var_delay", "init_var_drift",
    "q_gain", "q_phase", "q_delay", "q_drift",
    "r_prompt", "r_delay", "power_floor", "innov_min", "var_floor",
    "apply_offset", "control",
)

CONFIG_RESET = {
    "init_gain": 0x3F800000, "init_phase": 0, "init_delay": 0, "init_drift": 0,
    "init_var_gain": fp32.from_float(1.0), "init_var_phase": fp32.from_float(3.3),
    "init_var_delay": fp32.from_float(1.0), "init_var_drift": fp32.from_float(1e-12),
    "q_gain": fp32.from_float(1e-12), "q_phase": fp32.from_float(1e-10),
    "q_delay": fp32.from_float(1e-12), "q_drift": fp32.from_float(1e-22),
    "r_prompt": fp32.from_float(1e-4), "r_delay": fp32.from_float(1e-3),
    "power_floor": fp32.from_float(1.0e6), "innov_min": fp32.from_float(1e-9),
    "var_floor": fp32.from_float(1e-20), "apply_offset": 4096, "control": 1,
}


def fma(a, b, c):
    return fp32.fma(a, b, c)


def mul(a, b):
    return fp32.fma(a, b, NEG_ZERO)


def add(a, c):
    return fp32.fma(a, fp32.ONE, c)


def sub(a, c):
    return fp32.fma(a, fp32.ONE, c ^ NEG_ZERO)


def neg(a):
    return a ^ NEG_ZERO


def recip(v, steps=2):
    y = fp32.recip_seed(v)
    for _ in range(steps):
        t = fma(neg(v), y, fp32.ONE)
        y = fma(y, t, y)
    return y


def fold(v):
    k = fp32.round_int(mul(v, C_INV))
    v = fma(neg(k), C_HI, v)
    return fma(neg(k), C_LO, v)


def wrap(v):
    v = fold(v)
    v, _, _ = fp32.misc(fp32.MISC_MIN, v, C_PI)
    v, _, _ = fp32.misc(fp32.MISC_MAX, v, neg(C_PI))
    return v


def correlator_fixed(record_words, config):
    """Clamped delay for the correlator in units of 2^-16 sample."""
    tau = config["init_delay"] if record_words is None else record_words[DELAY]
    q = fp32.to_fixed(tau, 16, 31)
    return max(DELAY_MIN, min(DELAY_MAX, q))


def delay_for_correlator(record_words, config):
    """(delay_int, delay_frac) given to the correlator."""
    q = correlator_fixed(record_words, config)
    return q >> 16, q & 0xFFFF


class Covariance:
    """Symmetric 4 x 4 view of the record's upper triangle."""

    def __init__(self, words):
        self.words = words

    def __getitem__(self, index):
        j, k = index
        return self.words[P_WORD[(min(j, k), max(j, k))]]

    def __setitem__(self, index, value):
        j, k = index
        self.words[P_WORD[(min(j, k), max(j, k))]] = value


def variance_floor(state, config):
    p = Covariance(state)
    floor = config["var_floor"]
    low = [fp32.less(p[i, i], floor) for i in range(4)]
    for j in range(4):
        for k in range(j, 4):
            if j == k and low[j]:
                p[j, j] = floor
            elif j != k and (low[j] or low[k]):
                p[j, k] = 0


def dot(row, gain):
    h0, h1, h2 = row
    return fma(h2, gain[2], fma(h1, gain[1], mul(h0, gain[0])))


def scalar_update(state, row, innovation, noise, config, gains=None, terms=None):
    """One row H = (h0, h1, h2, 0); returns the phase before wrapping."""
    p = Covariance(state)
    h0, h1, h2 = row
    u = [fma(p[j, 2], h2, fma(p[j, 1], h1, mul(p[j, 0], h0))) for j in range(4)]
    s = fma(h2, u[2], fma(h1, u[1], fma(h0, u[0], noise)))
    s, _, _ = fp32.misc(fp32.MISC_MAX, s, config["innov_min"])
    inverse = recip(s, steps=1)
    if terms is not None:
        terms["inverse"] = inverse
    k = [mul(u[j], inverse) for j in range(4)]
    if gains is not None:
        gains.extend(k)
    for j in range(4):
        state[j] = fma(k[j], innovation, state[j])
    phase = state[PHASE]
    state[PHASE] = wrap(phase)
    for j in range(4):
        for kk in range(j, 4):
            p[j, kk] = fma(neg(k[j]), u[kk], p[j, kk])
    variance_floor(state, config)
    return phase


def acc_value(word):
    return fp32.from_int_bits(word)


def base_state(chain_state):
    """young for every state of a young chain, else the state itself."""
    return YOUNG if chain_state == YOUNG_ONCE else chain_state


def restart_state(chain_state, acquire, valid):
    """Chain state after a restart that wrote its record back."""
    if not acquire:
        return YOUNG
    # An invalid chain left young by a rejection after an acquisition is followed as a young
    # chain from its next acquisition
    return YOUNG if not valid and chain_state == YOUNG else ACQUIRED


def gate_outcome(chain_state, gate_on, flags):
    """(rejected, valid bit after a rejection, chain state after) of a measured visit."""
    base = base_state(chain_state)
    rejected = False
    if gate_on:
        if base in (ACQUIRED, CHECKED):
            rejected = flags["mismatch"]
        elif base in (CONFIRMED, SUSPECT):
            # a raise of p22 shrinks n, so a raised visit is judged by the check alone
            rejected = flags["mismatch"] if flags["raised"] else flags["outside"]
    if rejected:
        after = {CONFIRMED: SUSPECT, ACQUIRED: YOUNG, CHECKED: SUSPECT}.get(base)
        return True, base in (CONFIRMED, CHECKED), after
    # P after an acquisition is too wide for n to mean anything yet; a check value under 1/32 of its
    # limit and a delay innovation within three standard deviations of the delay noise show a chain
    # near the delay it was acquired at, which is confirmed at once
    if chain_state == ACQUIRED:
        return False, True, CONFIRMED if flags["close"] and flags["still"] else CHECKED
    settled = not (flags["unsettled"] or flags["raised"] or flags["mismatch"])
    # a checked chain agreed with its acquisition and is confirmed by a settled visit; a young chain,
    # which nothing has checked, by two settled visits in a row
    if chain_state == CHECKED:
        return False, True, CONFIRMED if settled else CHECKED
    if base == YOUNG:
        if not settled:
            return False, True, YOUNG
        return False, True, CONFIRMED if chain_state == YOUNG_ONCE else YOUNG_ONCE
    return False, True, CONFIRMED


def process_visit(record_words, descriptor, accumulators, config, trace=None, chain_state=None):
    """One visit of the filter; see the filter chapter of the specification."""
    if trace is None:
        trace = {}
    if record_words is not None and chain_state is None:
        raise ValueError("a valid chain needs its chain state")
    if record_words is None and chain_state not in (None, YOUNG):
        raise ValueError("an invalid chain keeps no chain state but young")
    if chain_state is not None and chain_state not in CHAIN_STATES:
        raise ValueError("unknown chain state %r" % (chain_state,))
    gate_on = not config["control"] & 2
    time = descriptor["time"] & MASK32
    epoch = descriptor["epoch"] & MASK32

    # restart or predict
    q = correlator_fixed(record_words, config)
    restart = record_words is None
    if not restart:
        restart = ((epoch - record_words[LAST_EPOCH]) & MASK32) >= AGE_LIMIT
    acquire = restart and bool(config["control"] & 1)
    trace["restart"] = restart
    if restart:
        state = [config["init_gain"], config["init_phase"], config["init_delay"], config["init_drift"]]
        state += [0] * 10
        p = Covariance(state)
        for i, name in enumerate(("init_var_gain", "init_var_phase", "init_var_delay", "init_var_drift")):
            p[i, i] = config[name]
    else:
        state = list(record_words[:14])
        p = Covariance(state)
        d = fp32.from_int((time - record_words[LAST_TIME]) & MASK32)
        trace["d"] = d
        state[PHASE] = wrap(fma(state[DRIFT], d, state[PHASE]))
        n13 = fma(d, p[3, 3], p[1, 3])
        p11 = fma(d, p[1, 3], p[1, 1])
        p[1, 1] = fma(d, n13, p11)
        p[0, 1] = fma(d, p[0, 3], p[0, 1])
        p[1, 2] = fma(d, p[2, 3], p[1, 2])
        p[1, 3] = n13
        for i, name in enumerate(("q_gain", "q_phase", "q_delay", "q_drift")):
            p[i, i] = fma(config[name], d, p[i, i])

        # limit of the check of an acquired chain, formed while the correlator runs
        phase_growth = fma(d, p[1, 3], mul(d, config["q_phase"]))
        noise = fma(fma(d, config["q_gain"], config["r_prompt"]), fp32.ONE, config["r_prompt"])
        gain_square = mul(state[GAIN], state[GAIN])
        variance = fma(gain_square, phase_growth, noise)
        check_limit = fma(gain_square, C_CHECK_LIMIT, mul(variance, C_PROMPT_LIMIT))
        trace["check_variance"] = variance
    trace["predicted"] = list(state)

    # terms at the predicted state
    sine, cosine = fp32.sincos(state[PHASE])
    gc = mul(state[GAIN], cosine)
    gs = mul(state[GAIN], sine)
    inverse_gain = recip(state[GAIN])
    cg = mul(cosine, inverse_gain)
    sg = mul(sine, inverse_gain)
    tau_c = mul(fp32.from_int(q), C_FRAC)
    eh = sub(state[DELAY], tau_c)

    # measurement
    cp_r, cp_i, cd_r, cd_i, x_r, x_i, er, ed = [acc_value(word) for word in accumulators]
    low = fp32.less(er, config["power_floor"]) or fp32.less(ed, config["power_floor"])
    trace["low"] = low
    phase_unwrapped = state[PHASE]
    check_beyond = False
    check_close = False
    prompt_beyond = False
    raised = False
    still = False
    unsettled = False
    if not low:
        inverse_er = recip(er)
        inverse_ed = recip(ed)
        z_i = mul(cp_r, inverse_er)
        z_q = mul(cp_i, inverse_er)
        if acquire:
            magnitude, angle = fp32.polar(z_i, z_q)
            state[GAIN] = magnitude
            state[PHASE] = angle
            inverse_square = recip(mul(magnitude, magnitude))
            cg = mul(z_i, inverse_square)
            sg = mul(z_q, inverse_square)
            inverse_gain = mul(magnitude, inverse_square)
        else:
            c_r = mul(x_r, inverse_er)
            c_i = mul(neg(x_i), inverse_er)
            h_i2 = fma(gc, c_r, neg(mul(gs, c_i)))
            h_q2 = fma(gc, c_i, mul(gs, c_r))
            y_i = sub(z_i, fma(eh, h_i2, gc))
            y_q = sub(z_q, fma(eh, h_q2, gs))
        y_d = sub(mul(sub(fma(cg, cd_r, mul(sg, cd_i)), x_r), inverse_ed), eh)
        h_d0 = mul(fma(x_r, inverse_ed, eh), inverse_gain)
        h_d1 = mul(neg(x_i), inverse_ed)
        trace["y_d"] = (y_d, h_d0, h_d1)
        row_d = (h_d0, h_d1, fp32.ONE)
        if not acquire:
            # take up a delay step that the predicted delay variance cannot explain
            needed = fma(y_d, mul(y_d, C_GATE), neg(config["r_delay"]))
            raised = fp32.less(p[2, 2], needed)
            # the delay innovation within three standard deviations of the delay measurement noise
            still = fp32.less(needed, 0)
            p[2, 2], _, _ = fp32.misc(fp32.MISC_MAX, p[2, 2], needed)

            # prompt innovation against the acquired response
            square_i = mul(y_i, y_i)
            check = fma(y_q, y_q, square_i)
            if not restart:
                check_beyond = fp32.less(check_limit, check)
                check_close = fp32.less(mul(check, C_CLOSE_SCALE), check_limit)
                trace["close"] = check_close
                trace["check"] = (check, check_limit)

            # sequential normalized innovation of the two prompt rows
            row_q = (sine, gc, h_q2)
            gains = []
            terms = {}
            scalar_update(state, (cosine, neg(gs), h_i2), y_i, config["r_prompt"], config, gains, terms)
            normalized = mul(square_i, terms["inverse"])
            trace["after_i"] = list(state)
            y_d = fma(neg(dot(row_d, gains)), y_i, y_d)
            y_q = fma(neg(dot(row_q, gains)), y_i, y_q)
            gains = []
            scalar_update(state, row_q, y_q, config["r_prompt"], config, gains, terms)
            normalized = fma(mul(y_q, y_q), terms["inverse"], normalized)
            prompt_beyond = fp32.less(C_PROMPT_LIMIT, normalized)
            unsettled = fp32.less(C_PROMPT_LIMIT, mul(mul(normalized, C_PROMPT_LIMIT), C_GATE))
            trace["normalized"] = normalized
            trace["raised"] = raised
            trace["still"] = still
            trace["unsettled"] = unsettled
            trace["after_q"] = list(state)
            y_d = fma(neg(dot(row_d, gains)), y_q, y_d)
            trace["y_i"], trace["y_q"] = y_i, y_q
        phase_unwrapped = scalar_update(state, row_d, y_d, config["r_delay"], config)
    trace["updated"] = list(state)

    # correction
    apply_offset = config["apply_offset"] & MASK32
    phase_apply = fold(fma(state[DRIFT], fp32.from_int(apply_offset), phase_unwrapped))
    sine_apply, cosine_apply = fp32.sincos(phase_apply)
    inverse_gain = recip(state[GAIN])
    gain_i = mul(cosine_apply, inverse_gain)
    gain_q = mul(neg(sine_apply), inverse_gain)
    trace["gain"] = (gain_i, gain_q)
    correction = {
        "gain_i": fp32.to_fixed(gain_i, 14, 15) & 0xFFFF,
        "gain_q": fp32.to_fixed(gain_q, 14, 15) & 0xFFFF,
        "delay": fp32.to_fixed(neg(state[DELAY]), 8, 15) & 0xFFFF,
        "chain": descriptor["chain"],
        "time": (time + apply_offset) & MASK32,
    }

    # gate decision on a measured visit
    rejected = False
    state_after = chain_state
    if not restart and not low:
        flags = {"outside": prompt_beyond, "unsettled": unsettled, "raised": raised, "mismatch": check_beyond,
                 "close": check_close, "still": still}
        rejected, valid_after, state_after = gate_outcome(chain_state, gate_on, flags)
    trace["rejected"] = rejected
    if rejected:
        return {"record_words": None, "chain_valid_after": valid_after, "correction": None,
                "wrote_back": False, "rejected": True, "chain_state_after": state_after}

    # outcome
    bad = not all(fp32.is_finite(v) for v in state + [gain_i, gain_q])
    if bad or (low and restart):
        return {"record_words": None, "chain_valid_after": False, "correction": None,
                "wrote_back": False, "rejected": False, "chain_state_after": None}
    if restart:
        state_after = restart_state(chain_state, acquire, record_words is not None)
    record = state + [time, epoch]
    return {"record_words": record, "chain_valid_after": True, "correction": correction,
            "wrote_back": True, "rejected": False, "chain_state_after": state_after}
