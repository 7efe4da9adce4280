#!/bin/bash
# usage: tests/array/run.sh [threshold]
set -uo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
build=build/array
mkdir -p "$build"

python3 tests/array/gen_array.py --check > "$build/check.log" 2>&1 || {
  cat "$build/check.log"
  exit 1
}

# the C++ build runs inside the object directory, so the executable must not share
# a name with a standard header such as <array>
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module array_tb -Mdir "$build/obj" -o array_tb \
  tests/unit/spe/icg_cell.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v $files \
  tests/array/fabric_queue.sv tests/array/array_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -n 20 "$build/verilator.log"
  exit 1
}

passed=0
failed=0

# outcome of one run: PASS, DEADLOCK or FAIL
outcome() {
  local log=$1
  if grep -q 'Assertion failed' "$log"; then
    echo FAIL
  elif grep -q '^DEADLOCK' "$log"; then
    echo DEADLOCK
  elif [ "$(grep '^ARRAY' "$log" | tail -n 1)" = "ARRAY PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

run() {
  local name=$1
  local expect=$2
  shift 2
  local log=$build/$name.log
  local start=$(date +%s.%N)
  "$build/obj/array_tb" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local result=$(outcome "$log")
  local cycles=$(grep -o '^[0-9]* cycles\|^cycle [0-9]*, fabric' "$log" | grep -o '[0-9]*' | head -n 1)
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    printf '%-16s %-8s as expected, %s cycles, %.1f s\n' "$name" "$result" "$cycles" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-16s %-8s expected %s, see %s\n' "$name" "$result" "$expect" "$log"
    grep '^FAIL\|^DEADLOCK\|Assertion' "$log" | head -n 5
  fi
}

# smallest depth that completes and largest that stops, on three seeds
if [ "${1:-}" = "threshold" ]; then
  for depth in $(seq 125 -1 120); do
    for seed in 1 2 3; do
      log=$build/threshold_${depth}_$seed.log
      "$build/obj/array_tb" +verilator+rand+reset+2 +verilator+seed+$seed +depth=$depth +seed=$seed > "$log" 2>&1
      echo "depth $depth seed $seed: $(outcome "$log")"
    done
  done
  exit 0
fi

for seed in 1 2 3; do
  run depth125_seed$seed PASS +verilator+seed+$seed +depth=125 +seed=$seed
done
run depth100 DEADLOCK +verilator+seed+1 +depth=100 +seed=1

# the bench must fail on one flipped bit of an expected beat
rm -rf "$build/flipped"
cp -r tests/array/cases "$build/flipped"
python3 - "$build/flipped/problem2_b.expect.hex" <<'EOF'
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
lines[901] = lines[901][:-1] + format(int(lines[901][-1], 16) ^ 1, "x")
open(path, "w").write("\n".join(lines))
EOF
run flipped FAIL +verilator+seed+1 +depth=125 +seed=1 +cases=$build/flipped
if ! grep -q '^FAIL element b problem 2 sweep 3: 1 of 256 beats differ' "$build/flipped.log"; then
  echo "flipped: the failure is not the flipped beat"
  passed=$((passed - 1))
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
