#!/bin/bash
# usage: scripts/signoff_checks.sh [CHECK...] (every check when none is named)
# Inputs follow FLOW_OUT (build/flow), LANE_SIGNOFF (build/signoff_lane) and
# SPE_SIGNOFF (build/signoff_spe); results go to CHECKS_OUT (build/signoff_checks).
set -uo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
flow=${FLOW_OUT:-build/flow}
lane_signoff=${LANE_SIGNOFF:-build/signoff_lane}
spe_signoff=${SPE_SIGNOFF:-build/signoff_spe}
out=${CHECKS_OUT:-build/signoff_checks}
threads=${THREADS:-4}
pending=${PENDING:-signoff/pending}
hours=${CHECK_HOURS:-4}
mkdir -p "$out"
rm -f "$out/summary.txt"

all_checks="slvt outline floorplan channels bump-sources read-to-write four-state-final insertion-flat
  scan-shift-final array-ring flat-timing clock-slew scan-enable"
selected=${*:-$all_checks}
for name in $selected; do
  if [[ " $(echo $all_checks) " != *" $name "* ]]; then
    echo "signoff_checks: no check $name; the checks are:" $all_checks
    exit 2
  fi
  rm -f "$out/$name".*.log
done

# final results of both levels
lane_netlist=$flow/lane/final/lane.v
spe_netlist=$flow/spe/final/spe.v
spe_final=$flow/spe/6_final.odb
lane_floorplan=$flow/lane/2_floorplan.odb

passed=0
open=0
failed=0
declare -A outcomes

# a failure is OPEN when a row of the pending list starts with the check's name
listed() {
  [ -f "$pending" ] && awk -v name="$1" '$1 == name { found = 1 } END { exit !found }' "$pending"
}

line() {
  local verdict=$1
  local name=$2
  local level=$3
  local figure=$4
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  outcomes[$name]="${outcomes[$name]:-} $verdict"
  printf '%-4s  %-16s  %-4s  %s\n' "$verdict" "$name" "$level" "$figure" | tee -a "$out/summary.txt"
}

result() {
  local verdict=$3
  if [ "$verdict" = FAIL ] && listed "$1"; then
    verdict=OPEN
  fi
  line "$verdict" "$1" "$2" "$4"
}

# lines of a log that carry the figure, joined on one line
lines() {
  grep -E -- "$1" "$2" | head -n 4 | awk '{ printf "%s%s", (NR > 1 ? "; " : ""), $0 }'
}

# check NAME LEVEL PASS_LINE FIGURE_PATTERN INPUT... -- COMMAND...
# PASS needs exit 0, the pass line and a figure; a missing input, a crash, a
# time-out or a log without its figure is a failure.
check() {
  local name=$1
  local level=$2
  local pass_line=$3
  local pattern=$4
  shift 4
  local missing=()
  while [ "$1" != "--" ]; do
    [ -e "$1" ] || missing+=("$1")
    shift
  done
  shift
  if [ ${#missing[@]} -gt 0 ]; then
    result "$name" "$level" FAIL "cannot run, missing ${missing[*]}"
    return
  fi
  local log=$out/$name.$level.log
  local status=0
  timeout "${hours}h" "$@" > "$log" 2>&1 || status=$?
  local figure
  if [[ $pattern == @* ]]; then
    figure=$(${pattern#@} "$log")
  else
    figure=$(lines "$pattern" "$log")
  fi
  if [ $status -eq 0 ] && grep -q -E -- "$pass_line" "$log" && [ -n "$figure" ]; then
    result "$name" "$level" PASS "$figure"
  elif [ $status -eq 124 ]; then
    result "$name" "$level" FAIL "timed out after $hours h, see $log"
  elif [ -n "$figure" ]; then
    result "$name" "$level" FAIL "$figure"
  else
    result "$name" "$level" FAIL "exit $status without a figure, see $log"
  fi
}

# The depth is judged by two assertions in the top's RTL, which every bench run
# of each level's sign-off evaluates: the figure is read from the RTL, and the
# runs from that sign-off's report, which must be of the present RTL.
read_to_write() {
  local level=$1
  local report=$2
  local log=$out/read-to-write.$level.log
  if [ ! -f "$report/report.json" ]; then
    result read-to-write "$level" FAIL "cannot run, missing $report/report.json"
    return
  fi
  python3 - "$report" rtl/spe/spe.sv > "$log" 2>&1 << 'EOF'
import glob
import hashlib
import json
import re
import sys

report, source = sys.argv[1], sys.argv[2]
text = open(source).read()
table = re.search(r"read_to_write_table:.*run_depth == 16'd(\d+)", text)
bound = re.search(r"read_to_write_bound:.*run_depth <= 16'd(\d+)", text)
if not table or not bound:
    sys.exit(f"no read_to_write_table or read_to_write_bound assertion in {source}")
depth, limit = int(table.group(1)), int(bound.group(1))
if limit > 24 or depth > limit:
    sys.exit(f"the assertions allow {depth} and at most {limit} cycles, the bound is 24")

data = json.load(open(f"{report}/report.json"))
digest = hashlib.sha256(open(source, "rb").read()).hexdigest()
if data["inputs"].get(source) != digest:
    sys.exit(f"{report}/report.json was not run on the present {source}")
bench = data["checks"].get("bench")
if bench is None:
    sys.exit(f"{report}/report.json has no bench check")
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failing = [item["name"] for item in runs if item["status"] != "pass"]
compiled = any("read_to_write_table" in open(path, errors="ignore").read()
               for path in glob.glob(f"{report}/bench/obj/*.cpp"))
if not compiled:
    sys.exit(f"the bench in {report}/bench was built without the read_to_write assertions")
if not runs or failing or bench["status"] != "pass":
    sys.exit(f"bench {bench['status']}, {len(failing)} of {len(runs)} runs fail: {', '.join(failing)}")
print(f"depth {depth} cycles (bound {limit}) held in all {len(runs)} bench runs of {data['name']} sign-off")
EOF
  local status=$?
  local figure
  figure=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [[ $figure == depth* ]]; then
    result read-to-write "$level" PASS "$figure"
  else
    result read-to-write "$level" FAIL "${figure:-no figure, see $log}"
  fi
}

# chains whose every pattern bit came through
scan_figure() {
  local chains
  chains=$(grep -c -E '^chain [0-9]+:' "$1")
  local intact
  intact=$(grep -c -E '^chain [0-9]+:.* ([0-9]+) of \1 pattern bits intact' "$1")
  local verdict
  verdict=$(lines '^chains hold|SCAN SHIFT FAIL' "$1")
  if [ "$chains" -gt 0 ] || [ -n "$verdict" ]; then
    echo "$intact of $chains chains intact; $verdict"
  fi
}

for name in $selected; do
  case $name in
    slvt)
      check slvt both '^SLVT PASS$' 'SLVT of|SLVT FAIL' "$lane_netlist" "$spe_netlist" -- \
        python3 scripts/check_slvt.py "$lane_netlist" "$spe_netlist"
      ;;
    outline)
      check outline spe '^OUTLINE PASS$' '^spe: die|OUTLINE FAIL' "$spe_final" -- \
        openroad -python -exit scripts/check_outline.py "$spe_final"
      check outline lane '^OUTLINE PASS$' '^lane: .*utilization|not the scan|OUTLINE FAIL' "$lane_floorplan" -- \
        openroad -python -exit scripts/check_outline.py "$lane_floorplan"
      ;;
    floorplan)
      for level in lane spe; do
        check floorplan $level "^check_floorplan $level: .* pass$" '^starting utilization|^outline|^halo channel|^FAIL' \
          "$flow/$level/2_floorplan.odb" "$flow/$level/3_place.odb" "$flow/$level/6_final.odb" -- \
          env BLOCK=$level OUT="$flow/$level" SCAN_DATABASE="$flow/$level/6_final.odb" NUM_CORES="$threads" \
          openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl
      done
      ;;
    channels)
      check channels spe '^CHANNELS PASS$' '^widest channel|CHANNELS FAIL' "$spe_final" -- \
        openroad -python -exit scripts/check_channels.py "$spe_final"
      ;;
    bump-sources)
      check bump-sources spe '^BUMP SOURCES PASS$' '^(VDD|VSS): |BUMP SOURCES FAIL' "$spe_final" -- \
        openroad -python -exit scripts/bump_sources.py "$spe_final" signoff/spe.flow.toml
      ;;
    read-to-write)
      read_to_write lane "$lane_signoff"
      read_to_write spe "$spe_signoff"
      ;;
    four-state-final)
      check four-state-final spe '^FOUR STATE PASS$' '^[0-9]+ checks, [0-9]+ misses|FOUR STATE FAIL:' \
        "$spe_netlist" "$lane_netlist" -- scripts/check_four_state.sh "$spe_netlist" "$lane_netlist"
      ;;
    insertion-flat)
      check insertion-flat spe '^INSERTION PASS$' '^(slow|fast) [a-z_]+: insertion|^Error|INSERTION FAIL' \
        "$lane_netlist" "$spe_netlist" "$flow/spe/final/spe_slow.spef" "$flow/spe/final/spe_fast.spef" \
        "$flow/lane/final/lane_slow.spef" "$flow/lane/final/lane_fast.spef" -- \
        env DESIGN=spe NETLISTS="$lane_netlist $spe_netlist" \
        SPEF_SLOW="$flow/spe/final/spe_slow.spef u_lane_*=$flow/lane/final/lane_slow.spef" \
        SPEF_FAST="$flow/spe/final/spe_fast.spef u_lane_*=$flow/lane/final/lane_fast.spef" \
        sta -no_init -exit scripts/check_insertion.tcl
      ;;
    scan-shift-final)
      check scan-shift-final lane '^SCAN SHIFT PASS$' @scan_figure "$lane_netlist" -- \
        scripts/check_scan_shift.sh lane "$lane_netlist"
      check scan-shift-final spe '^SCAN SHIFT PASS$' @scan_figure "$spe_netlist" "$lane_netlist" -- \
        scripts/check_scan_shift.sh spe "$spe_netlist" "$lane_netlist"
      ;;
    array-ring)
      check array-ring rtl '^[0-9]+ passed, 0 failed$' '^[0-9]+ passed, [0-9]+ failed' tests/array/run.sh -- \
        tests/array/run.sh
      ;;
    clock-slew)
      for level in lane spe; do
        check clock-slew $level '^CLOCK SLEW PASS$' "^$level: " \
          "$flow/$level/6_final.rpt" "$flow/$level/6_final.clock_slew.rpt" -- \
          python3 scripts/check_clock_slew.py $level "$flow/$level/6_final.rpt" "$flow/$level/6_final.clock_slew.rpt"
      done
      ;;
    flat-timing)
      check flat-timing spe '^FLAT TIMING PASS$' '^(func|shift)/(slow|fast): ' \
        "$lane_netlist" "$spe_netlist" "$flow/spe/final/spe_slow.spef" "$flow/spe/final/spe_fast.spef" \
        "$flow/lane/final/lane_slow.spef" "$flow/lane/final/lane_fast.spef" -- \
        scripts/flat_timing.sh "$out/flat_timing" "$lane_netlist" "$spe_netlist"
      ;;
    scan-enable)
      check scan-enable spe '^SCAN ENABLE PASS$' '^(SS|FF) [a-z_]+: |^  ' \
        "$spe_final" "$flow/spe/final/spe_slow.spef" "$flow/spe/final/spe_fast.spef" \
        "$flow/lane/final/lane_slow.lib" "$flow/lane/final/lane_fast.lib" -- \
        env BLOCK=spe OUT="$flow/spe" NUM_CORES="$threads" WORK="$out/scan_enable" \
        openroad -threads "$threads" -no_init -exit scripts/check_scan_enable.tcl
      ;;
  esac
done

# a pending row of a check that passes everywhere must go
for name in $selected; do
  if listed "$name" && [[ ${outcomes[$name]:-} != *OPEN* ]] && [[ ${outcomes[$name]:-} != *FAIL* ]]; then
    line FAIL "$name" list "passes on every level, but $pending still lists it"
  fi
done

echo "signoff checks: $passed pass, $open open, $failed fail" | tee -a "$out/summary.txt"
[ $failed -eq 0 ]
