#!/usr/bin/env python3
"""Writes rtl/cap_write.sv with mutant 1 of the sign-off command's draw: bit 9 of slot 0's dropped
count in the visit descriptor inverted whenever a visit opens in slot 1. The bench's full run
catches it at 850 MHz, and no run of the bench catches it at 1,000 MHz, with the full case made
for that period."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "        desc_dropped[31:16] <= dropped;\n"
if text.count(line) != 1:
    sys.exit("mutant: %s does not hold the descriptor's slot 1 load once" % source)
with open(target, "w") as out:
    out.write(text.replace(line, line + "        desc_dropped[9]     <= !desc_dropped[9];\n"))
print("mutant: wrote %s" % target)
