#!/usr/bin/env python3
"""Vectors of the integer unit's compare: a, b, the less flag, the close flag (b times 32 less than a)
and the below flag (b less than zero), from the filter model's rules"""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import filter as ekf  # noqa: E402
import fp32  # noqa: E402


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    pairs = []
    specials = [0, 0x80000000, 1, 0x007FFFFF, 0x80000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                0xFFC00000, 0x00800000, bits(1.0), bits(-1.0), 0x7F7FFFFF]
    # every exponent of b around the overflow of the scaling, and at the bottom of the range
    for exponent in (1, 2, 5, 6, 120, 127, 247, 248, 249, 250, 251, 253, 254):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            b = word(0, exponent, fraction)
            for a in (0x7F7FFFFF, 0x7F800000, word(0, min(exponent + 5, 254), fraction),
                      word(0, min(exponent + 5, 254), min(fraction + 1, 0x7FFFFF)), bits(1.0)):
                pairs.append((a, b))
                pairs.append((a, b | 0x80000000))
    for a in specials:
        for b in specials:
            pairs.append((a, b))
    # c near the edge of a limit 32 times larger, as the check gives it, and at random
    for _ in range(4000):
        b = bits(rng.uniform(1e-6, 10.0))
        scaled = ekf.mul(b, ekf.C_CLOSE_SCALE)
        pairs.append((scaled + rng.choice((-1, 0, 1)), b))
        pairs.append((bits(rng.uniform(1e-4, 400.0)), b))
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
    with open(sys.argv[1], "w") as out:
        for a, b in pairs:
            a &= 0xFFFFFFFF
            less = fp32.less(a, b)
            close = fp32.less(ekf.mul(b, ekf.C_CLOSE_SCALE), a)
            below = fp32.less(b, 0)
            out.write("%08x %08x %d %d %d\n" % (a, b, less, close, below))
    print("integer: %d vectors in %s" % (len(pairs), sys.argv[1]))


if __name__ == "__main__":
    main()
