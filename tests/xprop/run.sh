#!/bin/sh
# Four-state reset simulation of the RTL
here=$(dirname "$0")
work=${XPROP_DIR:-build/xprop}

# The simulator's command comes from the make include, so run this through make xprop.
if [ -z "$XPROP_SIM" ]; then
  echo "xprop: XPROP_SIM gives no simulator command; run make xprop"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -z "$RTL_FILES" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
mkdir -p "$work"

echo "xprop: simulating the RTL in four states from an unknown start"
$XPROP_SIM $RTL_FILES tb/cells/*.sv tests/cells/*.sv tb/macros/*.sv "$here/xprop_tb.sv" > "$work/run.log" 2>&1
status=$?
grep -E '^xprop:|passed, .* failed$' "$work/run.log"
if [ $status -ne 0 ] || ! tail -1 "$work/run.log" | grep -q '^[0-9]* passed, 0 failed$'; then
  tail -1 "$work/run.log" | grep -q 'passed, .* failed$' || { tail -20 "$work/run.log"; echo "0 passed, 1 failed"; }
  exit 1
fi
