#!/bin/sh
# Ring node unit tests
set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/ring/unit}"
mkdir -p "$build"
corrupt=""
if [ "${1:-}" = "--bad-expected" ]; then
  corrupt="--corrupt"
fi

echo "build: verilating ring_node"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_ring_node -Mdir "$build/obj" \
  "$root/rtl/ring_pkg.sv" "$root/rtl/cal_sync.sv" "$root/rtl/cal_clock_gate.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/ring_frame.sv" "$root/rtl/ring_regs.sv" \
  "$root/rtl/ring_core_port.sv" "$root/rtl/ring_node.sv" \
  "$root/tests/unit/ring/tb_ring_node.sv" > "$build/verilator.log" 2>&1 || {
  echo "build: failed, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for test in registers:1:2:4 readback:2:1:4 readback:3:3:7 status:4:2:4 core_reset:5:2:4 \
            core_reset:6:1:9 core_reset:11:300:4 readback:12:400:4 ring_reset:7:2:4 \
            readback_reset:13:2:4 readback_reset:14:400:4 random:8:2:4 random:9:0:5 random:10:3:3; do
  scenario=${test%%:*}
  rest=${test#*:}
  seed=${rest%%:*}
  rest=${rest#*:}
  ekf_delay=${rest%%:*}
  ready_delay=${rest#*:}
  name="${scenario}_${seed}"
  echo "test $name: filter delay $ekf_delay, ready delay $ready_delay"
  slow=""
  if [ "$ekf_delay" -gt 3 ]; then
    slow="--slow-filter"
  fi
  if python3 "$root/tests/unit/ring/ring_test.py" gen "$scenario" "$seed" "$build/$name.stim" &&
     "$build/obj/Vtb_ring_node" +stim="$build/$name.stim" +log="$build/$name.log" \
       +ekf_delay="$ekf_delay" +ready_delay="$ready_delay" +verilator+rand+reset+2 +verilator+seed+"$seed" \
       > "$build/$name.sim" 2>&1 &&
     python3 "$root/tests/unit/ring/ring_test.py" check "$build/$name.log" $corrupt $slow; then
    echo "test $name: PASS"
    passed=$((passed + 1))
  else
    echo "test $name: FAIL"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
