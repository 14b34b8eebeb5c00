#!/bin/sh
# Reset controller unit tests
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/capture/reset_ctrl
mkdir -p "$build"
cd "$root"

echo "building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module reset_ctrl_tb \
  -Mdir "$build/obj" tests/unit/capture/reset_ctrl_tb.sv rtl/cal_reset_ctrl.sv \
  rtl/cal_link_state.sv rtl/cal_reset_sync.sv rtl/cal_sync.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv > "$build/build.log" 2>&1

passed=0
failed=0
# Seeds 9 and 10 keep the engine idle, so that the recovery time is checked as well
for seed in 1 2 3 4 5 6 7 8 9 10; do
  phase=$((seed * 137 % 1176))
  idle=""
  [ "$seed" -gt 8 ] && idle="+idle"
  "$build/obj/Vreset_ctrl_tb" +seed=$seed +core_phase=$phase +resets=400 $idle "$@" > "$build/seed$seed.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$build/seed$seed.log"; then
    passed=$((passed + 1))
    echo "PASS seed $seed: $(grep -E 'seen|FIGURE' "$build/seed$seed.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed: $(grep -v '^-' "$build/seed$seed.log" | tail -n 4 | tr '\n' ' ')"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
