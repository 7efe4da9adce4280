#!/bin/bash
# usage: scripts/flat_timing.sh OUT LANE_NETLIST TOP_NETLIST
# Each netlist's parasitics lie beside it as NAME_slow.spef and NAME_fast.spef.
# TOP_PARASITICS=none in the environment times the top's own wires as ideal.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/flat_timing.sh OUT LANE_NETLIST TOP_NETLIST"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=$1
lane=$2
top=$3
mkdir -p "$out"

# one single-threaded session for each mode and corner, all four at once
declare -A sessions
for mode in func shift; do
  for corner in slow fast; do
    spef="u_lane_*=${lane%.v}_$corner.spef"
    if [[ "${TOP_PARASITICS:-required}" != none ]]; then
      spef="${top%.v}_$corner.spef $spef"
    fi
    CORNER=$corner MODE=$mode OUT=$out NETLISTS="$lane $top" SPEF="$spef" \
      sta -threads 1 -no_init -exit scripts/flat_timing.tcl > "$out/flat_${mode}_$corner.log" 2>&1 &
    sessions[$mode/$corner]=$!
  done
done

failed=0
for session in func/slow func/fast shift/slow shift/fast; do
  log=$out/flat_${session/\//_}.log
  if wait "${sessions[$session]}"; then
    echo "$session: $(grep -E '^setup: ' "$log"), $(grep -E '^hold: ' "$log"), pass"
  else
    failed=1
    summary=$(grep -E '^(setup|hold): |^incomplete: |^Error' "$log" | paste -s -d ';' - | sed 's/;/; /g')
    echo "$session: ${summary:-no verdict}, fail, see $log"
  fi
done

if ((failed)); then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
