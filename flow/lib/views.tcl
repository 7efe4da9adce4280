source flow/lib/setup.tcl

# One corner a session, so that each view gets its own corner's delays. The
# views' constraints have no driving cell, which would be counted into every
# arc of the view.
set corner $::env(CORNER)
read_database $out/6_final.odb $corner
# one set of extraction rules, so the typical view reads the slow corner's file
read_spef $out/final/${design}_[expr {$corner eq "typical" ? "slow" : $corner}].spef
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the tree's own delay stays in the arcs, with no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/final/${design}_$corner.lib

# An input transition in the views' constraints is the most that the level was
# closed against, so each such input carries it as its max_transition, which the
# level above then repairs to.
set limits {}
foreach port [all_inputs -no_clocks] {
  set slew [get_property $port slew_max]
  if {$slew > 0} {
    dict set limits [get_full_name $port] [format %.1f $slew]
  }
}
if {[dict size $limits]} {
  set file $out/final/${design}_$corner.lib
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set pin ""
  set written 0
  set result {}
  foreach line $lines {
    lappend result $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $limits $pin]} {
      lappend result "${indent}max_transition : [dict get $limits $pin];"
      incr written
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
  }
  if {$written != [dict size $limits]} {
    utl::error FLW 170 "max_transition written on $written of [dict size $limits] inputs"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  utl::info FLW 171 "max_transition on $written inputs of the view"
}
