#!/bin/sh
# Integer unit: the less, close and below flags of a compare against the filter model
set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/integer
build=$root/build/integer
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

passed=0
failed=0

# build the bench from the given integer unit source into its own folder
build_bench() {
  mkdir -p "$1"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module integer_tb \
       -Mdir "$1/obj" rtl/ekf_pkg.sv rtl/ekf_less.sv "$2" "$here/integer_tb.sv" > "$1/build.log" 2>&1; then
    echo "integer: build failed, see $1/build.log"
    return 1
  fi
}

python3 "$here/gen_vectors.py" "$build/vectors.txt" 1 || exit 1
for name in scale_16 no_overflow below_sign; do
  python3 "$here/mutant.py" $name rtl/ekf_integer.sv "$build/$name.sv" || exit 1
done

echo "integer: compares of special values, every exponent about the overflow of the scaling, and random words"
if build_bench "$build/design" rtl/ekf_integer.sv; then
  log=$build/design/run.log
  "$build/design/obj/Vinteger_tb" +vectors="$build/vectors.txt" > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log"; then
    echo "integer: PASS $(grep '^integer:' "$log")"
    passed=$((passed + 1))
  else
    echo "integer: FAIL $(grep '^FAIL' "$log" | head -n 2 | tr '\n' ';')"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 1))
fi

for name in scale_16 no_overflow below_sign; do
  echo "integer: the same with mutant $name, must fail"
  if build_bench "$build/$name" "$build/$name.sv"; then
    log=$build/$name/run.log
    "$build/$name/obj/Vinteger_tb" +vectors="$build/vectors.txt" > "$log" 2>&1
    if grep -q '^BENCH FAIL' "$log" && grep -q '^FAIL a ' "$log"; then
      echo "integer: PASS $name is caught, $(grep '^integer:' "$log" | sed 's/^integer: //'), first: $(grep '^FAIL a ' "$log" | head -n 1 | sed 's/^FAIL //')"
      passed=$((passed + 1))
    else
      echo "integer: FAIL $name was not caught: $(tail -n 2 "$log" | tr '\n' ' ')"
      failed=$((failed + 1))
    fi
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
