#!/bin/bash
# usage: scripts/handoff/liberty_readback.sh OUT LEVEL CORNER LIBERTY NETLIST SPEF VIEWS_SDC [BLOCK_LIBERTY...]
# Times the level's own netlist, then its Liberty view alone, on every port, in
# one sta session each, and compares them. HANDOFF_TOLERANCE (ps) bounds a
# judged difference, THREADS the sessions' threads. The default of 10 ps, about
# 1% of the core period, lies above the interpolation in the views' load tables
# (6.1 ps at most on the layout of commit 64ddbe5).
set -uo pipefail

if [ $# -lt 7 ]; then
  echo "usage: scripts/handoff/liberty_readback.sh OUT LEVEL CORNER LIBERTY NETLIST SPEF VIEWS_SDC [BLOCK_LIBERTY...]"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=$1
level=$2
corner=$3
liberty=$4
netlist=$5
spef=$6
views_sdc=$7
shift 7
blocks="$*"
threads=${THREADS:-4}
mkdir -p "$out"
rm -f "$out/${level}_$corner".*

SIDE=netlist LEVEL=$level CORNER=$corner OUT=$out VIEWS_SDC=$views_sdc NETLIST=$netlist SPEF=$spef BLOCKS="$blocks" \
  timeout 1800 sta -threads "$threads" -no_init -exit scripts/handoff/port_timing.tcl > "$out/${level}_$corner.netlist.log" 2>&1
status=$?
if ((status)) || ! grep -q "^netlist: [0-9]* ports timed" "$out/${level}_$corner.netlist.log"; then
  echo "$level $corner: the netlist's timing did not finish (exit $status), see $out/${level}_$corner.netlist.log"
  exit 1
fi

SIDE=view LEVEL=$level CORNER=$corner OUT=$out VIEWS_SDC=$views_sdc LIBERTY=$liberty TOLERANCE=${HANDOFF_TOLERANCE:-10} \
  timeout 600 sta -threads "$threads" -no_init -exit scripts/handoff/port_timing.tcl > "$out/${level}_$corner.view.log" 2>&1
status=$?
verdict=$(grep -E "^LIBERTY READBACK (PASS|FAIL)" "$out/${level}_$corner.view.log")
if ((status)) || [[ $verdict != "LIBERTY READBACK PASS" ]]; then
  echo "$level $corner: ${verdict:-no verdict} (exit $status), see $out/${level}_$corner.view.log"
  grep -E "^FAIL" "$out/${level}_$corner.view.log" | head -5
  exit 1
fi
echo "$level $corner: $verdict"
