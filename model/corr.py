"""Correlator reference model."""

SAMPLES = 512
PREFILL = 3
BEATS = SAMPLES + PREFILL
ACC_BITS = 48

FRAC_BITS = 18
ROUND = 1 << (FRAC_BITS - 1)
THIRD_SCALE = 174763
SIXTH = 43691

ACC_NAMES = (
    "prompt_i",
    "prompt_q",
    "deriv_i",
    "deriv_q",
    "cross_i",
    "cross_q",
    "ref_power",
    "deriv_power",
)


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def split(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def join(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def weights(delay_frac):
    """Return the weights (w_a, w_b, w_c, w_d, w_e), unsigned, 18 fraction bits."""
    f = delay_frac & 0xFFFF
    w_a = (f * THIRD_SCALE + (1 << 17)) >> 18
    w_b = (f * f + (1 << 14)) >> 15
    w_c = (w_b * w_a + (1 << 16)) >> 17
    w_d = f << 2
    return w_a, w_b, w_c, w_d, SIXTH


def coefficients(a, b, c, e):
    """Return (k1, k2, k3) from the taps ref[m+1], ref[m], ref[m-1], ref[m-2]."""
    k1 = -2 * a - 3 * b + 6 * c - e
    k2 = a - 2 * b + c
    k3 = -a + 3 * b - 3 * c + e
    return k1, k2, k3


def farrow(a, b, c, e, w):
    """Return (r, r') of one component, rounded to whole input steps."""
    w_a, w_b, w_c, w_d, w_e = w
    k1, k2, k3 = coefficients(a, b, c, e)
    r = ((b << FRAC_BITS) + k1 * w_a + k2 * w_b + k3 * w_c + ROUND) >> FRAC_BITS
    rd = (k1 * w_e + k2 * w_d + k3 * w_b + ROUND) >> FRAC_BITS
    return r, rd


def tap(ref, index):
    if 0 <= index < SAMPLES:
        return ref[index]
    return (0, 0)


def aligned(ref, delay_int, delay_frac):
    """Return the lists r[n] and r'[n] as (I, Q) tuples."""
    w = weights(delay_frac)
    r = []
    rd = []
    for n in range(SAMPLES):
        m = n - delay_int
        taps = [tap(ref, m + 1), tap(ref, m), tap(ref, m - 1), tap(ref, m - 2)]
        ri, rdi = farrow(*[t[0] for t in taps], w)
        rq, rdq = farrow(*[t[1] for t in taps], w)
        r.append((ri, rq))
        rd.append((rdi, rdq))
    return r, rd


def correlate(fb, ref, delay_int, delay_frac):
    """Return the eight accumulators in the order of ACC_NAMES."""
    if not -128 <= delay_int <= 127:
        raise ValueError("delay_int must fit in 8 signed bits")
    if not 0 <= delay_frac <= 0xFFFF:
        raise ValueError("delay_frac must fit in 16 unsigned bits")
    r, rd = aligned(ref, delay_int, delay_frac)
    acc = [0] * 8
    for n in range(SAMPLES):
        fi, fq = fb[n]
        ri, rq = r[n]
        di, dq = rd[n]
        acc[0] += fi * ri + fq * rq
        acc[1] += fq * ri - fi * rq
        acc[2] += fi * di + fq * dq
        acc[3] += fq * di - fi * dq
        acc[4] += ri * di + rq * dq
        acc[5] += rq * di - ri * dq
        acc[6] += ri * ri + rq * rq
        acc[7] += di * di + dq * dq
    return [wrap(value, ACC_BITS) for value in acc]


def stream(fb, ref, delay_int):
    """Return the beats (first, last, fb word, ref word) that cap_read sends."""
    beats = []
    for j in range(BEATS):
        n = j - PREFILL
        fb_word = join(fb[n]) if 0 <= n < SAMPLES else 0
        ref_word = join(tap(ref, j - 2 - delay_int))
        beats.append((j == PREFILL, j == BEATS - 1, fb_word, ref_word))
    return beats
