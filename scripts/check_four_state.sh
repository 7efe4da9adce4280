#!/bin/bash
# usage: scripts/check_four_state.sh [NETLIST...] (the RTL of design.json when none is given)
set -euo pipefail
trap 'echo "FOUR STATE FAIL: could not run (line $LINENO)"' ERR

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [[ $# -eq 0 ]]; then
  work=build/checks/four_state/rtl
  mkdir -p "$work"
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  sources="scripts/four_state/icg_cell.sv $design"
else
  work=build/checks/four_state/netlist
  mkdir -p "$work"

  # the kit's models are RVT only, and a cell's function is the same in every flavour
  cat "$@" | sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' > "$work/netlist.v"

  # flops change 50 ps after the edge, so that no delta-cycle skew of the clock tree races them
  sed 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/sequential.v"
  grep -q 'buf #0.05 (QN' "$work/sequential.v"
  sources="$work/netlist.v $work/sequential.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v
    $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
    $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/empty.v"
fi

iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb \
  scripts/four_state/four_state_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v $sources \
  > "$work/compile.log" 2>&1 || { grep -v sorry "$work/compile.log" | head -20; false; }

timeout 1800 vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || true
awk 'NR <= 30 || /checks,|^FOUR STATE/' "$work/four_state.log"
if grep -q '^FOUR STATE PASS$' "$work/four_state.log"; then
  exit 0
fi
grep -q '^FOUR STATE FAIL$' "$work/four_state.log" || echo "FOUR STATE FAIL: the simulation gave no verdict"
exit 1
