#!/usr/bin/env python3
"""Model self-check against exact rational arithmetic"""

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp32  # noqa: E402

MIN_NORMAL = Fraction(1, 2 ** 126)
LARGEST = (2 - Fraction(1, 2 ** 23)) * 2 ** 127


def value_of(bits):
    """Exact rational of a finite FP32 after flushing."""
    bits = fp32.flush(bits)
    if fp32.is_zero(bits):
        return Fraction(0)
    sign, significand, power = fp32._significand(bits)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign else value


def round_rational(value, negative_zero=False):
    """Independent nearest-even rounding of a rational to FP32 bits."""
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = math.floor(scaled)
    rest = scaled - integer
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    rounded = Fraction(integer) * Fraction(2) ** (exponent - 23)
    if rounded > LARGEST:
        return (sign << 31) | fp32.POS_INF
    if rounded < MIN_NORMAL:
        return sign << 31
    return fp32.from_float(float(-rounded if sign else rounded))


def random_bits(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, 0x80000000, fp32.POS_INF, fp32.NEG_INF, 0x7FC00000, 0xFFFFFFFF, 0x00000001, 0x807FFFFF])
    if choice < 0.15:
        exponent = rng.choice([1, 2, 3, 253, 254, 127, 126])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def fma_reference(a, b, c, op):
    """FMA from rationals, with the IEEE rules for specials and signed zeros."""
    a, b, c = fp32.flush(a), fp32.flush(b), fp32.flush(c)
    values = [a, b, c]
    if any(fp32.is_nan(v) for v in values):
        return fp32.QNAN
    product_sign = fp32.sign_of(a) ^ fp32.sign_of(b) ^ (op & 1)
    addend_sign = fp32.sign_of(c) ^ (op >> 1)
    if fp32.is_inf(a) or fp32.is_inf(b):
        if fp32.is_zero(a) or fp32.is_zero(b):
            return fp32.QNAN
        if fp32.is_inf(c) and product_sign != addend_sign:
            return fp32.QNAN
        return (product_sign << 31) | fp32.POS_INF
    if fp32.is_inf(c):
        return (addend_sign << 31) | fp32.POS_INF
    product = abs(value_of(a) * value_of(b))
    addend = abs(value_of(c))
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)
    if total == 0:
        if product == 0 and addend == 0:
            return round_rational(0, product_sign and addend_sign)
        return 0
    bits = round_rational(total)
    return bits


def check_fma(rng, count):
    failures = 0
    for _ in range(count):
        a, b, c = random_bits(rng), random_bits(rng), random_bits(rng)
        if rng.random() < 0.3:
            # cancellation: c near -(a * b)
            product = fp32.mul(a, b)
            if fp32.is_finite(product) and not fp32.is_zero(product):
                c = (product ^ 0x80000000) + rng.randint(-3, 3)
        op = rng.randint(0, 3)
        if fp32.fma(a, b, c, op) != fma_reference(a, b, c, op):
            failures += 1
            if failures < 5:
                print(f"  fma {a:08x} {b:08x} {c:08x} op {op}: model {fp32.fma(a, b, c, op):08x}"
                      f" reference {fma_reference(a, b, c, op):08x}")
    return failures


def check_from_int(rng, count):
    failures = 0
    cases = [0, 1, -1, (1 << 47) - 1, -(1 << 47), (1 << 24) + 1, (1 << 24) + 3, -(1 << 25) - 2]
    cases += [rng.randint(-(1 << 47), (1 << 47) - 1) >> rng.randint(0, 47) for _ in range(count)]
    for value in cases:
        if fp32.from_int(value) != round_rational(Fraction(value)):
            failures += 1
    return failures


def check_to_fixed(rng, count):
    failures = 0
    for _ in range(count):
        a = random_bits(rng)
        frac = rng.randint(0, 31)
        msb = rng.randint(0, 31)
        got = fp32.to_fixed(a, frac, msb)
        a = fp32.flush(a)
        if fp32.is_nan(a):
            expected = 0
        elif fp32.is_inf(a):
            expected = -(1 << msb) if fp32.sign_of(a) else (1 << msb) - 1
        else:
            scaled = value_of(a) * 2 ** frac
            expected = round(scaled)
            expected = max(-(1 << msb), min((1 << msb) - 1, expected))
        if got != expected:
            failures += 1
    return failures


def check_round(rng, count):
    failures = 0
    for _ in range(count):
        a = random_bits(rng)
        if rng.random() < 0.5:
            a = fp32.from_float(rng.randint(-1000, 1000) / 2 + rng.choice([0, 0.25, -0.25]))
        got = fp32.round_int(a)
        a = fp32.flush(a)
        if not fp32.is_finite(a):
            expected = fp32.flush(a)
        else:
            value = value_of(a)
            expected = round_rational(Fraction(round(value)), fp32.sign_of(a) == 1)
        if got != expected:
            failures += 1
    return failures


def check_sincos(rng, count, bound):
    worst = 0.0
    for index in range(count):
        angle = rng.uniform(-math.pi, math.pi)
        if index % 10 == 0:
            angle = rng.choice([-1, 1]) * rng.uniform(0, 1e-3)
        bits = fp32.from_float(angle)
        sine, cosine = fp32.sincos(bits)
        exact = fp32.to_float(bits)
        worst = max(worst, abs(fp32.to_float(sine) - math.sin(exact)), abs(fp32.to_float(cosine) - math.cos(exact)))
    print(f"  sine/cosine worst absolute error 2^{math.log2(worst):.2f}")
    return 0 if worst < bound else 1


def check_polar(rng, count, angle_bound, magnitude_bound):
    worst_angle = 0.0
    worst_magnitude = 0.0
    for index in range(count):
        x = rng.uniform(-1, 1) * 10 ** rng.uniform(-6, 6)
        y = rng.uniform(-1, 1) * 10 ** rng.uniform(-6, 6)
        if index % 3 == 0:
            y = x * rng.uniform(-2, 2)
        x_bits, y_bits = fp32.from_float(x), fp32.from_float(y)
        magnitude, angle = fp32.polar(x_bits, y_bits)
        x, y = fp32.to_float(x_bits), fp32.to_float(y_bits)
        error = fp32.to_float(angle) - math.atan2(y, x)
        error = (error + math.pi) % (2 * math.pi) - math.pi
        worst_angle = max(worst_angle, abs(error))
        worst_magnitude = max(worst_magnitude, abs(fp32.to_float(magnitude) / math.hypot(x, y) - 1))
    print(f"  vectoring worst angle error 2^{math.log2(worst_angle):.2f},"
          f" magnitude relative error 2^{math.log2(worst_magnitude):.2f}")
    return 0 if worst_angle < angle_bound and worst_magnitude < magnitude_bound else 1


def check_recip(bound):
    worst = 0.0
    for index in range(1 << fp32.RECIP_INDEX_BITS):
        for step in range(8):
            significand = (index << 15) | (step * 4681)
            bits = (127 << 23) | significand
            seed = fp32.to_float(fp32.recip_seed(bits))
            worst = max(worst, abs(seed * fp32.to_float(bits) - 1))
    print(f"  reciprocal seed worst relative error 2^{math.log2(worst):.2f}")
    return 0 if worst < bound else 1


def check_specials():
    failures = 0
    expected = [
        (fp32.fma(0x7F7FFFFF, 0x40000000, 0), fp32.POS_INF),
        (fp32.fma(0x00800000, 0x3F000000, 0), 0),
        (fp32.fma(0x80800000, 0x3F000000, 0), 0x80000000),
        (fp32.fma(0x3F800000, 0x3F800000, 0xBF800000), 0),
        (fp32.fma(0x3F800000, 0x3F800000, 0xBF800000, fp32.FMA_NMSUB), 0),
        (fp32.fma(0, 0, 0x80000000), 0),
        (fp32.fma(0x80000000, 0, 0x80000000), 0x80000000),
        (fp32.fma(0x7F800000, 0, 0), fp32.QNAN),
        (fp32.fma(0x7F800000, 0x3F800000, 0xFF800000), fp32.QNAN),
        (fp32.recip_seed(0), fp32.POS_INF),
        (fp32.recip_seed(0x80000001), fp32.NEG_INF),
        (fp32.recip_seed(0x7F000000), 0),
        (fp32.to_fixed(0x3F000000, 0, 15), 0),
        (fp32.to_fixed(0x3FC00000, 0, 15), 2),
        (fp32.to_fixed(0xC0200000, 0, 15), -2),
        (fp32.to_fixed(0x47000000, 0, 15), 32767),
        (fp32.to_fixed(0xC7000000, 0, 15), -32768),
        (fp32.misc(fp32.MISC_MAX, 0x80000000, 0)[0], 0),
        (fp32.misc(fp32.MISC_MIN, 0x80000000, 0)[0], 0x80000000),
        (fp32.round_int(0xBF000000), 0x80000000),
        (fp32.round_int(0x3FC00000), 0x40000000),
        (fp32.sincos(0x41000000), (fp32.QNAN, fp32.QNAN)),
        (fp32.polar(0, 0x80000000), (0, 0)),
    ]
    for index, (got, want) in enumerate(expected):
        if got != want:
            print(f"  special case {index}: got {got} expected {want}")
            failures += 1
    return failures


def main():
    rng = random.Random(7)
    checks = [
        ("fma against rationals", lambda: check_fma(rng, 30000)),
        ("integer to FP32", lambda: check_from_int(rng, 5000)),
        ("FP32 to fixed point", lambda: check_to_fixed(rng, 20000)),
        ("round to integer", lambda: check_round(rng, 20000)),
        ("special cases", check_specials),
        ("sine/cosine accuracy", lambda: check_sincos(rng, 50000, 2.0 ** -22)),
        ("vectoring accuracy", lambda: check_polar(rng, 50000, 2.0 ** -21, 2.0 ** -21)),
        ("reciprocal seed accuracy", lambda: check_recip(2.0 ** -8.5)),
    ]
    passed = failed = 0
    for name, check in checks:
        print(f"check {name}")
        failures = check()
        if failures:
            print(f"  FAIL {failures}")
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
