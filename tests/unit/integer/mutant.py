#!/usr/bin/env python3
"""Writes a copy of rtl/ekf_integer.sv with one fault in the scaling of the close flag that the bench of
this folder must catch: scale_16 (b scaled by 16, not 32), no_overflow (an exponent that overflows
wraps instead of giving infinity) or below_sign (b below zero taken from its sign bit alone, so that
a negative zero, a negative subnormal or a NaN with the sign set counts)."""

import sys

CHANGES = {
    "scale_16": ("      scaled = {b[31], b[30:23] + 8'd5, b[22:0]};\n",
                 "      scaled = {b[31], b[30:23] + 8'd4, b[22:0]};\n"),
    "below_sign": ("      below <= below_zero;\n",
                   "      below <= b[31];\n"),
    "no_overflow": ("    end else if (b[30:23] > 8'd249) begin\n",
                    "    end else if (1'b0) begin\n"),
}

name, source, target = sys.argv[1:4]
old, new = CHANGES[name]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mutant: %s does not hold the line of %s once" % (source, name))
with open(target, "w") as out:
    out.write(text.replace(old, new))
print("mutant: wrote %s with %s" % (target, name))
