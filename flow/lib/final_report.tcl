source flow/lib/setup.tcl

read_database $out/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/final/${design}_$corner.spef
}
set ::clock_tree_built 1
read_constraints func 0
set report $out/6_final.rpt

# worst paths at each corner on the extracted wires
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/6_final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/6_final.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final.electrical.rpt

# The clock slew limit is the kit's 60 ps at every pin of the tree, from the
# clock port through buffers and gates to the flops' clock pins.
set clock_slew_limit 60.0
set clock_pins {}
set nets [list [[ord::get_db_block] findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      lappend clock_pins [$inst getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend nets $output
    }
  }
}
set clock_slew_worst 0.0
set clock_slew_misses {}
foreach name $clock_pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clock_slew_worst [expr {max($clock_slew_worst, $slew)}]
  if {$slew > $clock_slew_limit} {
    lappend clock_slew_misses [format "%s %.1f" $name $slew]
  }
}
set file [open $out/6_final.clock_slew.rpt w]
puts $file [join $clock_slew_misses "\n"]
close $file

# insertion and skew over every flop, each corner
set latencies [dict get [::clock_arrival::latencies] clk]
set file [open $report w]
puts $file [format "level %s" $level]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [expr {1e12 * [dict get $corners $corner]}]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $file [format "insertion_%s_ps %.1f %.1f" $corner $earliest $latest]
  puts $file [format "skew_%s_ps %.1f" $corner [expr {$latest - $earliest}]]
}
puts $file [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $file [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $file [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $file [format "clock_pins %d" [llength $clock_pins]]
puts $file [format "clock_slew_worst_ps %.1f" $clock_slew_worst]
puts $file [format "clock_slew_misses %d" [llength $clock_slew_misses]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.1f" $area]
close $file

# the own checks' runner judges the misses against the pending list
if {[llength $clock_slew_misses]} {
  utl::warn FLW 150 "[llength $clock_slew_misses] clock pins over $clock_slew_limit ps, listed in 6_final.clock_slew.rpt"
}
