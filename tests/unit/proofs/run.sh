#!/bin/sh
# Equivalence proofs of mutants 95 and 105
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/proofs
build=$root/build/proofs
rm -rf "$build" && mkdir -p "$build" || exit 1
cd "$root"

passed=0
failed=0
count() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Every prover run is stopped after this many seconds and counts as failed
limit=300

# Check the provers
missing=""
for tool in yosys yosys-abc sby yices-smt2 timeout python3; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "proofs: FAIL missing:$missing"
  echo "0 passed, 4 failed"
  exit 1
fi

# write the copies of cap_write with the given variant as its mutant
prepare_cap_write() {
  folder=$1
  mkdir -p "$folder"
  python3 "$here/copies.py" cap_write rtl/cap_write.sv "$folder/cap_write.sv" &&
    python3 "$here/copies.py" "$2" rtl/cap_write.sv "$folder/cap_write_mutant.sv" &&
    cp rtl/cal_sync.sv "$here/cap_write_miter.sv" "$folder/"
}

# build the miter of cap_write as an AIG and run ABC's dprove on it; prints the verdict
dprove_cap_write() {
  folder=$1
  define=$2
  (
    cd "$folder" || exit 1
    timeout -k 10 "$limit" yosys -q -l yosys.log -p "
      read_verilog -sv cal_sync.sv cap_write.sv cap_write_mutant.sv
      read_verilog -sv -formal $define cap_write_miter.sv
      prep -top miter
      flatten
      memory_map
      opt -fast
      setundef -zero -init
      async2sync
      techmap
      opt -fast
      dffunmap
      aigmap
      opt_clean
      write_aiger -zinit miter.aig" > /dev/null 2>&1 || { echo "no miter, see $folder/yosys.log"; exit 0; }
    timeout -k 10 "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > dprove.log 2>&1
    status=$?
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "timed out after $limit s"
    elif [ "$status" -eq 0 ] && grep -q "^Networks are equivalent\." dprove.log; then
      echo "equivalent: $(grep '^Networks are' dprove.log)"
    elif [ "$status" -eq 0 ] && grep -q "^Networks are not equivalent\." dprove.log; then
      echo "refuted: $(grep -i 'asserted in frame' dprove.log | head -n 1)"
    else
      echo "undecided or crashed (exit $status), see $folder/dprove.log"
    fi
  )
}

# write the copies of ekf_issue with the given variant as its mutant
prepare_ekf_issue() {
  folder=$1
  mkdir -p "$folder"
  python3 "$here/copies.py" "$2" rtl/ekf_issue.sv "$folder/ekf_issue_mutant.sv" &&
    cp rtl/ekf_pkg.sv rtl/ekf_program.sv rtl/ekf_issue.sv "$here/ekf_issue_miter.sv" \
      "$here/ekf_issue.sby" "$folder/"
}

# run one task of the ekf_issue proof with sby; prints the verdict
sby_ekf_issue() {
  folder=$1
  task=$2
  (
    cd "$folder" || exit 1
    timeout -k 10 "$limit" sby -f -d "$task" ekf_issue.sby "$task" > sby.log 2>&1
    status=$?
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "timed out after $limit s"
    elif [ "$status" -eq 0 ] && grep -q "summary: successful proof by k-induction" sby.log \
         && grep -q "DONE (PASS, rc=0)" sby.log; then
      echo "equivalent: successful proof by k-induction, PASS"
    elif grep -q "DONE (FAIL, rc=2)" sby.log && grep -q "Assert failed in miter" sby.log; then
      echo "refuted: $(grep -o 'failed assertion .*' sby.log | head -n 1)"
    else
      echo "undecided or crashed (exit $status), see $folder/sby.log"
    fi
  )
}

# take a verdict that must start with the given word
judge() {
  case "$2" in
    "$1"*) echo "proofs: PASS $2"; count 0 ;;
    *) echo "proofs: FAIL $2"; count 1 ;;
  esac
}

echo "proofs: mutant 95, cap_write with bit 11 of the sample counter read inverted"
start=$(date +%s)
if prepare_cap_write "$build/95" cap_write_mutant; then
  judge equivalent "$(dprove_cap_write "$build/95" -DHELPER)"
else
  echo "proofs: FAIL no copies of cap_write"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: the same with bit 16 inverted instead, must be refuted"
start=$(date +%s)
if prepare_cap_write "$build/95_sanity" cap_write_bit16; then
  judge refuted "$(dprove_cap_write "$build/95_sanity" "")"
else
  echo "proofs: FAIL no copies of cap_write"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: mutant 105, ekf_issue with the integer-kind test of writes stuck at 1"
start=$(date +%s)
if prepare_ekf_issue "$build/105" ekf_issue_mutant; then
  judge equivalent "$(sby_ekf_issue "$build/105" proof)"
else
  echo "proofs: FAIL no copies of ekf_issue"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: the same with func 0 also taken for no write, must be refuted"
start=$(date +%s)
if prepare_ekf_issue "$build/105_sanity" ekf_issue_wrong; then
  judge refuted "$(sby_ekf_issue "$build/105_sanity" sanity)"
else
  echo "proofs: FAIL no copies of ekf_issue"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
