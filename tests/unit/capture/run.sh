#!/bin/sh
# Capture and correction FIFO unit tests
set -e
here=$(dirname "$0")

echo "capture: cap_write against the visit queue model"
python3 "$here/run_cap_write.py"

echo "capture: correction FIFO across resets"
sh "$here/run_corr_out.sh"

echo "capture: reset controller handshake"
sh "$here/run_reset_ctrl.sh"
