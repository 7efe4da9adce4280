#!/bin/bash
# usage: scripts/handoff/bad_inputs.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]
# Spoils one view of the hand-off at a time with an edit from tests/cases/handoff
# and passes only if each readback then fails on the finding that it names.
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: scripts/handoff/bad_inputs.sh HANDOFF_OUT FLOW_OUT [LANE_VIEWS_SDC SPE_VIEWS_SDC]"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
handoff=$1
flow=$2
lane_views=${3:-constraints/lane_views.sdc}
spe_views=${4:-constraints/views/spe.sdc}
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

# constraints: a port name that matches nothing, read as the manifest says
mkdir -p "$bad/sdc/constraints"
for file in spe.v spe_slow.spef lane_slow.lib constraints/spe_common.sdc; do
  ln -s "$(realpath "$handoff/$file")" "$bad/sdc/$file"
done
spoil "$handoff/constraints/spe_func.sdc" "$bad/sdc/constraints/spe_func.sdc" sed -f $cases/spe_func_port.sed
sdc_readback() {
  (cd "$bad/sdc" && LEVEL=spe MODE=func CORNER=slow sta -threads "$threads" -no_init -exit "$root/scripts/handoff/sdc_readback.tcl") > "$bad/sdc.log" 2>&1
  cat "$bad/sdc.log"
  ! grep -q -E "^(Warning|Error)" "$bad/sdc.log"
}
expect_failure spe_func_port 'out_ready_late' sdc_readback

if ((survivors)); then
  echo "$survivors readbacks did not fail on their bad inputs"
  exit 1
fi
echo "every readback failed on its bad input"
