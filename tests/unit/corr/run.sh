#!/bin/sh
# Correlator unit test: cap_read and corr_engine against the reference model
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/corr/unit"
cases="$root/tests/cases/corr/cases.hex"
mkdir -p "$build"

# wrappers with their macro and cell models
sources="$root/rtl/cal_sync.sv $root/rtl/cal_clock_gate.sv $root/rtl/cal_gate_check.sv $root/rtl/cap_ram.sv"
sources="$sources $root/tb/macros/fakeregfile_128x64.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv"
sources="$sources $root/tests/cells/ICG_strong_ASAP7_75t_L.sv"

# corrupt one expected value on request
if [ "$1" = "--bad-expected" ]; then
  echo "corrupting accumulator 3 of case 0"
  python3 -c '
import sys
lines = [w for l in open(sys.argv[1]) if not l.startswith("//") for w in l.split()]
lines[1 + 1028 + 3] = "%012x" % ((int(lines[1 + 1028 + 3], 16) + 1) % (1 << 48))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$cases" "$build/bad_cases.hex"
  cases="$build/bad_cases.hex"
fi

echo "building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-SYMRSVDWORD -Wno-TIMESCALEMOD --top-module corr_unit_tb \
  -Mdir "$build/obj" \
  $sources \
  "$root"/rtl/cap_read.sv "$root"/rtl/corr_*.sv \
  "$root/tests/unit/corr/corr_unit_tb.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

echo "running the cases"
cd "$root"
"$build/obj/Vcorr_unit_tb" +cases="$cases" > "$build/run.log" 2>&1 || true
grep "PASS\|FAIL\|^read\|^case\|^lone\|^abort" "$build/run.log"
summary=$(grep "passed, .* failed" "$build/run.log" || echo "0 passed, 1 failed")
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
