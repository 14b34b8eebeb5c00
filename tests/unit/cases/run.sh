#!/bin/sh
# The committed cases are what the reference model gives: every run of the case generator, and the
# runs placed by the core period at the 1,000 MHz grade's period, regenerated into a scratch folder and compared byte for byte.
# CASES_REF names another folder to compare with (it holds cases/ and cases_1ghz/), to see the check fail.
set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/cases/unit}"
reference="${CASES_REF:-$root/tests}"
rm -rf "$build" && mkdir -p "$build" || exit 1

passed=0
failed=0
# name, case folder under tests/, generator options; the generator writes its command line into each
# file's header, so it runs from the scratch folder with the same relative --out as the committed files
for test in "all:cases:" "grade_1ghz:cases_1ghz:--core-period 1 full slot_wait"; do
  name=${test%%:*}
  rest=${test#*:}
  folder=${rest%%:*}
  options=${rest#*:}
  echo "test $name: python3 model/gen_cases.py --out tests/$folder $options"
  if ! (cd "$build" && python3 "$root/model/gen_cases.py" --out "tests/$folder" $options > "$build/$name.log" 2>&1); then
    echo "test $name: FAIL the generator stopped, see $build/$name.log"
    failed=$((failed + 1))
    continue
  fi
  runs=$(ls "$build/tests/$folder")
  if [ -z "$runs" ]; then
    echo "test $name: FAIL the generator wrote no run"
    failed=$((failed + 1))
    continue
  fi
  bad=0
  for run in $(ls "$reference/$folder"); do
    if [ -f "$reference/$folder/$run/run.hex" ] && [ ! -d "$build/tests/$folder/$run" ]; then
      echo "test $name: run $run of $reference/$folder is not generated"
      bad=1
    fi
  done
  for run in $runs; do
    if [ ! -d "$reference/$folder/$run" ]; then
      echo "test $name: run $run is not in $reference/$folder"
      bad=1
    elif ! diff -r "$build/tests/$folder/$run" "$reference/$folder/$run" > "$build/$name.$run.diff" 2>&1; then
      echo "test $name: run $run differs from $reference/$folder/$run, see $build/$name.$run.diff"
      bad=1
    fi
  done
  if [ $bad -eq 0 ]; then
    echo "test $name: PASS $(echo $runs | wc -w) runs equal byte for byte"
    passed=$((passed + 1))
  else
    echo "test $name: FAIL"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
