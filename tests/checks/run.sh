#!/bin/bash
# usage: tests/checks/run.sh LANE_PLACED_ODB LANE_FLOORPLAN_ODB
# Runs each of the project's own checks on a bad input and passes only if every one fails.
set -uo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
placed=$1
floorplan=$2
bad=build/checks/bad
mkdir -p "$bad"
tech=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
survivors=0

# a check counts only when it fails on the figure that the pattern matches, not for want of running
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  if ! "$@" > "$bad/$name.log" 2>&1 && grep -q -E "$pattern" "$bad/$name.log"; then
    echo "$name: fails as it should, $(grep -E "$pattern" "$bad/$name.log" | head -n 1)"
  else
    echo "$name: did not fail on its bad input, see $bad/$name.log"
    survivors=$((survivors + 1))
  fi
}

# lane netlist from the placed database, stitched chains and no clock tree
cat > "$bad/write_netlist.tcl" << EOF
read_db $placed
write_verilog $bad/lane.v
EOF
openroad -no_init -exit "$bad/write_netlist.tcl" > "$bad/write_netlist.log" 2>&1 || exit 1

# four-state: the result queue's head valid bit keeps its value through reset
sed 's/      head_valid_q <= 1.b0;/      head_valid_q <= head_valid_q;/' rtl/spe/result_queue.sv > "$bad/result_queue.sv"
cmp -s rtl/spe/result_queue.sv "$bad/result_queue.sv" && { echo "four_state: the edit matched nothing"; exit 1; }
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
expect_failure four_state ', [1-9][0-9]* misses' scripts/check_four_state.sh ${design/rtl\/spe\/result_queue.sv/$bad/result_queue.sv}

# SLVT: every RVT cell of the lane taken as SLVT
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$bad/lane.v" > "$bad/lane_slvt.v"
expect_failure slvt 'over the limit' python3 scripts/check_slvt.py "$bad/lane_slvt.v"

# channels and outline: 15 and 13 um channels in a die of aspect 1.42
expect_failure channels 'outside 0 to 12 um' openroad -python -exit scripts/check_channels.py tests/cases/checks/spe_wide.def "$tech" tests/cases/checks/lane_box.lef
expect_failure outline_top 'aspect within 1.0 to 1.3: no' openroad -python -exit scripts/check_outline.py tests/cases/checks/spe_wide.def "$tech" tests/cases/checks/lane_box.lef

# outline: a lane floorplan with every tenth cell removed
cat > "$bad/thin_floorplan.tcl" << EOF
read_db $floorplan
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[incr index] % 10 == 0 && [[\$inst getMaster] getType] eq "CORE"} {
    odb::dbInst_destroy \$inst
  }
}
write_db $bad/lane_thin.odb
EOF
openroad -no_init -exit "$bad/thin_floorplan.tcl" > "$bad/thin_floorplan.log" 2>&1 || exit 1
expect_failure outline_lane 'outside 57.0 to 59.0%' openroad -python -exit scripts/check_outline.py "$bad/lane_thin.odb"

# sign-off runner: the thinned floorplan in a copy of the flow's results
mkdir -p "$bad/flow/lane"
cp "$bad/lane_thin.odb" "$bad/flow/lane/2_floorplan.odb"
expect_failure signoff_checks 'FAIL +outline +lane +.*outside 57.0 to 59.0%' \
  env FLOW_OUT="$bad/flow" CHECKS_OUT="$bad/signoff_checks" scripts/signoff_checks.sh outline

# bump sources: the first VDD point of a copy of the top's configuration moved 1 um along its strap
top_placed=$(dirname "$placed")/../spe/3_place.odb
python3 - signoff/spe.flow.toml "$bad/spe.flow.toml" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
point = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]').search(text, text.index("sources.VDD"))
moved = f'["M9", {point.group(1)}, {float(point.group(2)) + 1.0:.3f}]'
open(sys.argv[2], "w").write(text[:point.start()] + moved + text[point.end():])
EOF
expect_failure bump_sources 'VDD: .*, different' openroad -python -exit scripts/bump_sources.py "$top_placed" "$bad/spe.flow.toml"

# scan shift: the first scan input in the netlist tied low, which cuts one chain
sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$bad/lane.v" > "$bad/lane_cut.v"
cmp -s "$bad/lane.v" "$bad/lane_cut.v" && { echo "scan_shift: the edit matched nothing"; exit 1; }
expect_failure scan_shift '0 of 64 pattern bits intact' scripts/check_scan_shift.sh lane "$bad/lane_cut.v"

# insertion: the placed lane before clock tree synthesis
expect_failure insertion ', miss$' env DESIGN=lane NETLISTS="$bad/lane.v" TOP_PARASITICS=none sta -no_init -exit scripts/check_insertion.tcl

# insertion and flat timing: the routed lane's parasitics without their first net
lane_final=$(dirname "$placed")/final
awk '/^\*D_NET \*1 /{skip = 1} !skip {print} skip && /^\*END/{skip = 0}' "$lane_final/lane_slow.spef" > "$bad/lane_open.spef"
cmp -s "$lane_final/lane_slow.spef" "$bad/lane_open.spef" && { echo "insertion_spef: the edit matched nothing"; exit 1; }
expect_failure insertion_spef 'drivers without parasitics at slow: [0-9]+, first ' env DESIGN=lane NETLISTS="$lane_final/lane.v" \
  SPEF_SLOW="$bad/lane_open.spef" SPEF_FAST="$bad/lane_open.spef" sta -no_init -exit scripts/check_insertion.tcl

# flat timing: the top's placed netlist, before its clock tree, around the routed lane
cat > "$bad/write_top.tcl" << EOF
read_db $(dirname "$placed")/../spe/3_place.odb
write_verilog $bad/spe.v
EOF
openroad -no_init -exit "$bad/write_top.tcl" > "$bad/write_top.log" 2>&1 || exit 1
flat=(env CORNER=slow MODE=func OUT="$bad/flat_timing" TOP_PARASITICS=none)
expect_failure flat_timing_netlist 'without a netlist or a library: [0-9]+, first u_lane_' "${flat[@]}" NETLISTS="$bad/spe.v" \
  SPEF="u_lane_*=$lane_final/lane_slow.spef" sta -no_init -exit scripts/flat_timing.tcl
expect_failure flat_timing_spef 'drivers without parasitics: [0-9]+, first u_lane_' "${flat[@]}" NETLISTS="$lane_final/lane.v $bad/spe.v" \
  SPEF="u_lane_*=$bad/lane_open.spef" sta -no_init -exit scripts/flat_timing.tcl
expect_failure flat_timing '^hold: worst -[0-9.]+ ps, [1-9][0-9]* failing endpoints' "${flat[@]}" \
  NETLISTS="$lane_final/lane.v $bad/spe.v" SPEF="u_lane_*=$lane_final/lane_slow.spef" sta -no_init -exit scripts/flat_timing.tcl

# clock slew: one pin of the lane's list raised over 60 ps alone, and the count alone raised to three
top_final=$(dirname "$placed")/../spe
for case in pin count; do
  mkdir -p "$bad/slew_$case/lane" "$bad/slew_$case/spe"
  cp "$top_final/6_final.rpt" "$top_final/6_final.clock_slew.rpt" "$bad/slew_$case/spe/"
done
cp "$lane_final/../6_final.rpt" "$bad/slew_pin/lane/6_final.rpt"
awk '!done && $1 == "clk" && $2 ~ /leaf/ { $3 = "60.1"; done = 1 } { print }' "$lane_final/../6_final.clock_slew.rpt" \
  > "$bad/slew_pin/lane/6_final.clock_slew.rpt"
cmp -s "$lane_final/../6_final.clock_slew.rpt" "$bad/slew_pin/lane/6_final.clock_slew.rpt" && { echo "clock_slew_pin: the edit matched nothing"; exit 1; }
expect_failure clock_slew_pin 'FAIL +clock-slew +lane +lane: 1 of [0-9]+ clock pins over 60 ps at SS, worst 60.1 ps' \
  env FLOW_OUT="$bad/slew_pin" CHECKS_OUT="$bad/signoff_checks_slew_pin" PENDING=/dev/null scripts/signoff_checks.sh clock-slew
sed 's/^clock_slew_misses .*/clock_slew_misses 3/' "$lane_final/../6_final.rpt" > "$bad/slew_count/lane/6_final.rpt"
cmp -s "$lane_final/../6_final.rpt" "$bad/slew_count/lane/6_final.rpt" && { echo "clock_slew_count: the edit matched nothing"; exit 1; }
cp "$lane_final/../6_final.clock_slew.rpt" "$bad/slew_count/lane/6_final.clock_slew.rpt"
expect_failure clock_slew_count 'FAIL +clock-slew +lane +lane: the report counts 3 pins over 60 ps at SS, its pin list 0' \
  env FLOW_OUT="$bad/slew_count" CHECKS_OUT="$bad/signoff_checks_slew_count" PENDING=/dev/null scripts/signoff_checks.sh clock-slew

# scan enable: the top's shift constraints with the register clock's scan
# enables held at 1 in place of their budget on reg_clk and the two setup cuts,
# and with the two cuts on every path between the clocks
grep -v -e '-add_delay \[get_ports scan_en\]' -e 'scan_enable_input' constraints/spe_shift.sdc > "$bad/spe_shift_held.sdc"
removed=$(($(wc -l < constraints/spe_shift.sdc) - $(wc -l < "$bad/spe_shift_held.sdc")))
((removed == 5)) || { echo "scan_enable_held: the edit matched $removed lines, not 5"; exit 1; }
cat >> "$bad/spe_shift_held.sdc" << 'EOF'
set register_domain [concat [all_registers -clock reg_clk] \
  [get_cells {u_reg_block.u_request_gate.u_icg u_reg_block.u_read_data_gate.u_icg}]]
set_case_analysis 1 [get_pins -of_objects $register_domain -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_pins {scan_clear_mux_*/B2 scan_clear_hold_*/B scan_clear_reg_clk_inverter/A}]
EOF
sed 's/ -through $scan_enable_input / /' constraints/spe_shift.sdc > "$bad/spe_shift_blanket.sdc"
cmp -s constraints/spe_shift.sdc "$bad/spe_shift_blanket.sdc" && { echo "scan_enable_blanket: the edit matched nothing"; exit 1; }
threads=${THREADS:-4}
scan_enable=(env BLOCK=spe OUT="$top_final" NUM_CORES="$threads" openroad -threads "$threads" -no_init -exit scripts/check_scan_enable.tcl)
expect_failure scan_enable_held '^SS reg_clk: [0-9]+ scan enable pins .*; setup 0 timed; hold 0 timed$' \
  env WORK="$bad/scan_enable_held" SDC="$bad/spe_shift_held.sdc" "${scan_enable[@]}"
expect_failure scan_enable_blanket '^  false path [0-9]+ \(spe_shift_blanket\.sdc\) cuts setup paths that do not start at the scan enable$' \
  env WORK="$bad/scan_enable_blanket" SDC="$bad/spe_shift_blanket.sdc" "${scan_enable[@]}"

# scan chains: the top's final database with the first serving-state flop's
# scan multiplexer left out, and with the hold-off of the serving-state flops'
# clear left out
for case in mux hold; do
  cat > "$bad/scan_$case.tcl" << EOF
read_db $top_final/6_final.odb
set block [ord::get_db_block]
if {"$case" eq "mux"} {
  set cell [\$block findInst scan_clear_mux_0]
  set data [[\$cell findITerm A1] getNet]
  set pin D
} else {
  set cell [\$block findInst scan_clear_hold_0]
  set data [[\$cell findITerm A] getNet]
  set pin RESETN
}
set moved 0
foreach term [[[\$cell findITerm Y] getNet] getITerms] {
  if {[[\$term getMTerm] getName] eq \$pin} {
    \$term disconnect
    \$term connect \$data
    incr moved
  }
}
if {!\$moved} {
  error "no \$pin pin on the output of [\$cell getName]"
}
write_db $bad/spe_scan_$case.odb
EOF
  openroad -no_init -exit "$bad/scan_$case.tcl" > "$bad/scan_$case.log" 2>&1 || { echo "scan_$case: the edit failed"; exit 1; }
done
floorplan_top=(env BLOCK=spe OUT="$top_final" NUM_CORES="$threads" openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl)
expect_failure scan_mux '^FAIL scan: u_reg_block\.serving_\S+ is a DFFASRHQN\S+ with no scan multiplexer on scan_en$' \
  env SCAN_DATABASE="$bad/spe_scan_mux.odb" "${floorplan_top[@]}"
expect_failure scan_hold '^FAIL scan: u_reg_block\.serving_\S+/RESETN is not held off by scan_en$' \
  env SCAN_DATABASE="$bad/spe_scan_hold.odb" "${floorplan_top[@]}"

echo "$survivors checks did not fail on their bad input"
exit $((survivors > 0))
