#!/usr/bin/env python3
"""Writes a copy of rtl/ekf_sequencer.sv with one wrong decision that a bench of this folder must catch:
abort_write (mutant 102 of the sign-off command's draw, a write-back request that no longer waits for
abort to be low, which the state port hides from the top-level bench), restart_acquired (a restart with
acquisition off leaves code 0, as in release 2.0), retry_acquired (the acquisition after a rejection that
followed an acquisition is checked again), rejected_cleared (a rejection after an acquisition leaves code 0),
acquired_confirmed (an acquired chain that passes the check is confirmed at once), young_confirmed (a young
chain is confirmed whatever its flags), young_raised (a young chain is confirmed on a visit that raised p22),
young_checked (a young chain is rejected by the check of an acquired chain), young_tested (a young chain is
held to the test of a confirmed chain) or exempt_kept (a visit exempt by the delay step test is kept
whatever the check gives)."""

import sys

CHANGES = {
    "abort_write": ("  assign ram_write = state == FINISH && keep && !abort;\n",
                    "  assign ram_write = state == FINISH && keep;\n"),
    "restart_acquired": ("      state_value = acquire && (was_valid || was_state != CHAIN_YOUNG) ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n",
                         "      state_value = CHAIN_ACQUIRED;\n"),
    "retry_acquired": ("      state_value = acquire && (was_valid || was_state != CHAIN_YOUNG) ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n",
                       "      state_value = acquire ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n"),
    "rejected_cleared": ("        CHAIN_ACQUIRED: state_value = CHAIN_YOUNG;\n",
                         "        CHAIN_ACQUIRED: state_value = CHAIN_ACQUIRED;\n"),
    "acquired_confirmed": ("    end else if (was_state == CHAIN_ACQUIRED) begin\n      // P after",
                           "    end else if (1'b0) begin\n      // P after"),
    "young_confirmed": ("    end else if (was_state == CHAIN_YOUNG && (unsettled || raised || mismatch)) begin\n",
                        "    end else if (1'b0) begin\n"),
    "young_raised": ("    end else if (was_state == CHAIN_YOUNG && (unsettled || raised || mismatch)) begin\n",
                     "    end else if (was_state == CHAIN_YOUNG && (unsettled || mismatch)) begin\n"),
    "young_checked": ("    end else if (was_state == CHAIN_ACQUIRED) begin\n      reject = mismatch;\n",
                      "    end else if (was_state == CHAIN_ACQUIRED || was_state == CHAIN_YOUNG) begin\n      reject = mismatch;\n"),
    "young_tested": ("    end else if (was_state == CHAIN_YOUNG) begin\n      reject = 1'b0;\n",
                     "    end else if (1'b0) begin\n      reject = 1'b0;\n"),
    "exempt_kept": ("      reject = outside && (!raised || mismatch);\n",
                    "      reject = outside && !raised;\n"),
}


name, source, target = sys.argv[1:4]
old, new = CHANGES[name]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mutant: %s does not hold the line of %s once" % (source, name))
with open(target, "w") as out:
    out.write(text.replace(old, new))
print("mutant: wrote %s with %s" % (target, name))
