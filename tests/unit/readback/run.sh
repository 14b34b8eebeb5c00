#!/bin/sh
# State readback unit tests
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/readback
build=$root/build/readback
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

# build the bench from the given state port source into its own folder
build_bench() {
  folder=$1
  mkdir -p "$folder"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module readback_tb \
       -Mdir "$folder/obj" rtl/cal_clock_gate.sv rtl/cal_gate_check.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
       tests/cells/ICG_strong_ASAP7_75t_L.sv tb/macros/fakeram7_64x256.sv rtl/state_ram.sv \
       rtl/ekf_pkg.sv rtl/ekf_chain_valid.sv "$2" "$here/readback_tb.sv" > "$folder/build.log" 2>&1; then
    echo "readback: build failed, see $folder/build.log"
    return 1
  fi
}

# first lines of a failing run, without their label
reasons() {
  grep -E '^FAIL' "$1" | head -n 2 | sed 's/^FAIL //' | tr '\n' ';'
}

passed=0
failed=0

# Restore the valid bit taken two cycles after the read, which the bench must catch
python3 "$here/mutant.py" rtl/ekf_state_port.sv "$build/stale_valid.sv" || exit 1

echo "readback: building the bench"
build_bench "$build/design" rtl/ekf_state_port.sv || exit 1
build_bench "$build/mutant" "$build/stale_valid.sv" || exit 1

echo "readback: requests from four cycles before the write-back's claim to two after, valid bit clear and set"
log=$build/design/run.log
"$build/design/obj/Vreadback_tb" +seed=1 > "$log" 2>&1
grep -E '^readback: (clear|set)-.*chain [0-9]+,' "$log" | head -n 14 | sed 's/^readback: /readback:   /'
if grep -q "^BENCH PASS" "$log"; then
  echo "readback: PASS $(grep '^round' "$log" | tail -n 1)"
  passed=$((passed + 1))
else
  echo "readback: FAIL $(reasons "$log")"
  failed=$((failed + 1))
fi

echo "readback: the same with rb_valid taken when rb_data is loaded, must fail"
log=$build/mutant/run.log
"$build/mutant/obj/Vreadback_tb" +seed=1 > "$log" 2>&1
pattern="^FAIL clear-to-set, chain [0-9]*, request at F-1, grant at F-1: rb_valid 1 with the old record, expected 0"
if grep -q "^BENCH PASS" "$log"; then
  echo "readback: FAIL the valid bit from after the write-back was not caught"
  failed=$((failed + 1))
elif grep -q "$pattern" "$log"; then
  echo "readback: PASS the valid bit from after the write-back is caught, $(grep -c '^FAIL' "$log") failing checks, first:"
  echo "readback:   $(grep "$pattern" "$log" | head -n 1 | sed 's/^FAIL //')"
  passed=$((passed + 1))
else
  echo "readback: FAIL the mutant failed for another reason: $(reasons "$log")"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
