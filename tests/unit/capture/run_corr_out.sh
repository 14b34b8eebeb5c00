#!/bin/sh
# Correction FIFO and reset controller unit tests
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/capture/corr_out
mkdir -p "$build"
cd "$root"

echo "building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module corr_out_tb \
  -Mdir "$build/obj" tests/unit/capture/corr_out_tb.sv rtl/corr_out.sv rtl/cal_reset_ctrl.sv \
  rtl/cal_link_state.sv rtl/cal_reset_sync.sv rtl/cal_sync.sv rtl/cal_clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv > "$build/build.log" 2>&1

passed=0
failed=0
for seed in 1 2 3 4 5 6 7 8; do
  phase=$((seed * 137 % 1176))
  "$build/obj/Vcorr_out_tb" +seed=$seed +core_phase=$phase +resets=40 "$@" > "$build/seed$seed.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$build/seed$seed.log"; then
    passed=$((passed + 1))
    echo "PASS seed $seed: $(grep -E 'pushed|FIGURE' "$build/seed$seed.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed: $(grep -v '^-' "$build/seed$seed.log" | tail -n 4 | tr '\n' ' ')"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
