#!/bin/bash
# usage: scripts/handoff/bad_inputs.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]
# Spoils one view of the hand-off at a time, mostly with an edit from
# tests/cases/handoff, and passes only if each readback then fails on the
# finding that it names. The readback must have run on HANDOFF_OUT first.
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: scripts/handoff/bad_inputs.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
handoff=$(realpath -m "$1")
flow=$2
project=$(realpath "${PROJECT_ROOT:-$root}")
lane_views=${3:-$project/constraints/lane_views.sdc}
spe_views=${4:-$project/constraints/views/spe.sdc}
cases=tests/cases/handoff
bad=$handoff/bad
threads=${THREADS:-4}
rm -rf "$bad"
mkdir -p "$bad"
survivors=0

# the edit must change the file, or the case tests nothing
spoil() {
  local source=$1 target=$2
  shift 2
  "$@" < "$source" > "$target" || { echo "edit for $target failed"; exit 1; }
  cmp -s "$source" "$target" && { echo "edit for $target matched nothing"; exit 1; }
}

# a readback counts only when it fails on the finding that the pattern matches
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if ! "$@" > "$bad/$name.log" 2>&1 && grep -q -E "$pattern" "$bad/$name.log"; then
    echo "$name: fails as it should, $(grep -E "$pattern" "$bad/$name.log" | head -n 1)"
  else
    echo "$name: did not fail on its bad input, see $bad/$name.log"
    survivors=$((survivors + 1))
  fi
}

lef_readback() {
  LEVEL=$1 LEF=$2 DATABASE=$flow/$1/6_final.odb openroad -threads "$threads" -no_init -exit scripts/handoff/lef_readback.tcl
}

# abstracts: a west pin moved to the south edge, a pin on M8, a lane pin on the east face, a wider lane
spoil "$handoff/spe.lef" "$bad/spe_pin_south.lef" sed -f $cases/spe_pin_south.sed
expect_failure spe_pin_south 'FAIL pins: halo_xm_valid on the south edge' lef_readback spe "$bad/spe_pin_south.lef"
spoil "$handoff/spe.lef" "$bad/spe_pin_m8.lef" sed -f $cases/spe_pin_m8.sed
expect_failure spe_pin_m8 'FAIL pins: halo_xm_valid on M8, above M7' lef_readback spe "$bad/spe_pin_m8.lef"
spoil "$handoff/lane.lef" "$bad/lane_pin_east.lef" sed -f $cases/lane_pin_east.sed
expect_failure lane_pin_east 'FAIL pins: c0\[0\] on the east edge' lef_readback lane "$bad/lane_pin_east.lef"
spoil "$handoff/lane.lef" "$bad/lane_outline.lef" sed -f $cases/lane_outline.sed
expect_failure lane_outline 'FAIL outline' lef_readback lane "$bad/lane_outline.lef"

# timing views: the output port's valid 100 ps late at SS, and a lane operand's setup and hold 100 ps longer at FF
spoil "$handoff/spe_slow.lib" "$bad/spe_slow.lib" awk -v pin=out_valid -v delta=100 -f $cases/late_arc.awk
expect_failure spe_late_output 'FAIL setup: out_valid' env THREADS="$threads" scripts/handoff/liberty_readback.sh \
  "$bad/spe_late_output" spe slow "$bad/spe_slow.lib" "$handoff/spe.v" "$handoff/spe_slow.spef" "$spe_views" "$handoff/lane_slow.lib"
spoil "$handoff/lane_fast.lib" "$bad/lane_fast.lib" awk -v 'pin=c0[0]' -v delta=100 -f $cases/late_arc.awk
expect_failure lane_late_operand 'FAIL (setup|hold): c0\[0\]' env THREADS="$threads" scripts/handoff/liberty_readback.sh \
  "$bad/lane_late_operand" lane fast "$bad/lane_fast.lib" "$handoff/lane.v" "$handoff/lane_fast.spef" "$lane_views"

# The top's func constraints at SS, spoiled in a folder of their own beside
# links to the netlist, the parasitics and the readback's table of the project's
# constraints, which the readback has written before.
top_case() {
  local folder=$bad/$1
  mkdir -p "$folder/constraints" "$folder/readback"
  for file in spe.v spe_slow.spef lane_slow.lib; do
    ln -s "$handoff/$file" "$folder/$file"
  done
  ln -s "$handoff/readback/sdc_spe_func_slow.project.tsv" "$folder/readback/"
}
sdc_case() {
  local name=$1
  shift
  top_case $name
  spoil "$handoff/constraints/spe_func_slow.sdc" "$bad/$name/constraints/spe_func_slow.sdc" "$@"
}
sdc_readback() {
  local folder=$bad/$1
  SIDE=handoff LEVEL=spe MODE=func CORNER=slow HANDOFF=$folder OUT=$folder/readback TOLERANCE=0.1 \
    sta -threads "$threads" -no_init -exit scripts/handoff/sdc_readback.tcl > "$folder/sdc.log" 2>&1
  local status=$?
  cat "$folder/sdc.log"
  ((status == 0)) && ! grep -q -E "^(Warning|Error)" "$folder/sdc.log"
}

# constraints: the sign-off installation's script sourced, a port name that
# matches nothing, and out_valid's late output delay 1 ps larger
sdc_case spe_func_source sed '1i source /opt/signoff/sdc.tcl'
expect_failure spe_func_source 'FAIL .* sources a file' sdc_readback spe_func_source
sdc_case spe_func_port sed -f $cases/spe_func_port.sed
expect_failure spe_func_port 'out_ready_late' sdc_readback spe_func_port
sdc_case spe_func_delay awk '{ print }
  /^set_output_delay .* -max .*[{ ]out_valid[ }]/ && !done {
    $2 = sprintf("%.3f", $2 + 1)
    sub(/ -add_delay/, "")
    sub(/\[get_ports \{.*\}\]$/, "[get_ports {out_valid}]")
    print
    done = 1
  }'
expect_failure spe_func_delay 'FAIL out_valid slack_max_(rise|fall)' sdc_readback spe_func_delay

# A shift file that holds scan_en high, written from the project's constraints
# with that one line added in a copy, must have its clock gates' test enables
# listed at 1.
held_enables() {
  local folder=$bad/$1
  env -C "$folder/project" LEVEL=spe MODE=shift CORNER=slow HANDOFF="$folder" \
    DATABASE="$(realpath "$flow/spe/6_final.odb")" \
    openroad -threads "$threads" -no_init -exit "$root/scripts/handoff/mode_sdc.tcl" > "$folder/sdc.log" 2>&1
  local status=$?
  cat "$folder/sdc.log"
  ((status == 0)) && grep -q -x "mode_sdc: 0 clock gate enables at 1" "$folder/sdc.log"
}
top_case shift_scan_en_high
mkdir -p "$bad/shift_scan_en_high/project"
cp -r "$project/constraints" "$bad/shift_scan_en_high/project/"
spoil "$project/constraints/spe_shift.sdc" "$bad/shift_scan_en_high/project/constraints/spe_shift.sdc" \
  sed '$a set_case_analysis 1 [get_ports scan_en]'
expect_failure shift_scan_en_high 'mode_sdc: [0-9]+ clock gate enables at 1: .*u_reg_block\.u_request_gate\.u_icg/SE' \
  held_enables shift_scan_en_high

# early port timing: no constraints at all, and none on out_valid
early_arcs() {
  MODE=func CORNER=slow HANDOFF=$bad/$1 sta -threads "$threads" -no_init -exit scripts/handoff/early_arcs.tcl
}
top_case early_no_sdc
expect_failure early_no_sdc 'FAIL no file .*spe_func_slow.sdc' early_arcs early_no_sdc
sdc_case early_no_output_delay sed '/^set_output_delay/ s/ out_valid\([] }]\)/\1/'
expect_failure early_no_output_delay 'FAIL out_valid output on clk: no timed path' early_arcs early_no_output_delay

if ((survivors)); then
  echo "$survivors readbacks did not fail on their bad inputs"
  exit 1
fi
echo "every readback failed on its bad input"
