#!/bin/sh
# Filter unit test: ekf_engine against the reference model, for each FMA_COUNT
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${EKF_UNIT_BUILD:-"$root/build/filter/unit"}
cases="$build/visits.hex"
mkdir -p "$build"

# check the ROM against its listing
python3 "$root/ucode/assemble.py" --check

# generate the visits and their expected results from the model, with the gate on and off
python3 "$root/tests/unit/ekf/gen_cases.py" --out "$cases"
python3 "$root/tests/unit/ekf/gen_cases.py" --gate-off --out "$build/visits_off.hex"
notes="$build/visits.txt"

# corrupt one expected value on request: gain (default), state, rejected or busy
corrupt=""
if [ "$1" = "--bad-expected" ]; then
  kind=${2:-gain}
  first_rejection=$(awk '/ rejection / && !/second rejection/ {print $1; exit}' "$notes")
  case "$kind" in
    gain)
      echo "corrupting the expected gain_i of visit 5"
      corrupt="+corrupt=5" ;;
    state)
      echo "corrupting the expected chain state of visit $first_rejection, a rejection"
      corrupt="+corrupt_state=$first_rejection" ;;
    rejected)
      echo "corrupting the expected rejection count at visit $first_rejection"
      corrupt="+corrupt_rejected=$first_rejection" ;;
    busy)
      echo "lowering the busy limit to 700 cycles"
      corrupt="+busy_limit=700" ;;
    *)
      echo "unknown corruption $kind"
      exit 2 ;;
  esac
fi

sources="$root/rtl/cal_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv"
sources="$sources $root/rtl/ekf_pkg.sv $(ls "$root"/rtl/ekf_*.sv | grep -v ekf_pkg.sv)"
sources="$sources $(ls "$root"/rtl/fp_*.sv)"

total_passed=0
total_failed=0
for count in 1 2 3; do
  echo "building the testbench with FMA_COUNT=$count"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ekf_engine_tb \
    -GFMA_COUNT=$count -Mdir "$build/obj$count" \
    $sources "$root/tests/unit/ekf/ekf_engine_tb.sv" > "$build/build$count.log" 2>&1 || {
    tail -30 "$build/build$count.log"
    exit 1
  }
  echo "running the visits with FMA_COUNT=$count"
  cd "$root"
  "$build/obj$count/Vekf_engine_tb" +cases="$cases" $corrupt > "$build/run$count.log" 2>&1 || true
  grep "FAILED\|cycles\|visits run" "$build/run$count.log" | grep -v "^path" || true
  echo "running the visits with the gate off, FMA_COUNT=$count"
  "$build/obj$count/Vekf_engine_tb" +cases="$build/visits_off.hex" > "$build/off$count.log" 2>&1 || true
  grep "FAILED" "$build/off$count.log" || true
  for log in run off; do
    summary=$(grep "passed, .* failed" "$build/$log$count.log" | tail -1)
    summary=${summary:-"0 passed, 1 failed"}
    echo "FMA_COUNT=$count, $log: $summary"
    total_passed=$((total_passed + ${summary%% passed*}))
    failed=${summary#*, }
    total_failed=$((total_failed + ${failed%% failed*}))
  done
done

# busy cycles of each sequence path, visit_take to idle
echo "largest busy cycles by path, FMA_COUNT 1, 2 and 3"
for count in 1 2 3; do
  grep "^path" "$build/run$count.log" | sed 's/^path //; s/ *\([0-9]*\) visits, largest \([0-9]*\) cycles.*/|\1|\2/' > "$build/paths$count.txt"
done
paste -d'|' "$build/paths1.txt" "$build/paths2.txt" "$build/paths3.txt" \
  | awk -F'|' '{printf "  %-30s %3d visits %5d %5d %5d\n", $1, $2, $3, $6, $9}'
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
