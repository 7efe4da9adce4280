#!/bin/bash
# usage: tests/unit/spe/run.sh [case] [plusargs]
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"

case_name=${1:-workload}
shift || true
build=build/spe_rtl/unit
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 4 --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module spe_smoke_tb -Mdir "$build/obj" -o smoke \
  tests/unit/spe/icg_cell.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v $files \
  tests/unit/spe/spe_smoke_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -n 20 "$build/verilator.log"
  exit 1
}

log="$build/$case_name.log"
"$build/obj/smoke" "+case=tests/cases/$case_name" "$@" > "$log" 2>&1 || true
grep -v '^- ' "$log"

# passes only on a closing BENCH PASS with no failed assertion
if grep -q 'Assertion failed' "$log" || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  exit 1
fi
