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

# The clock slew limit is the kit's 60 ps at every pin of both trees, from the
# clock ports through buffers and gates to the flops' and macros' clock pins.
# Every pin is listed with its slew at SS and at FF (the late and early slews
# of the two corners), so that the own check judges each one. The trees are the
# same in both modes.
set clock_slew_limit 60.0
set clock_pins {}
foreach clock {clk reg_clk} {
  set root [[ord::get_db_block] findNet $clock]
  if {$root eq "NULL"} {
    if {$clock eq "clk"} {
      utl::error FLW 149 "no net clk for the clock slew report"
    }
    continue
  }
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend clock_pins $clock [$inst getName]/[[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        lappend clock_pins $clock [$inst getName]/$output
        lappend nets [[$inst findITerm $output] getNet]
      }
    }
  }
}
set clock_slew_worst 0.0
set clock_slew_worst_fast 0.0
set clock_slew_misses 0
set file [open $out/6_final.clock_slew.rpt w]
foreach {clock name} $clock_pins {
  set pin [get_pins $name]
  set slow [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set fast [expr {max([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
  set clock_slew_worst [expr {max($clock_slew_worst, $slow)}]
  set clock_slew_worst_fast [expr {max($clock_slew_worst_fast, $fast)}]
  if {$slow > $clock_slew_limit} {
    incr clock_slew_misses
  }
  puts $file [format "%s %s %.1f %.1f" $clock $name $slow $fast]
}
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
puts $file [format "clock_pins %d" [expr {[llength $clock_pins] / 2}]]
puts $file [format "clock_slew_worst_ps %.1f" $clock_slew_worst]
puts $file [format "clock_slew_worst_fast_ps %.1f" $clock_slew_worst_fast]
puts $file [format "clock_slew_misses %d" $clock_slew_misses]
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
if {$clock_slew_misses} {
  utl::warn FLW 150 "$clock_slew_misses clock pins over $clock_slew_limit ps at SS, listed in 6_final.clock_slew.rpt"
}
