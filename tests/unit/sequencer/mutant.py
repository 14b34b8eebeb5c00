#!/usr/bin/env python3
"""Writes rtl/ekf_sequencer.sv with mutant 102 of the sign-off command's draw: the write-back request
of the visit's last cycle no longer waits for abort to be low. The state port holds the write out of
the memory in the next cycle, in which abort is still high, so the bench cannot see it."""

import sys

source, target = sys.argv[1], sys.argv[2]
old = "  assign ram_write = state == FINISH && keep && !abort;\n"
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mutant: %s does not hold the write-back request once" % source)
with open(target, "w") as out:
    out.write(text.replace(old, "  assign ram_write = state == FINISH && keep;\n"))
print("mutant: wrote %s" % target)
