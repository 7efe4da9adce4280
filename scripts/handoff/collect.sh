#!/bin/bash
# usage: scripts/handoff/collect.sh FLOW_OUT HANDOFF_OUT COMMIT
# Copies both levels' final views from FLOW_OUT (build/flow) into HANDOFF_OUT,
# writes each mode's constraints at each corner and the top's early port
# timing from them, and writes the manifest and the checksums. PROJECT_ROOT
# names the checkout whose constraints the layout was built with (this one by
# default), THREADS the sessions' threads.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff/collect.sh FLOW_OUT HANDOFF_OUT COMMIT"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
flow=$1
out=$(realpath -m "$2")
commit=$3
project=$(realpath "${PROJECT_ROOT:-$root}")
threads=${THREADS:-4}
rm -rf "$out/constraints" "$out/early_arcs" "$out/logs"
mkdir -p "$out/constraints" "$out/early_arcs" "$out/logs"
rm -f "$out/manifest.txt" "$out/SHA256SUMS"

rows=()
# file, level, view, corner, stage result, the file copied
copy() {
  local file=$1 level=$2 view=$3 corner=$4 stage=$5 source=$6
  if [[ ! -s $source ]]; then
    echo "collect: no $source"
    exit 1
  fi
  cp "$source" "$out/$file"
  rows+=("$file|$level|$view|$corner|$stage|$source")
}

# a file that a session writes into the hand-off, judged by the verdict in its log
written() {
  local file=$1 level=$2 view=$3 corner=$4 stage=$5 log=$6 verdict=$7
  shift 7
  if ! "$@" > "$log" 2>&1 || ! grep -q -E "$verdict" "$log" || [[ ! -s $out/$file ]]; then
    echo "collect: no $file, see $log"
    grep -E "^(FAIL|Error)" "$log" | head -5
    exit 1
  fi
  rows+=("$file|$level|$view|$corner|$stage|$stage")
}

for level in lane spe; do
  final=$flow/$level
  copy $level.gds $level GDS - "$final/6_final.gds (flow/lib/stream.py)" "$final/6_final.gds"
  copy $level.lef $level LEF - "$final/6_final.odb (flow/lib/finish.tcl)" "$final/final/$level.lef"
  copy $level.v $level netlist - "$final/6_final.odb (flow/lib/finish.tcl)" "$final/final/$level.v"
  for corner in slow fast; do
    code=$([[ $corner == slow ]] && echo SS || echo FF)
    copy ${level}_$corner.lib $level Liberty $code "$final/6_final.odb (flow/lib/views.tcl)" "$final/final/${level}_$corner.lib"
    copy ${level}_$corner.spef $level SPEF $code "$final/6_final.odb (flow/lib/finish.tcl)" "$final/final/${level}_$corner.spef"
  done
done

# The project's constraints put the port budgets against a register's clock
# arrival through the sign-off installation's sdc.tcl, which integration does
# not have, so each mode is written at each corner with that arrival as a number.
# The clock gate enables that a file holds at 1 are kept for the manifest.
held=()
for level in lane spe; do
  for mode in func shift; do
    for corner in slow fast; do
      code=$([[ $corner == slow ]] && echo SS || echo FF)
      file=constraints/${level}_${mode}_$corner.sdc
      log=$out/logs/sdc_${level}_${mode}_$corner.log
      written $file $level "SDC $mode" $code \
        "constraints/${level}_$mode.sdc (scripts/handoff/mode_sdc.tcl)" "$log" \
        "^mode_sdc: .*, [0-9]+ references$" env -C "$project" LEVEL=$level MODE=$mode CORNER=$corner HANDOFF="$out" \
        DATABASE="$(realpath "$flow/$level/6_final.odb")" \
        timeout 900 openroad -threads "$threads" -no_init -exit "$root/scripts/handoff/mode_sdc.tcl"
      line=$(grep -E "^mode_sdc: [0-9]+ clock gate enables at 1" "$log") || {
        echo "collect: no count of clock gate enables at 1 in $log"
        exit 1
      }
      if [[ $line != "mode_sdc: 0 clock gate enables at 1" ]]; then
        held+=("$file|${line#mode_sdc: }")
      fi
    done
  done
done

# the top's early port timing, which the views' one late arc a pin leaves out
for mode in func shift; do
  for corner in slow fast; do
    code=$([[ $corner == slow ]] && echo SS || echo FF)
    written early_arcs/spe_${mode}_$corner.tsv spe "early arcs $mode" $code \
      "constraints/spe_${mode}_$corner.sdc (scripts/handoff/early_arcs.tcl)" "$out/logs/early_arcs_${mode}_$corner.log" \
      "^EARLY ARCS PASS" env MODE=$mode CORNER=$corner HANDOFF="$out" \
      timeout 900 sta -threads "$threads" -no_init -exit scripts/handoff/early_arcs.tcl
  done
done

(cd "$out" && sha256sum $(printf '%s\n' "${rows[@]}" | cut -d'|' -f1)) > "$out/SHA256SUMS"

{
  echo "Pearlite-SPE hand-off to wafer integration, from the layout of commit $commit."
  echo "Each file below is a copy of a result of the flow or written from one. Checksums are in SHA256SUMS."
  echo
  printf '%-32s %-5s %-16s %-6s %-9s %s\n' file level view corner commit "stage (script), copied from"
  for row in "${rows[@]}"; do
    IFS='|' read -r file level view corner stage source <<< "$row"
    if [[ $stage == "$source" ]]; then
      printf '%-32s %-5s %-16s %-6s %-9s %s\n' "$file" "$level" "$view" "$corner" "$commit" "$stage"
    else
      printf '%-32s %-5s %-16s %-6s %-9s %s, %s\n' "$file" "$level" "$view" "$corner" "$commit" "$stage" "$source"
    fi
  done
  cat << 'EOF'

SS is 0.63 V and 100 C, FF 0.77 V and 0 C. The kit has one set of extraction
rules, so the SS and FF parasitics of a level are the same.

The Liberty views were written one corner a session from the final database and
its parasitics, with propagated clocks and constraints that set no driving cell,
derate, uncertainty or port delay, so that integration applies its own. A view
carries one delay per arc, taken from the latest path, so its early delays at
outputs are late and hold at an output read from a view is optimistic. The same
holds for paths under set_max_delay -ignore_clock_latency (the resets and the
register port's crossings), whose check arcs count the clock's insertion. The
readback figures are in readback/.

The SDC files hold the sign-off constraints of each mode at one corner, written
by OpenSTA's write_sdc from the mode's own constraints on the final database and
its parasitics, and they source no file. The project's constraints count every port
budget from the clock's arrival at the register nearest its mean arrival
(-reference_pin). Here that register's arrival at the file's corner, late for
-max and early for -min, is added to each input delay and taken from each
output delay, and a comment in the file names the register and its arrival, so
a file holds at its own corner only. The clocks are propagated. Read a file on
the level's netlist with the kit's libraries of that corner (the top also with
the SRAMs' typical views and the lane's Liberty view of that corner) and that
corner's SPEF. The readback compares each file's port timing with that of the
project's constraints.

EOF
  if ((${#held[@]})); then
    echo "Some SDC files hold the enable of a clock gate at 1, as OpenSTA's constant"
    echo "propagation finds it in the file's mode on the final database:"
    for entry in "${held[@]}"; do
      IFS='|' read -r file pins <<< "$entry"
      echo "  $file, ${pins%%:*}:"
      read -r -a names <<< "${pins#*: }"
      printf '    %s\n' "${names[@]}"
    done
    cat << 'EOF'
The kit's clock gates give the fall of their clock arc a condition on the
enables, and OpenSTA disables the gate's other arc where that condition holds,
so no rising edge passes these gates and the flops behind them are unclocked.
Read the kit's SEQ libraries with that condition removed from the gates' GCLK
arcs, as sign-off and the readback do.

EOF
  fi
  cat << 'EOF'
early_arcs/ holds the top's early port timing at SS and FF, from the final
netlist and parasitics with the SDC files of func, and of shift for the scan
ports. For each output group it gives the shortest clock-to-output, and for
each input group the smallest input delay that meets hold, with its port and
the register at the other end. Both count from the clock's edge at its port, as
the SDC files' delays do, and include the SDC files' drivers, loads, derates and
hold uncertainty.
EOF
} > "$out/manifest.txt"
echo "collect: ${#rows[@]} files in $out"
