#!/bin/sh
# Full run at the 1 GHz grade
work=${GRADE_DIR:-build/grade}
design=${GRADE_DESIGN:-design_1ghz.json}
cases=${GRADE_CASES:-tests/cases_1ghz/}

# The simulator's command comes from the make include, so run this through make bench_full_1ghz.
if [ -z "$GRADE_SIM" ]; then
  echo "grade: FAIL GRADE_SIM gives no simulator command; run make bench_full_1ghz"
  exit 1
fi
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design")
if [ ! -f "${cases}full/run.hex" ]; then
  echo "grade: FAIL no full case in $cases"
  exit 1
fi
mkdir -p "$work"

# Run the locked testbench on the full case generated for this period
echo "grade: full run at a core period of $period ns, cases from $cases"
$GRADE_SIM "+define+CASE_ROOT=\"$cases\"" $rtl_files tb/cells/*.sv tests/cells/*.sv tb/macros/*.sv $bench_files \
  +test=full +period_ns=$period > "$work/sim.log" 2>&1
status=$?
grep -E '^(run |FIGURE|BENCH|ERROR)' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log"; then
  echo "grade: FAIL full run at $period ns, simulator exit $status, log in $work/sim.log"
  exit 1
fi
echo "grade: PASS full run at $period ns"
