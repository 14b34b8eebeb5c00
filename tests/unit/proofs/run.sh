#!/bin/sh
# Equivalence proofs of mutants 95, 105 and 106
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

# Find the checkout that runs the equivalence checker, which for a patched copy is the one whose
# build folder holds it
checkout=$root
while [ "$checkout" != / ] && [ ! -f "$checkout/tools/tools.mk" ]; do
  checkout=$(dirname "$checkout")
done

# Every prover run is stopped after this many seconds and counts as failed
limit=150

# Check the provers
missing=""
for tool in make yosys sby yices-smt2 timeout python3; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "proofs: FAIL missing:$missing"
  echo "0 passed, 6 failed"
  exit 1
fi

# write the copy of cap_write with the given variant as its mutant
prepare_cap_write() {
  mkdir -p "$1" &&
    python3 "$here/copies.py" "$2" rtl/cap_write.sv "$1/cap_write_mutant.sv"
}

# prove the copy of cap_write against the RTL with the equivalence checker; prints the verdict
equiv_cap_write() {
  folder=$1
  timeout -k 10 "$limit" make -s -C "$checkout" proof_equiv PROOF_DIR="$folder/equiv" \
    PROOF_GOLDEN_TOP=cap_write PROOF_GOLDEN_FILES="$root/rtl/cap_write.sv $clock_sources" \
    PROOF_CANDIDATE_TOP=cap_write_mutant PROOF_CANDIDATE_FILES="$folder/cap_write_mutant.sv $clock_sources" \
    PROOF_CLOCK=clk PROOF_RESET=rst > "$folder/make.log" 2>&1
  status=$?
  verdict=$(cat "$folder/equiv/verdict.txt" 2> /dev/null)
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "timed out after $limit s"
  elif [ "$status" -eq 0 ] && [ "$verdict" = "equivalent (exit 0)" ]; then
    echo "$verdict"
  elif [ "$verdict" = "not equivalent (exit 1)" ]; then
    echo "refuted: $verdict, see $folder/make.log"
  else
    echo "undecided or failed (make exit $status, verdict '${verdict:-none}'), see $folder/make.log"
  fi
}

# write the variant of a module as its mutant, beside the given sources, its miter and its sby file
prepare_sby() {
  folder=$1
  module=$2
  variant=$3
  shift 3
  mkdir -p "$folder" &&
    python3 "$here/copies.py" "$variant" "rtl/$module.sv" "$folder/${module}_mutant.sv" &&
    cp "$@" "$here/${module}_miter.sv" "$here/$module.sby" "$folder/"
}

# run one task of a proof with sby; prints the verdict
sby_run() {
  folder=$1
  module=$2
  task=$3
  (
    cd "$folder" || exit 1
    timeout -k 10 "$limit" sby -f -d "$task" "$module.sby" "$task" > sby.log 2>&1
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

clock_sources="$root/rtl/cal_sync.sv $root/rtl/cal_clock_gate.sv"

echo "proofs: mutant 95, cap_write with bit 11 of the sample counter read inverted"
start=$(date +%s)
if prepare_cap_write "$build/95" cap_write_mutant; then
  judge equivalent "$(equiv_cap_write "$build/95")"
else
  echo "proofs: FAIL no copy of cap_write"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: the same with bit 16 inverted instead, must be refuted"
start=$(date +%s)
if prepare_cap_write "$build/95_sanity" cap_write_bit16; then
  judge refuted "$(equiv_cap_write "$build/95_sanity")"
else
  echo "proofs: FAIL no copy of cap_write"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

# Mutant 105 (104 in the draws of runs 019 to 024) is proved with sby, because the equivalence checker gave no answer on it in 8.6 minutes
sincos_sources="rtl/fp_add.sv rtl/fp_lzc.sv rtl/fp_pack.sv"

echo "proofs: mutant 105, fp_sincos with invalid loaded at every datapath edge, not only in LOAD"
start=$(date +%s)
if prepare_sby "$build/105" fp_sincos fp_sincos_mutant $sincos_sources &&
   python3 "$here/copies.py" fp_sincos rtl/fp_sincos.sv "$build/105/fp_sincos.sv"; then
  judge equivalent "$(sby_run "$build/105" fp_sincos proof)"
else
  echo "proofs: FAIL no copies of fp_sincos"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: the same with exponent 130 no longer invalid in the sine and cosine, must be refuted on 8.0"
start=$(date +%s)
if prepare_sby "$build/105_sanity" fp_sincos fp_sincos_threshold $sincos_sources &&
   python3 "$here/copies.py" fp_sincos rtl/fp_sincos.sv "$build/105_sanity/fp_sincos.sv"; then
  judge refuted "$(sby_run "$build/105_sanity" fp_sincos sanity)"
else
  echo "proofs: FAIL no copies of fp_sincos"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

# Mutant 106 (105 in the draws of runs 019 to 024) is proved with sby, because the equivalence checker compares from a free power-up, where
# the issue window's unreset registers differ
issue_sources="rtl/ekf_pkg.sv rtl/ekf_program.sv rtl/ekf_issue.sv"

echo "proofs: mutant 106, ekf_issue with the integer-kind test of writes stuck at 1"
start=$(date +%s)
if prepare_sby "$build/106" ekf_issue ekf_issue_mutant $issue_sources; then
  judge equivalent "$(sby_run "$build/106" ekf_issue proof)"
else
  echo "proofs: FAIL no copies of ekf_issue"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "proofs: the same with func 0 also taken for no write, must be refuted"
start=$(date +%s)
if prepare_sby "$build/106_sanity" ekf_issue ekf_issue_wrong $issue_sources; then
  judge refuted "$(sby_run "$build/106_sanity" ekf_issue sanity)"
else
  echo "proofs: FAIL no copies of ekf_issue"
  count 1
fi
echo "proofs: done in $(($(date +%s) - start)) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
