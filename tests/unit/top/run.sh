#!/usr/bin/env bash
# usage: tests/unit/top/run.sh [bench ...]
# benches: halo_buffer result_queue reg_block (default), formal (halo buffer proof, a few minutes)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
build=${BUILD_DIR:-$root/build/top_unit}
rtl=${RTL_DIR:-$root/rtl}
jobs=3

declare -A sources
sources[halo_buffer]="$rtl/common/clock_gate.sv $rtl/spe/halo_ram.sv $rtl/spe/halo_buffer.sv $root/tb/models/fakeram7_64x256.v"
sources[result_queue]="$rtl/common/clock_gate.sv $rtl/spe/result_queue.sv"
sources[reg_block]="$rtl/common/clock_gate.sv $rtl/common/synchronizer.sv $rtl/spe/reg_block.sv"

# The core reset clears the block's two serving-state flops of the reg_clk
# domain asynchronously and its other registers synchronously, on purpose.
declare -A waivers
waivers[reg_block]="-Wno-SYNCASYNCNET"

declare -A seeds
seeds[halo_buffer]="1 2 3 4"
seeds[result_queue]="1 2 3 4"
seeds[reg_block]="1 2 3 4 5 6 7 8"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(halo_buffer result_queue reg_block)
fi

status=0
for bench in "${benches[@]}"; do
  out=$build/$bench
  if [ "$bench" = formal ]; then
    for task in depth2 depth4 depth8; do
      if (cd "$here/formal" && sby -f -d "$out/$task" halo_buffer.sby $task > "$out.$task.log" 2>&1); then
        echo "halo_buffer proof $task: $(grep -o 'DONE (.*)' "$out.$task.log")"
      else
        echo "FAIL halo_buffer proof $task, see $out.$task.log"
        status=1
      fi
    done
    continue
  fi
  mkdir -p "$out"
  verilator --lint-only -Wall ${waivers[$bench]:-} --top-module $bench $here/ICGx1_ASAP7_75t_L.sv ${sources[$bench]} > "$out/lint.log" 2>&1 || {
      echo "FAIL $bench: lint, see $out/lint.log"
      status=1
      continue
    }
  verilator --binary --timing -j $jobs \
    --timescale 1ps/1ps -Wno-ZERODLY --x-assign unique --x-initial unique --top-module ${bench}_tb \
    -Mdir "$out/obj" -o ${bench}_tb \
    $here/ICGx1_ASAP7_75t_L.sv ${sources[$bench]} $here/${bench}_tb.sv > "$out/build.log" 2>&1 || {
      echo "FAIL $bench: build failed, see $out/build.log"
      status=1
      continue
    }
  for seed in ${seeds[$bench]}; do
    log=$out/seed_$seed.log
    if "$out/obj/${bench}_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 && grep -q "^PASS" "$log"; then
      grep -h "seed $seed" "$log" || true
    else
      echo "FAIL $bench seed $seed, see $log"
      grep -h "ERROR\|FAIL" "$log" | head -5 || true
      status=1
    fi
  done
done
exit $status
