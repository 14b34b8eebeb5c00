#!/bin/sh
# Scan shift simulation of the placed or routed netlist
set -e
here=$(dirname "$0")
netlist=${1:-build/place/cal_tracker.v}
work=${SCAN_DIR:-build/scan}
kit=$FLOW_HOME/platforms/asap7
threads=${THREADS:-2}

if [ ! -f "$netlist" ]; then
  echo "scan: no netlist at $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work/cells" "$work/obj"
mkdir -p "$work/cells"

# Take the kit's gate models for every flavour. The flops and latches come from the
# Liberty views, because the kit's sequential models are UDP tables that Verilator can't read.
echo "scan: preparing cell models in $work/cells"
for group in AO INVBUF OA SIMPLE; do
  model=$kit/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_201020.v
  cp "$model" "$work/cells/${group}_R.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${group}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${group}_SL.v"
done
cp "$kit/verilog/stdcell/empty.v" "$work/cells/empty.v"
for flavour in R L SL; do
  case $flavour in R) vt=RVT ;; L) vt=LVT ;; SL) vt=SLVT ;; esac
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; write_verilog -noattr $work/cells/SEQ_$flavour.v" > "$work/cells/SEQ_$flavour.log" 2>&1
done

# Drop the fill and tap cells of a routed netlist, which have no function and no model
echo "scan: taking the fill and tap cells out of $netlist"
grep -v -E '^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$' "$netlist" > "$work/netlist.v"
netlist=$work/netlist.v

# Trace the chains in the netlist
python3 "$here/chains.py" "$netlist" --out "$work/chains.hex" ${SPARE_PREFIX:+--spare-prefix "$SPARE_PREFIX"} || {
  echo "0 passed, 1 failed"
  exit 1
}

# Compile the C++ without optimization, which took 3 minutes instead of 8 on the placed netlist
echo "scan: building the netlist simulation"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work"/cells/*.v tb/cells/ICGx1_ASAP7_75t_R.sv tests/cells/*.sv tb/macros/*.sv "$netlist" "$here/scan_shift_tb.sv" \
  -Mdir "$work/obj" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }
echo "scan: shifting"
"$work/obj/Vscan_shift_tb" +chains="$work/chains.hex" 2>&1 | tee "$work/run.log" | grep --line-buffered -v '^- '
grep -q '^[0-9]* passed, 0 failed$' "$work/run.log"
