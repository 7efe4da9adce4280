source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_7_local.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_extracted_apart 5_7_local.odb 5_8_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_8_eco.before.rpt

# guides for every routed net, since the whole design is routed again after
# this repair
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

# SRAM leaves at the pin
# The leaf buffer of an SRAM behind a clock gate was placed at the macro's
# centre and legalized beside its edge, up to 45 um from the clock pin, which
# read 91.9 ps of slew at SS in run register_reset. It moves beside the pin.
set sram_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "lane"} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  set leaf [$driver getInst]
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 10 * $dbu} {
    continue
  }
  set box [$inst getBBox]
  set master [$leaf getMaster]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set leaf_x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set leaf_x [expr {[$box xMax] + 2 * $dbu}]
  }
  $leaf setLocation $leaf_x [expr {$y - [$master getHeight]}]
  dict unset masters [$leaf getName]
  incr sram_leaves
}
utl::info FLW 210 "$sram_leaves SRAM clock leaves moved beside their pins"

# tile inputs over the views' transition
set stream [open $out/5_8_eco.before.rpt]
set slew_pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_lane_[0-9]+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> tile pin]} {
    lappend slew_pins $tile $pin
  }
}
close $stream
lassign [buffer_tile_inputs $slew_pins tile_input_whole] slew_buffers channel_buffers
utl::info FLW 211 "[expr {[llength $slew_pins] / 2}] tile inputs over the views' transition, $slew_buffers buffers, $channel_buffers of them where the column channel meets a row channel"

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -setup_margin 20 -hold_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Long nets near the slew limit
# The repair's estimate saw no miss on the nets of two wire buffers that run
# almost all on M3 and M4, and after a whole routing a BUFx16f drove 411 ps
# into place17020/A, about 100 um away (trial of run whole_route). Loads over
# 80% of the kit's 320 ps, at least 40 um from their driver, move to a buffer
# halfway between the driver and their centroid.
set split_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_slew 256
set split_distance [expr {40 * $dbu}]
set splits 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $split_distance} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$pin eq ""} {
      utl::error FLW 215 "no pin $name in the timer"
    }
    if {[get_property $pin slew_max] > $split_slew} {
      lappend far $iterm $x $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach {iterm x y} $far {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $far] / 3}]
  set x [expr {($driver_x + $sum_x / $count) / 2}]
  set y [expr {($driver_y + $sum_y / $count) / 2}]
  set name slew_split_$splits
  set inst [odb::dbInst_create $block $split_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach {iterm x_load y_load} $far {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {int($x - [$split_buffer getWidth] / 2)}] [expr {int($y - [$split_buffer getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  utl::report "[$net getName]: $count loads over $split_slew ps behind $name"
  incr splits
}
utl::info FLW 216 "$splits long nets split by a buffer"

legalize_changed $masters
place_fill
unroute_changed $before $places "" 5_8_eco

# Every signal wire goes, and the router takes the whole design on these
# guides. The local routings before held the other nets as shapes of special
# nets, against which the router keeps no end-of-line or corner spacing, and
# left about 500 markers in run register_reset.
set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    if {![llength [$net getGuides]]} {
      guides_from_wire $net
    }
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 212 "$unrouted signal nets unrouted for the whole routing"
write_db $out/5_8_eco.odb
