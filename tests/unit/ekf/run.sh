#!/bin/sh
# Filter unit test: ekf_engine against the reference model, for each FMA_COUNT
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/filter/unit"
cases="$root/tests/cases/ekf/visits.hex"
mkdir -p "$build"

# check the ROM against its listing
python3 "$root/ucode/assemble.py" --check

# corrupt one expected value on request
corrupt=""
if [ "$1" = "--bad-expected" ]; then
  echo "corrupting the expected gain_i of visit 5"
  corrupt="+corrupt=5"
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
  grep "FAILED\|cycles\|visits run" "$build/run$count.log" || true
  summary=$(grep "passed, .* failed" "$build/run$count.log" | tail -1)
  summary=${summary:-"0 passed, 1 failed"}
  echo "FMA_COUNT=$count: $summary"
  total_passed=$((total_passed + ${summary%% passed*}))
  failed=${summary#*, }
  total_failed=$((total_failed + ${failed%% failed*}))
done
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
