#!/bin/sh
# Probes of the outlier gate in the reference model
set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/gate}"
mkdir -p "$build" || exit 1
passed=0
failed=0

# Run every probe on 24 chains a setting
echo "gate: python3 model/gate_probes.py --chains 24 --jobs 4, log in $build/probes.log"
if python3 "$root/model/gate_probes.py" --chains 24 --jobs 4 > "$build/probes.log" 2>&1; then
  grep -E '^gate probes' "$build/probes.log"
  passed=$((passed + 1))
else
  grep -E '^FAIL|^gate probes|Error' "$build/probes.log" | tail -n 8
  failed=$((failed + 1))
fi

# Probe release 2.2's rule, which keeps glitches after a passed check and loses far chains, to see the probes fail
echo "gate: the same probes on release 2.2's rule, must fail, log in $build/previous.log"
python3 "$root/model/gate_probes.py" --chains 24 --jobs 4 --previous > "$build/previous.log" 2>&1
if grep -q '^gate probes: FAIL' "$build/previous.log" && grep -q '^FAIL glitch after a passed check' "$build/previous.log"; then
  echo "gate: PASS release 2.2's rule fails: $(grep -c '^FAIL' "$build/previous.log") probes, first: $(grep '^FAIL' "$build/previous.log" | head -n 1)"
  passed=$((passed + 1))
else
  echo "gate: FAIL release 2.2's rule was not caught: $(tail -n 2 "$build/previous.log" | tr '\n' ' ')"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
