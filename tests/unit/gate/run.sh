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

# Probe the rules of releases 2.2 and 2.3, which keep gain changes after a passed check, to see the probes fail
for release in 2.2 2.3; do
  log=$build/previous_$release.log
  echo "gate: the same probes on release $release's rule, must fail, log in $log"
  python3 "$root/model/gate_probes.py" --chains 24 --jobs 4 --previous $release > "$log" 2>&1
  if [ "$release" = 2.2 ]; then
    caught='^FAIL glitch after a passed check'
  else
    caught='^FAIL gain times 1.50 after a passed check'
  fi
  if grep -q '^gate probes: FAIL' "$log" && grep -q "$caught" "$log"; then
    echo "gate: PASS release $release's rule fails: $(grep -c '^FAIL' "$log") probes, first: $(grep '^FAIL' "$log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "gate: FAIL release $release's rule was not caught: $(tail -n 2 "$log" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done
# Far chains on seeds where the 60 MHz carrier's acquisition takes a delay offset of 1.5 samples as a phase,
# so the check value alone would confirm the chain at once: the rule passes them, and the rule that
# ignores the delay innovation must fail
log=$build/far_580.log
echo "gate: far chain probes from seed 580, log in $log"
if python3 "$root/model/gate_probes.py" --chains 24 --jobs 4 --seed 580 far > "$log" 2>&1; then
  echo "gate: PASS $(grep -c '^far chain' "$log") settings, $(grep '^gate probes' "$log")"
  passed=$((passed + 1))
else
  echo "gate: FAIL $(grep -E '^FAIL|^gate probes|Error' "$log" | head -n 4 | tr '\n' ' ')"
  failed=$((failed + 1))
fi
log=$build/previous_close.log
echo "gate: the same on the check value alone, must fail, log in $log"
python3 "$root/model/gate_probes.py" --chains 24 --jobs 4 --seed 580 --previous close far > "$log" 2>&1
if grep -q '^gate probes: FAIL' "$log" && grep -q '^FAIL far chain 1.5 sample, 60 MHz' "$log"; then
  echo "gate: PASS the check value alone fails: $(grep '^FAIL' "$log" | head -n 1)"
  passed=$((passed + 1))
else
  echo "gate: FAIL the check value alone was not caught: $(tail -n 2 "$log" | tr '\n' ' ')"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
