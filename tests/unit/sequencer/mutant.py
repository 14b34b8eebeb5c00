#!/usr/bin/env python3
"""Writes a copy of rtl/ekf_sequencer.sv with one wrong decision that a bench of this folder must catch:
abort_write (mutant 102 of the sign-off command's draw, a write-back request that no longer waits for
abort to be low, which the state port hides from the top-level bench), restart_acquired (a restart with
acquisition off leaves code 0, as in release 2.0), young_confirmed (a young chain whose visit is outside
the gate becomes confirmed), young_early (a young chain within the prompt test becomes confirmed at once,
without the check of an acquired chain), young_checked (a young chain is rejected by the check of an acquired chain)
or young_tested (a young chain is held to the test of a confirmed chain)."""

import sys

CHANGES = {
    "abort_write": ("  assign ram_write = state == FINISH && keep && !abort;\n",
                    "  assign ram_write = state == FINISH && keep;\n"),
    "restart_acquired": ("      state_value = acquire ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n",
                         "      state_value = CHAIN_ACQUIRED;\n"),
    "young_confirmed": ("    end else if (was_state == CHAIN_YOUNG && outside) begin\n",
                        "    end else if (1'b0) begin\n"),
    "young_early": ("    end else if (was_state == CHAIN_YOUNG && !outside) begin\n",
                    "    end else if (1'b0) begin\n"),
    "young_checked": ("    end else if (was_state == CHAIN_ACQUIRED) begin\n",
                      "    end else if (was_state == CHAIN_ACQUIRED || was_state == CHAIN_YOUNG) begin\n"),
    "young_tested": ("    end else if (was_state == CHAIN_YOUNG) begin\n",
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
