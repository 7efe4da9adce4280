#!/bin/bash
# usage: tests/result_random.sh (settings in the environment, as tests/results.mk passes them)
set -uo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"

work=${RESULT_OUT:-build/results}/random
seeds=${SEEDS:-1 2 3 4}
gate_seeds=${GATE_SEEDS:-1 2 3 4}
lane_netlist=${LANE_NETLIST:-build/flow/lane/final/lane.v}
spe_netlist=${SPE_NETLIST:-build/flow/spe/final/spe.v}
plusargs=${PLUSARGS:-}
threads=${THREADS:-4}
rtl_limit=${RTL_SECONDS:-120}
gate_limit=${GATE_SECONDS:-900}
build_limit=${BUILD_SECONDS:-3600}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

passed=0
failed=0
rows=()

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Uninitialised state (flops, SRAM words, the cells' primitives) starts random, drawn from the
# run's seed, so that each run also starts the design from a state of its own.
verilate() {
  local name=$1 start status
  shift
  mkdir -p "$work/$name"
  start=$(date +%s)
  timeout "$build_limit" verilator --binary --timing -j "$threads" --timescale 1ns/1ps --assert \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module spe_tb -Mdir "$work/$name/obj" -o bench "$@" > "$work/$name/build.log" 2>&1
  status=$?
  echo "build: $name bench in $(( $(date +%s) - start )) s, exit status $status"
  return $status
}

# one run: its log, its verdict and a row of the table
run() {
  local name=$1 binary=$2 seed=$3 limit=$4
  local log=$work/$name.log start status seconds verdict
  start=$(date +%s.%N)
  timeout "$limit" "$binary" +test=random +seed="$seed" +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" $plusargs > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  verdict=$(awk -v seed="$seed" -v status="$status" -v limit="$limit" -f tests/result_random.awk "$log")
  rows+=("$(printf '%-7s %4s  %s %6s s  %s' "$name" "$seed" "${verdict%%$'\t'*}" "$seconds" "${verdict#*$'\t'}")")
  if [[ ${verdict#*$'\t'} == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# RTL
if verilate rtl tests/unit/spe/icg_cell.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v $design $bench; then
  for seed in $seeds; do
    run rtl_$seed "$work/rtl/obj/bench" "$seed" "$rtl_limit"
  done
else
  tail -20 "$work/rtl/build.log"
  echo "FAIL: the RTL bench did not build"
  failed=$((failed + 1))
fi

# final netlists of both levels, with the kit's cell models
echo "netlists: $spe_netlist and $lane_netlist"
gate_built=0
if [[ -s $spe_netlist && -s $lane_netlist ]]; then
  mkdir -p "$work/gate"

  # the kit's models are RVT only, and a cell's function is the same in every flavour
  cat "$spe_netlist" "$lane_netlist" | sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' > "$work/gate/netlist.v"

  # Verilator updates the kit's flop primitive at once, so a flop whose clock arrives a few delta
  # cycles later would take its neighbour's new value. The copy updates each flop with a
  # non-blocking assignment instead. It needs no delay, so the lane can be built once as a block of
  # its own and serve all eight tiles, which keeps the build within a few GB.
  sed -E 's/^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);/\1reg \2_q;\n\1always @(posedge \3) \2_q <= \4;\n\1assign \2 = \2_q;/' \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/gate/sequential.v"
  printf '`verilator_config\nhier_block -module "lane"\n' > "$work/gate/hierarchy.vlt"
  if grep -q 'always @(posedge' "$work/gate/sequential.v" && ! grep -q '^\s*altos_dff (' "$work/gate/sequential.v" &&
     verilate gate --hierarchical "$work/gate/hierarchy.vlt" tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v \
       "$work/gate/netlist.v" "$work/gate/sequential.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
       "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" \
       "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit/empty.v" $bench; then
    gate_built=1
  else
    tail -20 "$work/gate/build.log"
  fi
else
  echo "missing netlist: $spe_netlist or $lane_netlist"
fi
if [[ $gate_built == 1 ]]; then
  for seed in $gate_seeds; do
    run gate_$seed "$work/gate/obj/bench" "$seed" "$gate_limit"
  done
else
  echo "FAIL: the gate bench did not build"
  failed=$((failed + 1))
fi

echo
printf '%-7s %4s  %-11s %-11s %-11s %-11s %-11s %-9s %-10s %-7s %8s  %s\n' run seed \
  "xm off/acc" "xp off/acc" "ym off/acc" "yp off/acc" "out snt/acc" points mismatched cycles time verdict
printf '%s\n' "${rows[@]}"
echo "result-random: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
