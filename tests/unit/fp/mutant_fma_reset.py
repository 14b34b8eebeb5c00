#!/usr/bin/env python3
"""Writes rtl/fp_fma.sv with mutant 104 of the sign-off command's draw (103 before release 2.3): the reset no longer clears
the stage valid bits, so operations in flight at a reset still come out. The unit reset of the
filter engine (core reset or abort) always lasts longer than the four stages, so no port of the
block shows it, and only the unit's own ports do."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "    if (rst) begin\n      valid <= '0;\n"
if text.count(line) != 1:
    sys.exit("mutant: %s does not hold the valid bits' reset once" % source)
with open(target, "w") as out:
    out.write(text.replace(line, "    if (1'b0) begin\n      valid <= '0;\n"))
print("mutant: wrote %s" % target)
