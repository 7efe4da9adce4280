#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
threads=4
out=${FLOW_OUT:-build/flow}

make NUM_CORES=$threads OUT=$out $out/lane/3_place.odb $out/lane/lane.lef $out/lane/lane_slow.lib \
  $out/lane/lane_fast.lib $out/lane/lane_typical.lib $out/spe/1_synth.v

BLOCK=lane OUT=$out/lane NUM_CORES=$threads DATABASE=$out/lane/3_place.odb \
  openroad -threads $threads -no_init -exit scripts/check_flow.tcl > $out/lane/check_flow.log 2>&1 \
  || { grep -E "FAIL|Error" $out/lane/check_flow.log; exit 1; }
tail -1 $out/lane/check_flow.log
BLOCK=lane OUT=$out/lane NUM_CORES=$threads \
  openroad -threads $threads -no_init -exit scripts/check_floorplan.tcl > $out/lane/check_floorplan.log 2>&1 \
  || { grep -E "FAIL|Error" $out/lane/check_floorplan.log; exit 1; }
tail -1 $out/lane/check_floorplan.log

signoff run signoff/lane.toml -j $threads --early $out/lane/3_place.odb --out build/signoff_lane_early
signoff run signoff/spe.toml -j $threads --early $out/spe/1_synth.v --out build/signoff_spe_early \
  -D lane_views=$out/lane
