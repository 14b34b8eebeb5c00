#!/bin/sh
# Sequencer unit test: no write-back and no correction once abort is high
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sequencer
build=$root/build/sequencer
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

# build the bench from the given sequencer source into its own folder
build_bench() {
  folder=$1
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module abort_tb \
       -Mdir "$folder/obj" rtl/ekf_pkg.sv "$2" "$here/abort_tb.sv" > "$folder/build.log" 2>&1; then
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

echo "sequencer: building the abort bench"
python3 "$here/mutant.py" rtl/ekf_sequencer.sv "$build/ekf_sequencer.sv" || exit 1
build_bench "$build/design" rtl/ekf_sequencer.sv || exit 1
build_bench "$build/mutant" "$build/ekf_sequencer.sv" || exit 1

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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
