source flow/lib/setup.tcl

read_database $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

# the extracted wires, one file for both corners as in the finish
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco.before.rpt

# each signal net's pins and their cells' places, to find the nets that the
# repair changes
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The repair moves and adds cells among routed ones, so the fill comes out
# first and the global routes stay incremental.
remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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

# Tile inputs over the view's transition. The tiles stand over every layer the
# top routes, so a net from the west strip to an east tile runs up the strip,
# along a row channel and down the channel between the columns: net24592 into
# u_lane_7/c0[26] had 34 fF of wire and 374 ps of slew at the pin on the global
# route's estimate, and repair put its buffers on the straight line over the
# west tile, which the legalizer moved back to the strip. Each such pin gets a
# buffer beside it and, where its driver lies west of the channel between the
# columns, another where that channel meets the nearest row channel.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lanes $inst
  }
}
set east_min [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] xMin}]]
set west_max [tcl::mathfunc::max {*}[lmap inst $lanes {
  expr {[[$inst getBBox] xMin] < $east_min ? [[$inst getBBox] xMax] : 0}
}]]
set channel_x [expr {($west_max + $east_min) / 2}]
set row_channels {}
set rows [lsort -unique -integer [lmap inst $lanes {[$inst getBBox] yMin}]]
set tops [lsort -unique -integer [lmap inst $lanes {[$inst getBBox] yMax}]]
for {set row 1} {$row < [llength $rows]} {incr row} {
  lappend row_channels [expr {([lindex $tops [expr {$row - 1}]] + [lindex $rows $row]) / 2}]
}
set slew_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc buffer_ahead {iterm name x y} {
  global block slew_buffer
  set inst [odb::dbInst_create $block $slew_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  set net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {int($x - [$slew_buffer getWidth] / 2)}] [expr {int($y - [$slew_buffer getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}
set stream [open $out/5_3_eco.before.rpt]
set slew_pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_lane_[0-9]+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> tile pin]} {
    lappend slew_pins $tile $pin
  }
}
close $stream
set slew_buffers 0
set channel_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach {tile pin} $slew_pins {
  set iterm [[$block findInst $tile] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 10 * $dbu} {
    continue
  }
  set beside [buffer_ahead $iterm tile_slew_$slew_buffers [expr {$x - 2 * $dbu - [$slew_buffer getWidth] / 2}] $y]
  incr slew_buffers
  if {[[[$block findInst $tile] getBBox] xMin] == $east_min && $driver_x < $channel_x} {
    set nearest [lindex [lsort -real -index 1 [lmap channel $row_channels {list $channel [expr {abs($channel - $y)}]}]] 0 0]
    buffer_ahead [$beside findITerm A] tile_slew_$slew_buffers $channel_x $nearest
    incr slew_buffers
    incr channel_buffers
  }
}
utl::info FLW 185 "[expr {[llength $slew_pins] / 2}] tile inputs over the views' transition, $slew_buffers buffers, $channel_buffers of them where the column channel meets a row channel"

# port budgets follow the mean clock arrival, as sign-off reads them
read_constraints func
set_dont_use $dont_use

# Slews and loads first, then setup and hold on the extracted wires; the global
# route's repair was 37 ps optimistic on clock-gate enables. The nets that the
# repair makes get the wire-load estimate (EST-0027), and in spe_closure two
# hold buffers on the port halo_xp_valid that the estimate let through took
# 104 ps on the routed wires and missed setup by 32 ps at SS, where the path
# had had 72 ps. Hold repair here therefore keeps 50 ps of setup.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -setup_margin 50 -hold_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move: the others are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# fill again, then the new and changed nets and those of the router's
# leftover violations lose their wires and are routed again
set fill_cells {}
foreach flavour $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect

set after [net_shapes]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set leftovers {}
set stream [open $out/5_2_route.drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {$name ni {VDD VSS}} {
    lappend leftovers $name
  }
}
close $stream
# Detailed routing from the routed database, with only the changed nets' wires
# removed, read zero-length segments on some 8,000 other nets (Error2: bp.y()
# >= ep.y()), counted three million violations in its first pass and stopped on
# a connectivity break. Every signal wire is therefore removed, the global
# routes kept, and the whole design routed again.
set rerouted 0
if {[llength $changed] || [llength $leftovers]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 180 "[llength $changed] nets changed by the repair, [llength [lsort -unique $leftovers]] in the router's violations, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out/5_3_eco.congestion.rpt

# Detailed routing takes about 30 GB here, so it runs only when the repair
# changed a net.
if {$rerouted == 0} {
  write_db $out/5_3_eco.odb
  exit
}
detailed_route -output_drc $out/5_3_eco.drc.rpt -or_seed 1 -verbose 1
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas
  detailed_route -output_drc $out/5_3_eco.drc.rpt -or_seed 1 -verbose 1
  set antennas [check_antennas]
  incr round
}
if {![design_is_routed]} {
  utl::error FLW 181 "$design has unrouted nets after the routed repair"
}
global_connect
write_db $out/5_3_eco.odb
