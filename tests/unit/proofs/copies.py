#!/usr/bin/env python3
"""Proof copies of cap_write and ekf_issue"""

import re
import sys


def count_read(mask):
    # Invert the bit at every reader of the register, as the mutant of its Q does
    read = "(sample_count ^ 48'h%x)" % mask
    return [
        ("      sample_count <= sample_count + 48'd1;\n",
         "      sample_count <= %s + 48'd1;\n" % read),
        ("        desc_epoch[63:32]   <= sample_count[47:16];\n",
         "        desc_epoch[63:32]   <= 32'(%s >> 16);\n" % read),
        ("        desc_epoch[31:0]    <= sample_count[47:16];\n",
         "        desc_epoch[31:0]    <= 32'(%s >> 16);\n" % read),
    ]


CAP_WRITE_NAME = [("module cap_write (\n", "module cap_write_mutant (\n")]

EKF_ISSUE_NAME = [("module ekf_issue\n", "module ekf_issue_mutant\n")]


# Mutant 105
KIND_TEST = [
    ("      writes[i] = is_fma[i] || (is_aux[i] && !(window[i].kind == KIND_INTEGER\n",
     "      writes[i] = is_fma[i] || (is_aux[i] && !(1'b1\n"),
]

# Take func 0 for no write too, which a fromint.u reaches
LESS_AS_ZERO = [
    ("                  && (window[i].func == INT_AGE || window[i].func == INT_LESS)));\n",
     "                  && (window[i].func == INT_AGE || window[i].func == 8'd0)));\n"),
]

VARIANTS = {
    "cap_write_mutant": count_read(0x800) + CAP_WRITE_NAME,
    "cap_write_bit16": count_read(0x10000) + CAP_WRITE_NAME,
    "ekf_issue_mutant": KIND_TEST + EKF_ISSUE_NAME,
    "ekf_issue_wrong": KIND_TEST + LESS_AS_ZERO + EKF_ISSUE_NAME,
}

# Name the counter only where count_read knows it: declaration, reset, next state (twice), epoch (twice)
COUNT_TOKENS = 6

name, source, target = sys.argv[1:4]
text = open(source).read()

if name.startswith("cap_write"):
    found = len(re.findall(r"\bsample_count\b", text))
    if found != COUNT_TOKENS:
        sys.exit("copies: %s names sample_count %d times, expected %d" % (source, found, COUNT_TOKENS))

for old, new in VARIANTS[name]:
    if text.count(old) != 1:
        sys.exit("copies: %s does not hold this text exactly once:\n%s" % (source, old))
    text = text.replace(old, new)

with open(target, "w") as out:
    out.write(text)
print("copies: wrote %s as %s" % (target, name))
