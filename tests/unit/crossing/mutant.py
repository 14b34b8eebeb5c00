#!/usr/bin/env python3
"""Writes a copy of one RTL file with a mutant of the sign-off command's draw that the bench cannot
see: commit_sync (mutant 21), where the commit count reaches cap_read through the first synchronizer
flop alone, or read_gray (mutant 26), where bit 0 of the correction FIFO's Gray read count is taken
from bit 1 of the count stuck at 1."""

import sys

CHANGES = {
    "commit_sync": ("  assign q = stage[STAGES-1];\n",
                    "  assign q = stage[(STAGES-1) ^ 1];\n"),
    "read_gray": ("      read_gray  <= to_gray(read_count + 3'd1);\n",
                  "      read_gray  <= to_gray(read_count + 3'd1) ^ {2'b00, !(3'(read_count + 3'd1) >> 1 & 3'd1)};\n"),
}

name, source, target = sys.argv[1:4]
old, new = CHANGES[name]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mutant: %s does not hold the line of %s once" % (source, name))
with open(target, "w") as out:
    out.write(text.replace(old, new))
print("mutant: wrote %s with %s" % (target, name))
