#!/bin/bash
# usage: scripts/handoff/collect.sh FLOW_OUT HANDOFF_OUT COMMIT
# Copies both levels' final views from FLOW_OUT (build/flow) and the mode
# constraints into HANDOFF_OUT, and writes the manifest and the checksums.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff/collect.sh FLOW_OUT HANDOFF_OUT COMMIT"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
flow=$1
out=$2
commit=$3
mkdir -p "$out/constraints"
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
  for mode in common func shift; do
    copy constraints/${level}_$mode.sdc $level "SDC $mode" - "constraints/${level}_$mode.sdc" "constraints/${level}_$mode.sdc"
  done
done

(cd "$out" && sha256sum $(printf '%s\n' "${rows[@]}" | cut -d'|' -f1)) > "$out/SHA256SUMS"

{
  echo "Pearlite-SPE hand-off to wafer integration, from the layout of commit $commit."
  echo "Each file below is a copy of a result of the flow. Checksums are in SHA256SUMS."
  echo
  printf '%-28s %-5s %-13s %-6s %-9s %s\n' file level view corner commit "stage (script), copied from"
  for row in "${rows[@]}"; do
    IFS='|' read -r file level view corner stage source <<< "$row"
    if [[ $stage == "$source" ]]; then
      printf '%-28s %-5s %-13s %-6s %-9s %s\n' "$file" "$level" "$view" "$corner" "$commit" "$stage"
    else
      printf '%-28s %-5s %-13s %-6s %-9s %s, %s\n' "$file" "$level" "$view" "$corner" "$commit" "$stage" "$source"
    fi
  done
  cat << 'EOF'

SS is 0.63 V and 100 C, FF 0.77 V and 25 C. The kit has one set of extraction
rules, so the SS and FF parasitics of a level are the same.

The Liberty views were written one corner a session from the final database and
its parasitics, with propagated clocks and constraints that set no driving cell,
derate, uncertainty or port delay, so that integration applies its own. A view
carries one delay per arc, taken from the latest path, so its early delays at
outputs are late and hold at an output read from a view is optimistic. The same
holds for paths under set_max_delay -ignore_clock_latency (the resets and the
register port's crossings), whose check arcs count the clock's insertion. The
readback figures are in readback/.

The SDC files are the sign-off constraints of each mode. Each mode file sources
constraints/LEVEL_common.sdc by a relative path, so it is read with this folder
as the working directory. It also sources /opt/signoff/sdc.tcl, which the
sign-off installation provides and which defines at_mean_arrival. That puts every
port budget against the register whose clock arrival is nearest the mean, through
-reference_pin. To read a mode file, link the level's netlist with the kit's
libraries of one corner (the top also with the SRAMs' typical views and the
lane's Liberty of that corner), read that corner's SPEF, and set the Tcl variable
clock_tree_built to 1 before read_sdc, so that the clocks are propagated. Without
it at_mean_arrival returns -clock alone and the budgets count from the clock pin.
An integration without /opt/signoff/sdc.tcl must replace at_mean_arrival with
its own reference to the mean clock arrival.
EOF
} > "$out/manifest.txt"
echo "collect: ${#rows[@]} files in $out"
