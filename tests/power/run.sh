#!/bin/sh
# SRAM clock gate shares of the workload run
here=$(dirname "$0")
work=${GATE_SHARE_DIR:-build/power}

# The simulator's command comes from the make include, so run this through make gate_share.
if [ -z "$GATE_SHARE_SIM" ]; then
  echo "gate_share: FAIL GATE_SHARE_SIM gives no simulator command; run make gate_share"
  exit 1
fi
if [ -z "$RTL_FILES" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
design=${GATE_SHARE_DESIGN:-design.json}
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design")
plusargs="+test=workload +period_ns=$period"
mkdir -p "$work"

# Simulate the workload run with a counter bound to every gate check
echo "gate_share: simulating the workload run ($plusargs) with edge counters on the SRAM clock gates"
start=$(date +%s)
$GATE_SHARE_SIM $RTL_FILES tb/cells/*.sv tests/cells/*.sv tb/macros/*.sv $bench_files \
  "$here/gate_edge_counter.sv" "$here/gate_edge_bind.sv" $plusargs > "$work/sim.log" 2>&1
status=$?
echo "gate_share: simulator exit $status after $(( $(date +%s) - start )) s, log in $work/sim.log"
grep -E '^(run |FIGURE|BENCH)' "$work/sim.log"

# Sum the counts by group
python3 "$here/gate_share.py" --status $status --run "$plusargs" "$work/sim.log" "$work/gate_share.txt"
