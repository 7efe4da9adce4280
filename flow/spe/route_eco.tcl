source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

read_extracted_apart 5_2_route.odb 5_3_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco.before.rpt

# The repair moves and adds cells among routed ones, so the fill comes out
# first and the global routes stay incremental.
remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters [cell_masters]
set places [cell_places]

# The tiles' clock pins against each other and against the top's flops, on the
# extracted wires at SS. The tree's delay buffers were set on the placement
# estimate, and in spe_closure the routed pins spread over 72 ps (338 to 411
# ps), with the tiles' flops 488 to 598 ps against the top's 520 to 574 ps.
# Each tile's flops come 149 to 187 ps after its pin at SS, mean 161 ps (flat
# timing of spe_closure). Delay buffers go ahead of each early tile's buffer,
# to within half a step of a common target, and ahead of the root when the
# tiles come late; the number at the root is the one, of none to six, that
# leaves the least spread over all flops with the latest at most 590 ps.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 20e-12
set lane_early 149e-12
set lane_late 187e-12
set lane_mean 161e-12
set insertion_goal 590e-12
proc slow_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set found [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  return $found
}
proc flat_band {} {
  global lane_early lane_late
  set tile_pins {}
  set top_times {}
  dict for {iterm time} [slow_arrivals] {
    if {[[[$iterm getInst] getMaster] getName] eq "lane"} {
      dict set tile_pins [[$iterm getInst] getName] $time
    } else {
      lappend top_times $time
    }
  }
  set pins [dict values $tile_pins]
  set low [expr {min([tcl::mathfunc::min {*}$top_times], [tcl::mathfunc::min {*}$pins] + $lane_early)}]
  set high [expr {max([tcl::mathfunc::max {*}$top_times], [tcl::mathfunc::max {*}$pins] + $lane_late)}]
  return [list $tile_pins $top_times $low $high]
}
proc delay_ahead {iterm name} {
  global block delay_cell
  set inst [odb::dbInst_create $block $delay_cell $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {$x - [$delay_cell getWidth]}] [expr {$y - [$delay_cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
}
lassign [flat_band] tile_pins top_times low high
set top_low [tcl::mathfunc::min {*}$top_times]
set top_high [tcl::mathfunc::max {*}$top_times]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
set tile_late [tcl::mathfunc::max {*}[dict values $tile_pins]]
utl::info FLW 182 [format "clock at SS before: tile pins %s ps, top flops %.1f to %.1f ps, all flops %.1f to %.1f ps" \
  [join [lmap {name time} $tile_pins {format "%s %.1f" $name [expr {1e12 * $time}]}] ", "] \
  [expr {1e12 * $top_low}] [expr {1e12 * $top_high}] [expr {1e12 * $low}] [expr {1e12 * $high}]]
set best ""
for {set root_steps 0} {$root_steps <= 6} {incr root_steps} {
  set shift [expr {$root_steps * $delay_step}]
  set target [expr {max($tile_late, $top_mean + $shift - $lane_mean)}]
  set counts {}
  set pins {}
  dict for {name time} $tile_pins {
    set count [expr {int(($target - $time) / $delay_step + 0.5)}]
    dict set counts $name $count
    lappend pins [expr {$time + $count * $delay_step}]
  }
  set plan_low [expr {min($top_low + $shift, [tcl::mathfunc::min {*}$pins] + $lane_early)}]
  set plan_high [expr {max($top_high + $shift, [tcl::mathfunc::max {*}$pins] + $lane_late)}]
  set spread [expr {$plan_high - $plan_low}]
  set fits [expr {$plan_high <= $insertion_goal}]
  if {$best eq "" || ($fits && (![lindex $best 0] || $spread < [lindex $best 1]))
      || (!$fits && ![lindex $best 0] && $plan_high < [lindex $best 3])} {
    set best [list $fits $spread $plan_low $plan_high $root_steps $counts]
  }
}
lassign $best fits spread plan_low plan_high root_steps counts
set eco_delays 0
dict for {name count} $counts {
  set tile_buffer [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set pin [[$tile_buffer getInst] findITerm A]
  for {set step 0} {$step < $count} {incr step} {
    delay_ahead $pin clock_delay_eco_$eco_delays
    incr eco_delays
  }
}
set root_pin [[$block findInst clock_root] findITerm A]
for {set step 0} {$step < $root_steps} {incr step} {
  delay_ahead $root_pin clock_delay_eco_$eco_delays
  incr eco_delays
}
utl::info FLW 183 [format "%d delay buffers: %d ahead of the root, tiles %s; planned flops %.1f to %.1f ps" \
  $eco_delays $root_steps [join [lmap {name count} $counts {format "%s %d" $name $count}] ", "] \
  [expr {1e12 * $plan_low}] [expr {1e12 * $plan_high}]]
lassign [flat_band] tile_pins top_times low high
utl::info FLW 184 [format "clock at SS after, new nets on the wire-load estimate: tile pins %s ps, top flops %.1f to %.1f ps, all flops %.1f to %.1f ps" \
  [join [lmap {name time} $tile_pins {format "%s %.1f" $name [expr {1e12 * $time}]}] ", "] \
  [expr {1e12 * [tcl::mathfunc::min {*}$top_times]}] [expr {1e12 * [tcl::mathfunc::max {*}$top_times]}] \
  [expr {1e12 * $low}] [expr {1e12 * $high}]]

# tile inputs over the views' transition before the repair
set stream [open $out/5_3_eco.before.rpt]
set slew_pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_lane_[0-9]+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> tile pin]} {
    lappend slew_pins $tile $pin
  }
}
close $stream
lassign [buffer_tile_inputs $slew_pins tile_slew] slew_buffers channel_buffers
utl::info FLW 185 "[expr {[llength $slew_pins] / 2}] tile inputs over the views' transition, $slew_buffers buffers, $channel_buffers of them where the column channel meets a row channel"

# port budgets follow the mean clock arrival, as sign-off reads them
read_constraints func
set_dont_use $dont_use

# Slews and loads first, then setup and hold on the extracted wires; the global
# route's repair was 37 ps optimistic on clock-gate enables. The nets that the
# repair makes get the wire-load estimate (EST-0027), and in spe_closure two
# hold buffers on the port halo_xp_valid that the estimate let through took
# 104 ps on the routed wires and missed setup by 32 ps at SS, where the path
# had had 72 ps. Hold repair here therefore keeps 50 ps of setup. The slew
# margin of 20% leaves room for the routed wires of the new nets, since a
# margin of 10% left a data pin at 318.6 ps against the kit's 320 in release
# 1.0.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -setup_margin 50 -hold_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

legalize_changed $masters
place_fill
unroute_changed $before $places $out/5_2_route.drc.rpt 5_3_eco
write_db $out/5_3_eco.odb
