#!/bin/bash
# usage: scripts/check_scan_shift.sh TOP NETLIST... (a block's netlist after the one that uses it, or before)
set -euo pipefail
trap 'echo "SCAN SHIFT FAIL: could not run (line $LINENO)"' ERR

top=$1
shift
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
work=build/checks/scan_shift/$top
mkdir -p "$work"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# the kit's models are RVT only, and a cell's function is the same in every flavour
cat "$@" | sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' > "$work/netlist.v"

# The models have no delay, and the clock reaches gated and buffered flops some
# delta cycles later than others. A flop's output is therefore delayed by 50 ps
# in a copy of the kit's model, so that no flop sees its neighbour's new value.
sed 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/sequential.v"
grep -q 'buf #0.05 (QN' "$work/sequential.v"

defines=$(python3 scripts/scan_shift/netlist_defines.py "$top" "$work/netlist.v")
echo "$defines"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb $defines \
  scripts/scan_shift/scan_shift_tb.sv "$work/netlist.v" "$work/sequential.v" \
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$kit/empty.v" tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v \
  > "$work/compile.log" 2>&1 || { grep -v sorry "$work/compile.log" | head -20; false; }

timeout 7200 vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1 || true
cat "$work/scan_shift.log"
if grep -q '^SCAN SHIFT PASS$' "$work/scan_shift.log"; then
  exit 0
fi
grep -q '^SCAN SHIFT FAIL$' "$work/scan_shift.log" || echo "SCAN SHIFT FAIL: the simulation gave no verdict"
exit 1
