#!/bin/sh
# FP32 unit tests: the model against rationals, then each RTL unit against the model's vectors
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/fp"
here="$root/tests/unit/fp"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

count() {
  if grep -q "^PASS" "$1"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^PASS\|^FAIL\|mismatch\|error\|after a reset\|unit [0-9]:" "$1" | head -5
}

echo "checking the model"
if python3 "$here/model_check.py" > "$build/model_check.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS model check"
else
  failed=$((failed + 1))
  cat "$build/model_check.log"
fi

# Write the vectors; --corrupt GROUP flips one expected bit to show that the benches catch it
echo "writing vectors"
python3 "$here/gen_vectors.py" --out "$build" --count "${FP_VECTORS:-20000}" "$@"

# Shared sources: the project's clock gate with its cell model
shared="rtl/cal_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/fp_add.sv rtl/fp_lzc.sv rtl/fp_pack.sv"

build_bench() {
  name=$1
  shift
  echo "building $name"
  verilator --binary --timing -j 4 -Wno-fatal --top-module "$name" -Mdir "$build/obj_$name" \
    $shared "$@" "$here/$name.sv" > "$build/$name.build.log" 2>&1 || {
    tail -20 "$build/$name.build.log"
    exit 1
  }
}

build_bench tb_fp_fma rtl/fp_fma.sv rtl/fp_booth_mul.sv rtl/fp_csa.sv
build_bench tb_fp_sincos rtl/fp_sincos.sv
build_bench tb_fp_convert rtl/fp_recip_seed.sv rtl/fp_from_int.sv rtl/fp_to_fixed.sv rtl/fp_misc.sv

# The random groups also pulse the reset every so many vectors, and the bench checks that the work in flight is dropped
run_group() {
  bench=$1
  group=$2
  reset_every=$3
  echo "running $group"
  "$build/obj_$bench/V$bench" +vectors="$build/$group.hex" +reset_every="$reset_every" > "$build/$group.log" 2>&1 || true
  count "$build/$group.log"
}

for group in fma_special fma_cancel fma_align fma_tie fma_range; do
  run_group tb_fp_fma $group 0
done
run_group tb_fp_fma fma_random 997
for group in sincos_rotate sincos_vector; do
  run_group tb_fp_sincos $group 0
done
run_group tb_fp_sincos sincos_mixed 97
for group in recip_seed to_fixed misc; do
  run_group tb_fp_convert $group 0
done
run_group tb_fp_convert from_int 101

# The engine holds its units in reset far longer than the FMA's four stages, so only the unit's own
# ports show a reset that leaves the stage valid bits set. The random group, which pulses the reset
# among pending operations, must fail on that mutant.
echo "running fma_random on the FMA whose reset keeps its valid bits, must fail"
mutant="$build/mutant_fma_reset"
mkdir -p "$mutant"
python3 "$here/mutant_fma_reset.py" rtl/fp_fma.sv "$mutant/fp_fma.sv"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fp_fma -Mdir "$mutant/obj" \
  $shared "$mutant/fp_fma.sv" rtl/fp_booth_mul.sv rtl/fp_csa.sv "$here/tb_fp_fma.sv" > "$mutant/build.log" 2>&1 || {
  tail -20 "$mutant/build.log"
  exit 1
}
"$mutant/obj/Vtb_fp_fma" +vectors="$build/fma_random.hex" +reset_every=997 > "$mutant/fma_random.log" 2>&1 || true
grep -m 1 "with nothing issued" "$mutant/fma_random.log" || true
grep "^PASS\|^FAIL" "$mutant/fma_random.log" || true
if grep -q "^FAIL" "$mutant/fma_random.log" && grep -q "result with nothing issued" "$mutant/fma_random.log"; then
  passed=$((passed + 1))
  echo "PASS the reset mutant is caught"
else
  failed=$((failed + 1))
  echo "FAIL the reset mutant was not caught"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
