source flow/lib/setup.tcl

read_database $out/3_place.odb
read_constraints func 0
estimate_parasitics -placement
set report $out/3_place.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# worst paths at the slow corner, setup then hold with ideal clocks
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/3_place.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $out/3_place.hold.rpt
check_setup -verbose > $out/3_place.check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place.electrical.rpt

# cells by threshold flavour, registers and gates
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$master getName]
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set die [$block getDieArea]

# timing on the placement's wire estimate, before global routing replaces it
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]

# boxes for the placement picture
proc box_line {kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  return [format "%s %.3f %.3f %.3f %.3f" $kind {*}$corners]
}
set file [open $out/3_place.boxes w]
puts $file [box_line die $die]
foreach blockage [$block getBlockages] {
  puts $file [box_line channel [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } elseif {[string match fakeram* $name]} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind block
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $file [box_line $kind [$inst getBBox]]
}
close $file

# congestion at global routing, for the record only
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $out/3_place.congestion.rpt
set text [utl::redirectStringEnd]
set file [open $out/3_place.grt.rpt w]
puts $file $text
close $file
set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow

set file [open $report w]
puts $file [format "level %s" $level]
puts $file [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.1f" $area]
puts $file [format "utilization_pct %.1f" [expr {100.0 * $area / $free_area}]]
puts $file [format "flops %d" $flops]
puts $file [format "clock_gates %d" $gates]
dict for {flavour count} $counts {
  puts $file [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / max(1, $cells)}]]
}
puts $file [format "setup_wns_ps %.1f" $setup_wns]
puts $file [format "setup_tns_ps %.1f" $setup_tns]
puts $file [format "hold_wns_ps %.1f" $hold_wns]
puts $file [format "overflow %d" $overflow]
close $file
