#!/usr/bin/env python3
"""Writes a copy of rtl/ekf_sequencer.sv with one wrong decision that a bench of this folder must catch:
abort_write (mutant 103 of the sign-off command's draw, 102 before release 2.3, a write-back request that no longer waits for
abort to be low, which the state port hides from the top-level bench), restart_acquired (a restart with
acquisition off leaves an acquired chain, as in release 2.0), retry_acquired (the acquisition after a
rejection that followed an acquisition is checked again), rejected_cleared (a rejection after an acquisition
leaves code 0), acquired_confirmed (an acquired chain that passes the check is confirmed at once whatever
its check value and delay innovation), close_ignored (an acquired chain whose check value lies far inside
its limit with a still delay is left checked, as in release 2.3), still_ignored (an acquired chain is
confirmed at once on its check value alone, whatever its delay innovation), acquired_young (an acquired chain that passes the check is left young and
unprotected, as in release 2.2),
checked_kept (a checked chain's visits are kept whatever the check gives), checked_cleared (a rejection of a
checked chain clears the valid bit), checked_unsettled (a checked chain is confirmed by a visit that is not
settled), young_counted (a young chain counts a visit as settled whatever its flags), settled_once (one
settled visit confirms a young chain, as in release 2.2), count_kept (a visit that is not settled leaves a
young chain's count of settled visits), young_raised (a visit that raised p22 counts as settled),
young_checked (a young chain is rejected by the check of an acquired chain), young_tested (a young chain is
held to the test of a confirmed chain), exempt_kept (a visit exempt by the delay step test is kept whatever
the check gives) or exempt_outside (a raised visit goes to the check only when n is outside the gate, as in
release 2.2)."""

import sys

CHANGES = {
    "abort_write": ("  assign ram_write = state == FINISH && keep && !abort;\n",
                    "  assign ram_write = state == FINISH && keep;\n"),
    "restart_acquired": ("      state_value = acquire && was_state != CHAIN_RETRY ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n",
                         "      state_value = CHAIN_ACQUIRED;\n"),
    "retry_acquired": ("      state_value = acquire && was_state != CHAIN_RETRY ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n",
                       "      state_value = acquire ? CHAIN_ACQUIRED : CHAIN_YOUNG;\n"),
    "rejected_cleared": ("        state_value = CHAIN_RETRY;\n",
                         "        state_value = CHAIN_INVALID;\n"),
    "acquired_confirmed": ("      state_value = close && still ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n",
                           "      state_value = CHAIN_CONFIRMED;\n"),
    "close_ignored": ("      state_value = close && still ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n",
                      "      state_value = CHAIN_CHECKED;\n"),
    "still_ignored": ("      state_value = close && still ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n",
                      "      state_value = close ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n"),
    "acquired_young": ("      state_value = close && still ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n",
                       "      state_value = CHAIN_YOUNG;\n"),
    "checked_kept": ("    end else if (was_state == CHAIN_ACQUIRED || was_state == CHAIN_CHECKED) begin\n      reject = mismatch;\n",
                     "    end else if (was_state == CHAIN_ACQUIRED) begin\n      reject = mismatch;\n"),
    "checked_cleared": ("      if (was_state == CHAIN_CONFIRMED || was_state == CHAIN_CHECKED) begin\n        state_value = CHAIN_SUSPECT;\n",
                        "      if (was_state == CHAIN_CONFIRMED) begin\n        state_value = CHAIN_SUSPECT;\n"),
    "checked_unsettled": ("      state_value = settled ? CHAIN_CONFIRMED : CHAIN_CHECKED;\n",
                          "      state_value = CHAIN_CONFIRMED;\n"),
    "young_counted": ("      state_value = settled ? CHAIN_YOUNG_ONCE : CHAIN_YOUNG;\n",
                      "      state_value = CHAIN_YOUNG_ONCE;\n"),
    "settled_once": ("      state_value = settled ? CHAIN_YOUNG_ONCE : CHAIN_YOUNG;\n",
                     "      state_value = settled ? CHAIN_CONFIRMED : CHAIN_YOUNG;\n"),
    "count_kept": ("      state_value = settled ? CHAIN_CONFIRMED : CHAIN_YOUNG;\n    end else begin\n",
                   "      state_value = settled ? CHAIN_CONFIRMED : CHAIN_YOUNG_ONCE;\n    end else begin\n"),
    "young_raised": ("  assign settled = !unsettled && !raised && !mismatch;\n",
                     "  assign settled = !unsettled && !mismatch;\n"),
    "young_checked": ("    end else if (was_state == CHAIN_YOUNG || was_state == CHAIN_YOUNG_ONCE) begin\n      reject = 1'b0;\n",
                      "    end else if (was_state == CHAIN_YOUNG || was_state == CHAIN_YOUNG_ONCE) begin\n      reject = mismatch;\n"),
    "young_tested": ("    end else if (was_state == CHAIN_YOUNG || was_state == CHAIN_YOUNG_ONCE) begin\n      reject = 1'b0;\n",
                     "    end else if (1'b0) begin\n      reject = 1'b0;\n"),
    "exempt_kept": ("      reject = raised ? mismatch : outside;\n",
                    "      reject = outside && !raised;\n"),
    "exempt_outside": ("      reject = raised ? mismatch : outside;\n",
                       "      reject = outside && (!raised || mismatch);\n"),
}


name, source, target = sys.argv[1:4]
old, new = CHANGES[name]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mutant: %s does not hold the line of %s once" % (source, name))
with open(target, "w") as out:
    out.write(text.replace(old, new))
print("mutant: wrote %s with %s" % (target, name))
