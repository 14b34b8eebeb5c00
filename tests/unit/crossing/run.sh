#!/bin/sh
# Crossing unit tests: commit synchronizer of cap_read and full correction FIFO
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/crossing
build=$root/build/crossing
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

# build one bench from the given sources into its own folder
build_bench() {
  folder=$1
  top=$2
  shift 2
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1; then
    echo "build failed, see $folder/build.log"
    return 1
  fi
}

# run a bench once and return 0 on BENCH PASS
run_bench() {
  log=$1
  shift
  "$@" > "$log" 2>&1
  grep -q "^BENCH PASS" "$log"
}

# first lines of a failing run, without their label
reasons() {
  grep -E '^FAIL' "$1" | head -n 2 | sed 's/^FAIL //' | tr '\n' ';'
}

# figures of a passing run
figures() {
  grep -E 'visits,|pushed,' "$1" | tail -n 1
}

passed=0
failed=0
count() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Make copies of the two sources with the mutants that these tests must catch
mutants=$build/mutants
mkdir -p "$mutants"
python3 "$here/mutant.py" commit_sync rtl/cal_sync.sv "$mutants/cal_sync.sv" || exit 1
python3 "$here/mutant.py" read_gray rtl/corr_out.sv "$mutants/corr_out.sv" || exit 1

echo "crossing: building the commit synchronizer bench"
build_bench "$build/commit" commit_sync_tb "$here/commit_sync_tb.sv" rtl/cap_read.sv rtl/cal_sync.sv || exit 1
build_bench "$build/commit_mutant" commit_sync_tb "$here/commit_sync_tb.sv" rtl/cap_read.sv \
  "$mutants/cal_sync.sv" || exit 1

for grade in 588:850 500:1000; do
  half=${grade%%:*}
  echo "crossing: commit reaches visit_ready through both flops, core at ${grade#*:} MHz"
  log=$build/commit/run_$half.log
  if run_bench "$log" "$build/commit/obj/Vcommit_sync_tb" +half_ps=$half +seed=$half; then
    echo "crossing: PASS $(figures "$log")"
    count 0
  else
    echo "crossing: FAIL $(reasons "$log")"
    count 1
  fi
  echo "crossing: the same with one synchronizer flop taken out, must fail"
  log=$build/commit_mutant/run_$half.log
  if run_bench "$log" "$build/commit_mutant/obj/Vcommit_sync_tb" +half_ps=$half +seed=$half; then
    echo "crossing: FAIL the one-flop synchronizer was not caught"
    count 1
  elif grep -q "^FAIL visit .*core edges after the commit" "$log"; then
    echo "crossing: PASS the one-flop synchronizer is caught: $(reasons "$log")"
    count 0
  else
    echo "crossing: FAIL the one-flop synchronizer failed for another reason: $(reasons "$log")"
    count 1
  fi
done

echo "crossing: building the full FIFO bench"
build_bench "$build/fifo" fifo_full_tb "$here/fifo_full_tb.sv" rtl/corr_out.sv rtl/cal_sync.sv \
  rtl/cal_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv || exit 1
build_bench "$build/fifo_mutant" fifo_full_tb "$here/fifo_full_tb.sv" "$mutants/corr_out.sv" rtl/cal_sync.sv \
  rtl/cal_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv || exit 1

for grade in 588:850 500:1000; do
  half=${grade%%:*}
  for seed in 1 2 3; do
    echo "crossing: writer faster than the reader fills the FIFO, core at ${grade#*:} MHz, seed $seed"
    log=$build/fifo/run_${half}_$seed.log
    if run_bench "$log" "$build/fifo/obj/Vfifo_full_tb" +half_ps=$half +seed=$seed; then
      echo "crossing: PASS $(figures "$log")"
      count 0
    else
      echo "crossing: FAIL $(reasons "$log")"
      count 1
    fi
  done
  echo "crossing: the same with the Gray read count corrupted, must fail"
  log=$build/fifo_mutant/run_$half.log
  if run_bench "$log" "$build/fifo_mutant/obj/Vfifo_full_tb" +half_ps=$half +seed=1; then
    echo "crossing: FAIL the corrupted read count was not caught"
    count 1
  elif grep -q "^FAIL word\|^FAIL .* pushed and .* received" "$log"; then
    echo "crossing: PASS the corrupted read count is caught: $(reasons "$log")"
    count 0
  else
    echo "crossing: FAIL the corrupted read count failed for another reason: $(reasons "$log")"
    count 1
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
