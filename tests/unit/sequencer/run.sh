#!/bin/sh
# Sequencer unit tests
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sequencer
build=$root/build/sequencer
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

# build a bench from the given sequencer source into its own folder
build_bench() {
  folder=$1
  top=$2
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$folder/obj" rtl/ekf_pkg.sv "$3" "$here/$top.sv" > "$folder/build.log" 2>&1; then
    echo "sequencer: build failed, see $folder/build.log"
    return 1
  fi
}

# first lines of a failing run, without their label
reasons() {
  grep -E '^FAIL' "$1" | head -n 2 | sed 's/^FAIL //' | tr '\n' ';'
}

passed=0
failed=0

# Make a copy of the sequencer with each mutant that these benches must catch
mutants=$build/mutants
mkdir -p "$mutants"
for name in abort_write restart_acquired retry_acquired rejected_cleared acquired_confirmed close_ignored still_ignored acquired_young \
    checked_kept checked_cleared checked_unsettled young_counted settled_once count_kept young_raised young_checked \
    young_tested exempt_kept exempt_outside; do
  python3 "$here/mutant.py" $name rtl/ekf_sequencer.sv "$mutants/$name.sv" || exit 1
done

echo "sequencer: building the abort bench"
build_bench "$build/design" abort_tb rtl/ekf_sequencer.sv || exit 1
build_bench "$build/mutant" abort_tb "$mutants/abort_write.sv" || exit 1

for grade in 588:850 500:1000; do
  half=${grade%%:*}
  echo "sequencer: abort from the cycle before the last one of a visit to three after, core at ${grade#*:} MHz"
  log=$build/design/run_$half.log
  "$build/design/obj/Vabort_tb" +half_ps=$half +seed=$half > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "sequencer: PASS $(grep '^round' "$log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "sequencer: FAIL $(reasons "$log")"
    failed=$((failed + 1))
  fi

  echo "sequencer: the same with the write-back request blind to abort, must fail"
  log=$build/mutant/run_$half.log
  "$build/mutant/obj/Vabort_tb" +half_ps=$half +seed=$half > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "sequencer: FAIL the write-back during an abort was not caught"
    failed=$((failed + 1))
  elif grep -q "^FAIL write-back of chain .* while abort is high" "$log"; then
    echo "sequencer: PASS the write-back during an abort is caught: $(reasons "$log")"
    passed=$((passed + 1))
  else
    echo "sequencer: FAIL the mutant failed for another reason: $(reasons "$log")"
    failed=$((failed + 1))
  fi
done

echo "sequencer: building the chain state bench"
build_bench "$build/decision" decision_tb rtl/ekf_sequencer.sv || exit 1

for grade in 588:850 500:1000; do
  half=${grade%%:*}
  echo "sequencer: every chain state with every combination of the flags, then visit sequences, core at ${grade#*:} MHz"
  log=$build/decision/run_$half.log
  "$build/decision/obj/Vdecision_tb" +half_ps=$half +seed=$half > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    grep '^transitions' "$log" | sed 's/^/sequencer:   /'
    echo "sequencer: PASS $(grep '^decision: .* corrections' "$log")"
    passed=$((passed + 1))
  else
    echo "sequencer: FAIL $(reasons "$log")"
    failed=$((failed + 1))
  fi
done

# Build the chain state bench on a mutant and see it fail on a visit that takes the wrong transition
check_mutant() {
  name=$1
  label=$2
  pattern="^FAIL visit .*$3"
  echo "sequencer: building the chain state bench with $label, must fail"
  if ! build_bench "$build/$name" decision_tb "$mutants/$name.sv"; then
    failed=$((failed + 1))
    return
  fi
  log=$build/$name/run.log
  "$build/$name/obj/Vdecision_tb" +half_ps=588 +seed=588 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "sequencer: FAIL $label was not caught"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$log"; then
    echo "sequencer: PASS $label is caught, $(grep -c '^FAIL' "$log") failing checks, first:"
    echo "sequencer:   $(grep "$pattern" "$log" | head -n 1 | sed 's/^FAIL //')"
    passed=$((passed + 1))
  else
    echo "sequencer: FAIL $label failed for another reason: $(reasons "$log")"
    failed=$((failed + 1))
  fi
}

check_mutant restart_acquired "a restart with acquisition off that leaves an acquired chain" \
  "valid ., restart 1 .*acquire 0 .*: state_value 4, expected 6"
check_mutant retry_acquired "an acquisition after a rejected acquisition that is checked again" \
  "retry chain, valid 0, restart 1 low 0 bad 0 gate_off . acquire 1 .*: state_value 4, expected 6"
check_mutant rejected_cleared "a rejection after an acquisition that leaves code 0" \
  "acquired chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 .*: state_value 0, expected 3"
check_mutant acquired_confirmed "an acquired chain confirmed at its first measured visit whatever its check value" \
  "acquired chain, valid 1, restart 0 low 0 bad 0 .*close 0 still .: state_value 1, expected 5"
check_mutant close_ignored "an acquired chain left checked though its check value lies far inside the limit" \
  "acquired chain, valid 1, restart 0 low 0 bad 0 .*close 1 still 1: state_value 5, expected 1"
check_mutant still_ignored "an acquired chain confirmed on its check value alone, whatever its delay innovation" \
  "acquired chain, valid 1, restart 0 low 0 bad 0 .*close 1 still 0: state_value 1, expected 5"
check_mutant acquired_young "an acquired chain left young, without the check, after a passed check" \
  "acquired chain, valid 1, restart 0 low 0 bad 0 .*: state_value 6, expected [15]"
check_mutant checked_kept "a checked chain whose visits are kept whatever the check gives" \
  "checked chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 .*: state_value 5, expected 2"
check_mutant checked_cleared "a rejection of a checked chain that clears the valid bit" \
  "checked chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 .*: valid_value 0, expected 1"
check_mutant checked_unsettled "a checked chain confirmed by a visit that is not settled" \
  "checked chain, valid 1, restart 0 low 0 bad 0 .*: state_value 1, expected 5"
check_mutant young_counted "a young chain that counts a visit as settled whatever its flags" \
  "young chain, valid 1, restart 0 low 0 bad 0 .*: state_value 7, expected 6"
check_mutant settled_once "a young chain confirmed by one settled visit" \
  "young chain, valid 1, restart 0 low 0 bad 0 .*mismatch 0 outside . raised 0 unsettled 0 close . still .: state_value 1, expected 7"
check_mutant count_kept "a visit that is not settled and keeps the count of settled visits" \
  "young once chain, valid 1, restart 0 low 0 bad 0 .*: state_value 7, expected 6"
check_mutant young_raised "a young chain that counts a visit that raised p22 as settled" \
  "young chain, valid 1, restart 0 low 0 bad 0 .*mismatch 0 outside . raised 1 unsettled 0 close . still .: state_value 7, expected 6"
check_mutant young_checked "a young chain rejected by the check of an acquired chain" \
  "young chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 .*: valid_value 0, expected 1"
check_mutant young_tested "a young chain held to the test of a confirmed chain" \
  "young chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*outside 1 raised 0 .*: valid_value 0, expected 1"
check_mutant exempt_kept "an exempt visit kept whatever the check gives" \
  "confirmed chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 outside 1 raised 1 .*: state_value 1, expected 2"
check_mutant exempt_outside "a raised visit that goes to the check only when n is outside the gate" \
  "confirmed chain, valid 1, restart 0 low 0 bad 0 gate_off 0 .*mismatch 1 outside 0 raised 1 .*: state_value 1, expected 2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
