#!/usr/bin/env python3
"""Test vectors for the FP32 units, from the reference model"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp32  # noqa: E402

SPECIAL_VALUES = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # subnormals
    0x00800000, 0x80800000, 0x00800001,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,          # largest
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,          # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,
    0x40000000, 0x3F000000, 0x1F800000, 0x5F800000,
]


def random_value(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIAL_VALUES)
    if choice < 0.2:
        exponent = rng.choice([1, 2, 24, 25, 60, 127, 190, 229, 253, 254])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if choice < 0.6:
        exponent = rng.randint(100, 154)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def short_value(rng, bits, exponent):
    """Random value whose significand has only the top few bits set."""
    fraction = rng.getrandbits(bits) << (23 - bits)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | fraction


def exact_remainder(a, b, c, op):
    """Position of the exact sum between FP32 neighbours: 'tie' when exactly halfway."""
    values = [fp32.flush(v) for v in (a, b, c)]
    if any(not fp32.is_finite(v) or fp32.is_zero(v) for v in values):
        return None
    _, a_significand, a_power = fp32._significand(values[0])
    _, b_significand, b_power = fp32._significand(values[1])
    _, c_significand, c_power = fp32._significand(values[2])
    product_sign = fp32.sign_of(values[0]) ^ fp32.sign_of(values[1]) ^ (op & 1)
    addend_sign = fp32.sign_of(values[2]) ^ (op >> 1)
    power = min(a_power + b_power, c_power)
    total = (-1) ** product_sign * ((a_significand * b_significand) << (a_power + b_power - power))
    total += (-1) ** addend_sign * (c_significand << (c_power - power))
    magnitude = abs(total)
    if magnitude == 0:
        return None
    shift = magnitude.bit_length() - 24
    if shift <= 0:
        return None
    remainder = magnitude & ((1 << shift) - 1)
    return "tie" if remainder == 1 << (shift - 1) else None


def fma_groups(rng, count):
    groups = {}

    # every combination of special values, all four ops
    rows = []
    for a in SPECIAL_VALUES:
        for b in SPECIAL_VALUES:
            for c in SPECIAL_VALUES[::3]:
                rows.append((rng.randint(0, 3), a, b, c))
    groups["fma_special"] = rows

    groups["fma_random"] = [(rng.randint(0, 3), random_value(rng), random_value(rng), random_value(rng))
                            for _ in range(count)]

    # addend close to minus the product
    rows = []
    while len(rows) < count:
        a, b = random_value(rng), random_value(rng)
        product = fp32.mul(a, b)
        if not fp32.is_finite(product) or fp32.is_zero(product):
            continue
        c = (product ^ 0x80000000) + rng.randint(-4, 4)
        if rng.random() < 0.3:
            c = product + rng.randint(-2, 2)
            rows.append((rng.choice([1, 2]), a, b, c & 0xFFFFFFFF))
        else:
            rows.append((0, a, b, c & 0xFFFFFFFF))
    groups["fma_cancel"] = rows

    # addend at every distance from the product
    rows = []
    for _ in range(count):
        a_exponent = rng.randint(90, 160)
        b_exponent = rng.randint(90, 160)
        distance = rng.randint(-80, 80)
        c_exponent = max(1, min(254, a_exponent + b_exponent - 127 + distance))
        a = (rng.getrandbits(1) << 31) | (a_exponent << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | rng.getrandbits(23)
        c = (rng.getrandbits(1) << 31) | (c_exponent << 23) | rng.choice([0, rng.getrandbits(23), 1, 0x7FFFFF])
        rows.append((rng.randint(0, 3), a, b, c))
    groups["fma_align"] = rows

    # exact ties between two FP32 values
    rows = []
    while len(rows) < count // 4:
        op = rng.randint(0, 3)
        if rng.random() < 0.5:
            a = short_value(rng, 12, rng.randint(110, 140))
            b = short_value(rng, 13, rng.randint(110, 140))
            exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(-30, 3)
            c = short_value(rng, rng.randint(0, 23), max(1, exponent))
        else:
            c = random_value(rng)
            if not fp32.is_finite(c) or fp32.is_zero(c):
                continue
            a = (rng.getrandbits(1) << 31) | ((fp32.exponent_of(c) - 24 + 127 - rng.randint(0, 1)) << 23)
            b = short_value(rng, 1, 127)
            if fp32.exponent_of(a) in (0, 255):
                continue
        if exact_remainder(a, b, c, op) == "tie":
            rows.append((op, a, b, c))
    groups["fma_tie"] = rows

    # results near overflow and near the flush boundary
    rows = []
    for _ in range(count):
        if rng.random() < 0.5:
            a = (rng.getrandbits(1) << 31) | (rng.randint(190, 254) << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | (rng.randint(60, 130) << 23) | rng.getrandbits(23)
            target = 254 + rng.randint(-2, 1)
            b = (b & 0x807FFFFF) | (max(1, min(254, target - fp32.exponent_of(a) + 127)) << 23)
        else:
            a = (rng.getrandbits(1) << 31) | (rng.randint(1, 60) << 23) | rng.getrandbits(23)
            target = 1 + rng.randint(-2, 1)
            b = (rng.getrandbits(1) << 31) | (max(1, min(254, target - fp32.exponent_of(a) + 127)) << 23) | rng.getrandbits(23)
        c = rng.choice([0, 0x80000000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, random_value(rng)])
        if rng.random() < 0.2:
            a, b = 0x00FFFFFF | (a & 0x80000000), 0x3F800000
        rows.append((rng.randint(0, 3), a, b, c))
    groups["fma_range"] = rows

    return {name: [(op, a, b, c, fp32.fma(a, b, c, op)) for op, a, b, c in rows]
            for name, rows in groups.items()}


def sincos_groups(rng, count):
    angles = []
    for value in (0.0, -0.0, math.pi, -math.pi, math.pi / 2, -math.pi / 2, 2 * math.pi, -2 * math.pi,
                  3 * math.pi / 2, -3 * math.pi / 2, 7.999999, -7.999999, 8.0, -8.0, 1e-30, -1e-6):
        bits = fp32.from_float(value)
        angles += [bits, bits + 1, bits - 1]
    angles += SPECIAL_VALUES
    while len(angles) < count:
        choice = rng.random()
        if choice < 0.6:
            angles.append(fp32.from_float(rng.uniform(-math.pi, math.pi)))
        elif choice < 0.8:
            angles.append(fp32.from_float(rng.uniform(-8.5, 8.5)))
        else:
            angles.append(fp32.from_float(rng.choice([-1, 1]) * 2.0 ** rng.uniform(-40, 0)))
    rotation = [(0, a & 0xFFFFFFFF, rng.getrandbits(32)) for a in angles]

    vectors = []
    for x in SPECIAL_VALUES:
        for y in SPECIAL_VALUES:
            vectors.append((x, y))
    while len(vectors) < count:
        choice = rng.random()
        if choice < 0.4:
            x = fp32.from_float(rng.uniform(-1, 1) * 10 ** rng.uniform(-6, 9))
            y = fp32.from_float(rng.uniform(-1, 1) * 10 ** rng.uniform(-6, 9))
        elif choice < 0.6:
            x = fp32.from_float(rng.uniform(-1, 1) * 1e4)
            y = (x ^ rng.choice([0, 0x80000000])) + rng.randint(-3, 3)
        elif choice < 0.7:
            x = fp32.from_float(rng.uniform(-1, 1) * 1e3)
            y = rng.choice([0, 0x80000000, 0x00000001])
            if rng.random() < 0.5:
                x, y = y, x
        else:
            x = random_value(rng)
            y = random_value(rng)
        vectors.append((x & 0xFFFFFFFF, y & 0xFFFFFFFF))
    vectoring = [(1, x, y) for x, y in vectors]

    groups = {}
    groups["sincos_rotate"] = [(0, a, b) + fp32.sincos(a) for _, a, b in rotation]
    groups["sincos_vector"] = [(1, x, y) + fp32.polar(x, y) for _, x, y in vectoring]
    mixed = rotation[: count // 2] + vectoring[: count // 2]
    rng.shuffle(mixed)
    groups["sincos_mixed"] = [(mode, a, b) + (fp32.polar(a, b) if mode else fp32.sincos(a)) for mode, a, b in mixed]
    return groups


def convert_groups(rng, count):
    """Rows (unit, op, a, wide, control, expected, flags) for the single-cycle and two-cycle units."""
    groups = {}

    # reciprocal seed: every table entry at several exponents, and the specials
    values = list(SPECIAL_VALUES) + [0x7E800000, 0x7E7FFFFF, 0x7E800001, 0x00800000, 0x01000000]
    for index in range(256):
        for exponent in (1, 127, 200, 252):
            values.append((rng.getrandbits(1) << 31) | (exponent << 23) | (index << 15) | rng.getrandbits(15))
    values += [random_value(rng) for _ in range(count)]
    groups["recip_seed"] = [(0, 0, a, 0, 0, fp32.recip_seed(a), 0) for a in values]

    # integer to FP32: edges, every magnitude, and exact ties
    integers = [0, 1, -1, 2, (1 << 47) - 1, -(1 << 47), -(1 << 47) + 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
                (1 << 24) + 3, (1 << 25) + 2, (1 << 25) + 6, -((1 << 24) + 1), -((1 << 25) + 6)]
    for _ in range(count):
        length = rng.randint(1, 47)
        value = rng.getrandbits(length) | (1 << (length - 1))
        if rng.random() < 0.3 and length > 24:
            # exactly halfway between two FP32 values
            shift = length - 24
            value = (value >> shift << shift) | (1 << (shift - 1))
        integers.append(-value if rng.random() < 0.5 else value)
    groups["from_int"] = [(1, 0, 0, v & ((1 << 48) - 1), 0, fp32.from_int(v), 0) for v in integers]

    # FP32 to fixed point: every format, saturation edges and ties
    rows = []
    for a in SPECIAL_VALUES:
        for frac, msb in ((0, 15), (14, 15), (8, 15), (16, 23), (31, 31), (0, 0), (31, 0)):
            rows.append((a, frac, msb))
    while len(rows) < count:
        frac = rng.randint(0, 31)
        msb = rng.randint(0, 31)
        choice = rng.random()
        if choice < 0.3:
            # near the limits of the format
            limit = (1 << msb) * rng.choice([1, -1]) + rng.choice([-1, -0.5, -0.25, 0, 0.25, 0.5, 1])
            a = fp32.from_float(limit / 2.0 ** frac)
        elif choice < 0.5:
            # exact halves
            a = fp32.from_float((rng.randint(-1000, 1000) + 0.5) / 2.0 ** frac)
        elif choice < 0.8:
            a = fp32.from_float(rng.uniform(-1, 1) * 2.0 ** rng.uniform(-frac - 4, msb - frac + 2))
        else:
            a = random_value(rng)
        rows.append((a, frac, msb))
    groups["to_fixed"] = [(2, 0, a, 0, (msb << 5) | frac, fp32.to_fixed_bits(a, frac, msb), 0) for a, frac, msb in rows]

    # miscellaneous operations
    rows = []
    for a in SPECIAL_VALUES:
        for b in SPECIAL_VALUES:
            rows.append((rng.randint(0, 5), a, b))
    for op in range(8):
        for _ in range(count // 8):
            choice = rng.random()
            if choice < 0.4:
                a = fp32.from_float(rng.randint(-64, 64) / rng.choice([1, 2, 4, 8]))
                b = fp32.from_float(rng.randint(-64, 64) / rng.choice([1, 2, 4, 8]))
            elif choice < 0.6:
                a = random_value(rng)
                b = a ^ rng.choice([0, 0x80000000, 1])
            else:
                a = random_value(rng)
                b = random_value(rng)
            rows.append((op, a, b))
    groups["misc"] = []
    for op, a, b in rows:
        result, less, finite = fp32.misc(op, a, b)
        groups["misc"].append((3, op, a, b, 0, result, (int(finite) << 1) | int(less)))
    return groups


def write_group(directory, name, rows, widths):
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{value & ((1 << 4 * width) - 1):0{width}x}" for value, width in zip(row, widths)))
            handle.write("\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/fp")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default="", help="flip one bit of the first expected value of this group")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    groups = {}
    # each group: rows, hex digits of each column, column of the first expected value
    for name, rows in fma_groups(rng, arguments.count).items():
        groups[name] = (rows, (1, 8, 8, 8, 8), 4)

    for name, rows in sincos_groups(rng, arguments.count // 4).items():
        groups[name] = (rows, (1, 8, 8, 8, 8), 3)

    for name, rows in convert_groups(rng, arguments.count // 2).items():
        groups[name] = (rows, (1, 1, 8, 12, 3, 8, 1), 5)

    for name, (rows, widths, expected_column) in groups.items():
        if name == arguments.corrupt:
            first = list(rows[0])
            first[expected_column] ^= 1
            rows = [tuple(first)] + rows[1:]
        write_group(arguments.out, name, rows, widths)
        print(f"wrote {len(rows)} vectors to {name}.hex")


if __name__ == "__main__":
    main()
