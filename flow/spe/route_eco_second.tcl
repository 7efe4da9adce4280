source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_3_local.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

read_extracted_apart 5_3_local.odb 5_4_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_4_eco.before.rpt

# The local routing drops the guides of the nets it holds, and the incremental
# global route gives new ones only to the nets that the repair changes, so in
# the first trial of run spe_power the nets that lost their wires over a
# changed cell had no guides and stayed unrouted. Every routed net without
# guides gets them from its own wire first.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"
      && ![llength [$net getGuides]]} {
    guides_from_wire $net
  }
}

remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters [cell_masters]
set places [cell_places]

# Tile inputs within 30% of the views' transition. In spe_balance the first
# repair judged its new nets on the wire-load estimate, and after the whole
# design was routed again u_lane_7/c0[29] read 214.3 ps at SS, from a BUFx2
# 85 um away that the estimate had left within the limit.
set tile_limit 100
set slew_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 0.7 * $tile_limit} {
      lappend slew_pins [$inst getName] [[$iterm getMTerm] getName]
    }
  }
}
lassign [buffer_tile_inputs $slew_pins tile_input_second] slew_buffers channel_buffers
utl::info FLW 186 "[expr {[llength $slew_pins] / 2}] tile inputs within 30% of the views' transition, $slew_buffers buffers, $channel_buffers of them where the column channel meets a row channel"

# The first repair's setup margin of 10 ps came out at -5.4 ps once its new
# nets were routed, so this one keeps 20 ps, and its slew and load margins are
# 20% for the same reason.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -setup_margin 50 -hold_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

legalize_changed $masters
place_fill
unroute_changed $before $places $out/5_3_local.drc.rpt 5_4_eco
write_db $out/5_4_eco.odb
