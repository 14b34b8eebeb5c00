#!/bin/sh
# Capture and correction FIFO unit tests
set -e
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)

echo "capture: cap_write against the visit queue model, core at 850 MHz"
python3 "$here/run_cap_write.py" --core-half 588

echo "capture: cap_write against the visit queue model, core at 1,000 MHz"
python3 "$here/run_cap_write.py" --core-half 500 --build "$root/build/capture/cap_write_1ghz"

# The mutant that the bench's full run catches at 850 MHz only must fail these tests at 1,000 MHz
echo "capture: cap_write with the dropped-count mutant, core at 1,000 MHz, must fail"
mutant="$root/build/capture/mutant"
mkdir -p "$mutant"
python3 "$here/mutant_dropped.py" "$root/rtl/cap_write.sv" "$mutant/cap_write.sv"
status=0
python3 "$here/run_cap_write.py" --core-half 500 --rtl "$mutant/cap_write.sv" --build "$mutant" \
  > "$mutant/run.log" 2>&1 || status=$?
cat "$mutant/run.log"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL .*: visit [0-9]*: rtl" "$mutant/run.log" \
   || grep -q "simulation exited\|build failed" "$mutant/run.log"; then
  echo "capture: FAIL the dropped-count mutant was not caught"
  exit 1
fi
echo "capture: PASS the dropped-count mutant is caught"

echo "capture: correction FIFO across resets"
sh "$here/run_corr_out.sh"

echo "capture: reset controller handshake"
sh "$here/run_reset_ctrl.sh"
