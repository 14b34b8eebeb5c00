#!/usr/bin/env python3
"""Writes rtl/cap_write.sv with a known mutant of the sign-off draw: bit 9 of slot 0's dropped count in
the visit descriptor inverted whenever a visit opens in slot 1. The bench's full run catches it at
850 MHz and lets it pass at 1,000 MHz, where the faster core reads slot 0 before slot 1 opens."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "        desc_dropped[31:16] <= dropped;\n"
if text.count(line) != 1:
    sys.exit("mutant: %s does not hold the descriptor's slot 1 load once" % source)
with open(target, "w") as out:
    out.write(text.replace(line, line + "        desc_dropped[9]     <= !desc_dropped[9];\n"))
print("mutant: wrote %s" % target)
