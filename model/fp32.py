"""Bit-exact FP32 arithmetic of the filter engine"""

# Values are FP32 encodings held in Python integers unless a name says otherwise.

import math
import struct

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000

# FMA op codes (bit 0 negates the product, bit 1 negates the addend)
FMA_MADD = 0
FMA_NMADD = 1
FMA_MSUB = 2
FMA_NMSUB = 3

# fp_misc op codes
MISC_ROUND = 0
MISC_MAX = 1
MISC_MIN = 2
MISC_ABS = 3
MISC_NEG = 4
MISC_PASS = 5

# sine/cosine unit
CORDIC_FRAC = 28
CORDIC_STEPS = 24
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * (1 << CORDIC_FRAC)) for i in range(CORDIC_STEPS)]
CORDIC_PI = round(math.pi * (1 << CORDIC_FRAC))
CORDIC_HALF_PI = round(math.pi / 2 * (1 << CORDIC_FRAC))
CORDIC_TWO_PI = 2 * CORDIC_PI


def _cordic_gain(steps):
    gain = 1.0
    for i in range(steps):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


CORDIC_X0 = round((1 << CORDIC_FRAC) / _cordic_gain(CORDIC_STEPS))

# 1/K as signed power-of-two terms (shift, sign): 2^-1 + 2^-3 - 2^-6 - ...
CORDIC_SCALE = [(1, 1), (3, 1), (6, -1), (9, -1), (12, -1), (14, 1), (16, 1), (20, -1), (23, -1)]

# reciprocal seed table
RECIP_INDEX_BITS = 8
RECIP_FRAC_BITS = 9


def _recip_entry(index):
    # 2 / (1 + (index + 0.5) / 256) in units of 2^-9, kept as its 9 fraction bits
    numerator = 2 * 2 * (1 << RECIP_INDEX_BITS) * (1 << RECIP_FRAC_BITS)
    denominator = 2 * (1 << RECIP_INDEX_BITS) + 2 * index + 1
    value = (numerator + denominator // 2) // denominator
    return value - (1 << RECIP_FRAC_BITS)


RECIP_TABLE = [_recip_entry(i) for i in range(1 << RECIP_INDEX_BITS)]


# conversions to and from host floats

def from_float(value):
    """Nearest FP32 of a host float, flushed; overflow gives infinity."""
    if math.isnan(value):
        return QNAN
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        bits = POS_INF if value > 0 else NEG_INF
    return flush(bits)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# field access

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero(bits):
    """True for both zeros and for subnormals, which count as zero."""
    return exponent_of(bits) == 0


def is_finite(bits):
    return exponent_of(bits) != 0xFF


def flush(bits):
    """Subnormal to zero of the same sign, any NaN to QNAN."""
    bits &= 0xFFFFFFFF
    if is_nan(bits):
        return QNAN
    if exponent_of(bits) == 0:
        return bits & 0x80000000
    return bits


def _significand(bits):
    """(sign, integer significand, power of two) of a finite nonzero value."""
    return sign_of(bits), fraction_of(bits) | 0x800000, exponent_of(bits) - 150


def _shift_right_even(value, shift):
    """value / 2^shift rounded to nearest even, value >= 0."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def pack(sign, magnitude, power):
    """Round sign * magnitude * 2^power to FP32 (nearest even, flush, overflow)."""
    if magnitude == 0:
        return sign << 31
    length = magnitude.bit_length()
    significand = _shift_right_even(magnitude, length - 24)
    exponent = length - 1 + power
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return (sign << 31) | POS_INF
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


# fused multiply-add

def fma(a, b, c, op=FMA_MADD):
    """(+/-)(a * b) + (+/-)c with one rounding. Op bit 0 negates the product, bit 1 the addend."""
    a, b, c = flush(a), flush(b), flush(c)
    product_sign = sign_of(a) ^ sign_of(b) ^ (op & 1)
    addend_sign = sign_of(c) ^ ((op >> 1) & 1)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and addend_sign != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return (addend_sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return (product_sign & addend_sign) << 31
        return (addend_sign << 31) | (c & 0x7FFFFFFF)
    _, a_significand, a_power = _significand(a)
    _, b_significand, b_power = _significand(b)
    product = a_significand * b_significand
    product_power = a_power + b_power
    if is_zero(c):
        return pack(product_sign, product, product_power)
    _, c_significand, c_power = _significand(c)
    power = min(product_power, c_power)
    total = (-1) ** product_sign * (product << (product_power - power))
    total += (-1) ** addend_sign * (c_significand << (c_power - power))
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), power)


def mul(a, b):
    """a * b, as the FMA with a negative zero addend."""
    return fma(a, b, 0x80000000)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, c, FMA_MSUB)


# sine, cosine and vectoring (CORDIC)

def _fixed_to_float(value, power):
    """FP32 of the signed integer value * 2^power."""
    return pack(1 if value < 0 else 0, abs(value), power)


def _float_to_angle(a):
    """Angle in units of 2^-28, nearest even; None when |a| >= 8, infinite or NaN."""
    if is_zero(a):
        return 0
    if exponent_of(a) >= 130:
        return None
    sign, significand, power = _significand(a)
    magnitude = _shift_right_even(significand, -(power + CORDIC_FRAC))
    return -magnitude if sign else magnitude


def _cordic_step(x, y, z, i, direction):
    # direction +1 turns counterclockwise; shifts are arithmetic (floor)
    if direction > 0:
        return x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]


def sincos_fixed(a):
    """(sin, cos) as signed integers in units of 2^-28, or None for an invalid input."""
    z = _float_to_angle(flush(a))
    if z is None:
        return None
    if z >= CORDIC_PI:
        z -= CORDIC_TWO_PI
    elif z < -CORDIC_PI:
        z += CORDIC_TWO_PI
    negate = False
    if z > CORDIC_HALF_PI:
        z -= CORDIC_PI
        negate = True
    elif z < -CORDIC_HALF_PI:
        z += CORDIC_PI
        negate = True
    x, y = CORDIC_X0, 0
    for i in range(CORDIC_STEPS):
        x, y, z = _cordic_step(x, y, z, i, 1 if z >= 0 else -1)
    if negate:
        x, y = -x, -y
    return y, x


def sincos(a):
    """(sin a, cos a) for |a| < 8; both QNAN otherwise."""
    result = sincos_fixed(a)
    if result is None:
        return QNAN, QNAN
    sine, cosine = result
    return _fixed_to_float(sine, -CORDIC_FRAC), _fixed_to_float(cosine, -CORDIC_FRAC)


def _align(bits, top):
    """Signed fixed-point value of bits with biased exponent top at 2^-2, truncated."""
    if is_zero(bits):
        return 0
    sign, significand, _ = _significand(bits)
    shift = top - exponent_of(bits)
    magnitude = (significand << 3) >> shift
    return -magnitude if sign else magnitude


def polar_fixed(x_bits, y_bits):
    """(magnitude, angle, exponent) before rounding; see polar()."""
    top = max(exponent_of(x_bits), exponent_of(y_bits))
    x = _align(x_bits, top)
    y = _align(y_bits, top)
    z = 0
    if x < 0:
        x, y = -x, -y
        z = -CORDIC_PI if y > 0 else CORDIC_PI
    for i in range(CORDIC_STEPS):
        x, y, z = _cordic_step(x, y, z, i, 1 if y < 0 else -1)
    magnitude = 0
    for shift, sign in CORDIC_SCALE:
        magnitude += sign * (x >> shift)
    return magnitude, z, top


def polar(x_bits, y_bits):
    """(magnitude, angle) of the vector (x, y); angle = atan2(y, x). Infinite or NaN input gives QNAN."""
    x_bits, y_bits = flush(x_bits), flush(y_bits)
    if not is_finite(x_bits) or not is_finite(y_bits):
        return QNAN, QNAN
    if is_zero(x_bits) and is_zero(y_bits):
        return 0, 0
    magnitude, angle, top = polar_fixed(x_bits, y_bits)
    return (_fixed_to_float(magnitude, top - 125 - CORDIC_FRAC),
            _fixed_to_float(angle, -CORDIC_FRAC))


# reciprocal seed

def recip_seed(a):
    """About 1/a, relative error below 2^-8.7."""
    a = flush(a)
    sign = sign_of(a)
    if is_nan(a):
        return QNAN
    if is_inf(a):
        return sign << 31
    if is_zero(a):
        return (sign << 31) | POS_INF
    exponent = 253 - exponent_of(a)
    if exponent <= 0:
        return sign << 31
    index = fraction_of(a) >> (23 - RECIP_INDEX_BITS)
    return (sign << 31) | (exponent << 23) | (RECIP_TABLE[index] << (23 - RECIP_FRAC_BITS))


# conversions

def from_int(value):
    """FP32 of a signed integer of up to 48 bits, nearest even."""
    assert -(1 << 47) <= value < (1 << 47)
    return pack(1 if value < 0 else 0, abs(value), 0)


def from_int_bits(word):
    """FP32 of a 48-bit two's complement word."""
    word &= (1 << 48) - 1
    return from_int(word - (1 << 48) if word >> 47 else word)


def to_fixed(a, frac, msb):
    """a * 2^frac rounded to nearest even and saturated to [-2^msb, 2^msb - 1]; NaN gives 0."""
    a = flush(a)
    high = (1 << msb) - 1
    low = -(1 << msb)
    if is_nan(a):
        return 0
    if is_inf(a):
        return low if sign_of(a) else high
    if is_zero(a):
        return 0
    sign, significand, power = _significand(a)
    magnitude = _shift_right_even(significand, -(power + frac))
    value = -magnitude if sign else magnitude
    return max(low, min(high, value))


def to_fixed_bits(a, frac, msb):
    """to_fixed() as a 32-bit two's complement word."""
    return to_fixed(a, frac, msb) & 0xFFFFFFFF


def round_int(a):
    """a rounded to the nearest integer, ties to even, as FP32."""
    a = flush(a)
    if not is_finite(a) or is_zero(a) or exponent_of(a) >= 150:
        return a
    sign, significand, power = _significand(a)
    magnitude = _shift_right_even(significand, -power)
    return pack(sign, magnitude, 0)


def less(a, b):
    """a < b after flushing, zeros equal, False with a NaN."""
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def _order_key(bits):
    if is_zero(bits):
        return 0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if sign_of(bits) else magnitude


def misc(op, a, b):
    """(result, less, finite) of fp_misc; less is a < b, finite is a not infinite nor NaN."""
    a, b = flush(a), flush(b)
    flag_less = less(a, b)
    flag_finite = is_finite(a)
    if op == MISC_ROUND:
        result = round_int(a)
    elif op in (MISC_MAX, MISC_MIN):
        if is_nan(a) or is_nan(b):
            result = QNAN
        elif is_zero(a) and is_zero(b):
            both = sign_of(a) & sign_of(b)
            either = sign_of(a) | sign_of(b)
            result = (both if op == MISC_MAX else either) << 31
        elif op == MISC_MAX:
            result = a if less(b, a) or a == b else b
        else:
            result = a if less(a, b) or a == b else b
    elif op == MISC_ABS:
        result = a if is_nan(a) else a & 0x7FFFFFFF
    elif op == MISC_NEG:
        result = a if is_nan(a) else a ^ 0x80000000
    else:
        result = a
    return result, flag_less, flag_finite
