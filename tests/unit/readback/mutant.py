#!/usr/bin/env python3
"""Writes a copy of rtl/ekf_state_port.sv in which rb_valid is loaded from the chain-valid bits in the
cycle that loads rb_data, two cycles after the memory read, which the readback bench must catch."""

import sys

OLD = "    rb_valid <= read_valid;\n"
NEW = "    rb_valid <= chain_valid[readback_chain];\n"

source, target = sys.argv[1:3]
text = open(source).read()
if text.count(OLD) != 1:
    sys.exit("mutant: %s does not hold the line that loads rb_valid once" % source)
with open(target, "w") as out:
    out.write(text.replace(OLD, NEW))
print("mutant: wrote %s with rb_valid taken when rb_data is loaded" % target)
