#!/bin/bash
# usage: scripts/handoff/readback.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]
# Reads every LEF, Liberty and SDC file of the hand-off back, one session at a
# time, into HANDOFF_OUT/readback, and fails when any of them fails. FLOW_OUT
# holds the final databases that the abstracts are held to, PROJECT_ROOT the
# checkout whose constraints the SDC files are compared with (this one by
# default). SDC_TOLERANCE (ps, 0.1 by default) bounds a difference in port
# timing, well above the 0.001 ps to which the files round their delays.
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: scripts/handoff/readback.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
handoff=$(realpath -m "$1")
flow=$(realpath -m "$2")
project=$(realpath "${PROJECT_ROOT:-$root}")
declare -A views_sdc=([lane]=${3:-$project/constraints/lane_views.sdc} [spe]=${4:-$project/constraints/views/spe.sdc})
out=$handoff/readback
threads=${THREADS:-4}
mkdir -p "$out"
rm -f "$out"/*
failed=0

verdict() {
  echo "$1" | tee -a "$out/summary.txt"
  [[ $1 == *PASS* ]] || failed=1
}

for level in lane spe; do
  log=$out/lef_$level.log
  LEVEL=$level LEF=$handoff/$level.lef DATABASE=$flow/$level/6_final.odb \
    timeout 600 openroad -threads "$threads" -no_init -exit scripts/handoff/lef_readback.tcl > "$log" 2>&1
  status=$?
  line=$(grep -E "^LEF READBACK (PASS|FAIL)" "$log")
  ((status)) && [[ $line == *PASS* ]] && line="LEF READBACK FAIL, exit $status"
  verdict "$level LEF: ${line:-no verdict (exit $status)}, see $log"
done

for level in lane spe; do
  for corner in slow fast; do
    blocks=$([[ $level == spe ]] && echo "$handoff/lane_$corner.lib")
    line=$(THREADS=$threads scripts/handoff/liberty_readback.sh "$out" $level $corner "$handoff/${level}_$corner.lib" \
      "$handoff/$level.v" "$handoff/${level}_$corner.spef" "${views_sdc[$level]}" $blocks | head -n 1)
    verdict "$level Liberty ${corner}: ${line#$level $corner: }"
  done
done

# the hand-off's SDC files are exactly one a level, mode and corner
expected=$(for level in lane spe; do for mode in func shift; do for corner in slow fast; do
  echo ${level}_${mode}_$corner.sdc; done; done; done | sort)
present=$(ls "$handoff/constraints" 2> /dev/null | sort)
if [[ $present != "$expected" ]]; then
  verdict "SDC files: FAIL, constraints/ holds $(echo $present), not $(echo $expected)"
fi

for level in lane spe; do
  for mode in func shift; do
    for corner in slow fast; do
      log=$out/sdc_${level}_${mode}_$corner.project.log
      (cd "$project" && SIDE=project LEVEL=$level MODE=$mode CORNER=$corner HANDOFF=$handoff OUT=$out \
        DATABASE="$flow/$level/6_final.odb" \
        timeout 900 openroad -threads "$threads" -no_init -exit "$root/scripts/handoff/sdc_readback.tcl") > "$log" 2>&1
      status=$?
      if ((status)) || ! grep -q "^project: [0-9]* rows" "$log"; then
        verdict "$level SDC $mode ${corner}: SDC READBACK FAIL, the project's constraints were not timed (exit $status), see $log"
        continue
      fi
      log=$out/sdc_${level}_${mode}_$corner.log
      SIDE=handoff LEVEL=$level MODE=$mode CORNER=$corner HANDOFF=$handoff OUT=$out TOLERANCE=${SDC_TOLERANCE:-0.1} \
        timeout 900 sta -threads "$threads" -no_init -exit scripts/handoff/sdc_readback.tcl > "$log" 2>&1
      status=$?
      line=$(grep -E "^SDC READBACK (PASS|FAIL)" "$log")
      # a warning means some name of the constraints matched nothing
      if ((status)) || grep -q -E "^(Warning|Error)" "$log"; then
        line="SDC READBACK FAIL, exit $status, $(grep -c -E '^(Warning|Error)' "$log") warnings and errors"
      fi
      verdict "$level SDC $mode ${corner}: ${line:-no verdict}, see $log"
    done
  done
done

if ((failed)); then
  echo "HANDOFF READBACK FAIL" | tee -a "$out/summary.txt"
  exit 1
fi
echo "HANDOFF READBACK PASS" | tee -a "$out/summary.txt"
