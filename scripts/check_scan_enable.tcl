# usage: BLOCK=spe OUT=build/flow/spe NUM_CORES=4 WORK=build/signoff_checks/scan_enable \
#   openroad -threads 4 -no_init -exit scripts/check_scan_enable.tcl
# STAGE=final (the default) reads 6_final.odb and the flow's SPEF at each
# corner with propagated clocks. STAGE=cts and STAGE=place read 4_cts.odb or
# 3_place.odb with placement parasitics, the latter with ideal clocks, which
# only a layout that is not yet routed may ask for. DATABASE and SDC replace the
# stage's database and the level's shift constraints.
source flow/lib/setup.tcl

set work $::env(WORK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set databases [dict create final 6_final.odb cts 4_cts.odb place 3_place.odb]
if {![dict exists $databases $stage]} {
  error "check_scan_enable: STAGE is final, cts or place, not $stage"
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/[dict get $databases $stage]"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $sdc_files shift]}]
set corners {slow fast}
set inputs [list $database $sdc]
foreach corner $corners {
  foreach name $blocks {
    lappend inputs [block_library $name $corner]
  }
  if {$stage eq "final"} {
    lappend inputs $out/final/${design}_$corner.spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    error "check_scan_enable: no file $file"
  }
}
file mkdir $work/liberty

# The kit's clock gates give their clock's fall a condition on the enables, and
# a condition that holds disables the gate's default arc, so a gate whose SE is
# held at 1 would pass no rising edge. Read copies without that condition, as
# sign-off does, so that every flop keeps its clock.
proc timer_view {file} {
  global work
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $file
  }
  set copy $work/liberty/[file tail $file]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
rename cell_libraries kit_cell_libraries
proc cell_libraries {corner} {
  return [lmap file [kit_cell_libraries $corner] {timer_view $file}]
}
read_database $database $corners

# the scan enable's pins, found before any constant is set
set scan_enable [get_ports $scan_enable]
set scan_enable_name [get_full_name $scan_enable]
set reached [get_fanout -from $scan_enable -endpoints_only -flat]
set cone [get_fanout -from $scan_enable -flat]

# parasitics
if {$stage eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner $out/final/${design}_$corner.spef
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Every false path is recorded as the constraints give it, so that the paths
# that it removes can be judged. The timer parses each frame's command as a
# list to name an exception's file and line, so the wrapper holds no {*}.
set false_paths {}
rename ::set_false_path ""
proc ::set_false_path {args} {
  lappend ::false_paths [list [file tail [info script]] $args]
  set command [linsert $args 0 ::sta::set_false_path]
  uplevel 1 $command
}

# the shift constraints as sign-off reads them
source /opt/signoff/sdc.tcl
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set clocks [lmap clock [all_clocks] {get_name $clock}]

# Paths from the scan enable's budget on each clock to the pins of that clock,
# checked at setup and hold by the pin's cell, as {pin slack_ps}. The searches
# come before any pin's clocks are read, because after that the first search
# from a clock found no path at all.
set timed [dict create]
set under [dict create]
foreach corner $corners {
  foreach clock $clocks {
    foreach min_max {max min} {
      set found [dict create]
      foreach end [find_timing_paths -from [get_clocks $clock] -through $scan_enable -to [get_clocks $clock] \
          -path_delay $min_max -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_check]} {
          dict set found [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]
        }
      }
      dict set timed $corner $clock $min_max $found
    }
  }

  # every path from the scan enable, crossings and bounds too
  foreach min_max {max min} {
    set failing {}
    foreach end [find_timing_paths -from $scan_enable -path_delay $min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      if {[$end slack] < 0} {
        lappend failing [get_full_name [$end pin]]
      }
    }
    dict set under $corner $min_max $failing
  }
}

set failures {}
proc fail {line} {
  global failures
  lappend failures $line
  puts $line
}

proc first {names} {
  return "[llength $names], first [lindex [lsort $names] 0]"
}

puts "scan enable of $design in shift mode, $database ($stage), constraints $sdc"

# Every driver on the scan enable's nets must have its extracted wire.
if {$stage eq "final"} {
  set cone_names [dict create $scan_enable_name 1]
  foreach pin $cone {
    dict set cone_names [get_full_name $pin] 1
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set missing {}
  foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
      continue
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
      if {[dict exists $cone_names $driver]} {
        lappend missing $driver
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      continue
    } elseif {$line ne ""} {
      fail "unparsed line in the annotation report: $line"
    }
  }
  if {[llength $missing]} {
    fail "drivers on the scan enable's nets without parasitics: [first $missing]"
  }
}

# each pin's clock, from the clock pin of its instance
set domains [dict create]
set kinds [dict create]
set unclocked {}
foreach pin $reached {
  set cell [get_cells -of_objects $pin]
  set pin_clocks {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    lappend pin_clocks {*}[lmap clock [get_property $input clocks] {get_name $clock}]
  }
  set pin_clocks [lsort -unique $pin_clocks]
  set name [get_full_name $pin]
  if {[llength $pin_clocks] != 1} {
    lappend unclocked "$name ([join $pin_clocks {, }])"
    continue
  }
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} {
    set kind "clock gates"
  } elseif {$reference in $blocks} {
    set kind tiles
  } elseif {[string match SDF* $reference]} {
    set kind flops
  } else {
    set kind "other cells"
  }
  dict set domains [lindex $pin_clocks 0] $name 1
  dict incr kinds [lindex $pin_clocks 0],$kind
}
if {![llength $reached]} {
  fail "the scan enable reaches no timing endpoint"
}
if {[llength $unclocked]} {
  fail "scan enable pins without exactly one clock: [first $unclocked]"
}

# Each pin must be timed against its own clock at setup and hold, with slack.
foreach corner $corners {
  set code [dict get $corner_code $corner]
  foreach clock $clocks {
    set pins [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    set parts {}
    foreach kind {flops "clock gates" tiles "other cells"} {
      if {[dict exists $kinds $clock,$kind]} {
        lappend parts "[dict get $kinds $clock,$kind] $kind"
      }
    }
    set line "$code $clock: [dict size $pins] scan enable pins ([join $parts {, }])"
    set details {}
    foreach min_max {max min} check {setup hold} {
      set found [dict get $timed $corner $clock $min_max]
      set untimed {}
      set slacks {}
      foreach name [dict keys $pins] {
        if {[dict exists $found $name]} {
          lappend slacks [dict get $found $name]
        } else {
          lappend untimed $name
        }
      }
      append line "; $check [llength $slacks] timed"
      if {[llength $slacks]} {
        set worst [tcl::mathfunc::min {*}$slacks]
        append line [format ", worst %+.1f ps" $worst]
        set failing 0
        foreach slack $slacks {
          if {$slack < 0} {
            incr failing
          }
        }
        if {$failing} {
          lappend details "  $code $clock $check under 0 ps: $failing"
        }
      }
      if {[llength $untimed]} {
        lappend details "  $code $clock $check untimed: [first $untimed]"
      }
    }
    puts $line
    if {![dict size $pins]} {
      fail "  $code $clock: no scan enable pin on this clock"
    }
    foreach detail $details {
      fail $detail
    }
  }
  foreach min_max {max min} check {setup hold} {
    set failing [dict get $under $corner $min_max]
    if {[llength $failing]} {
      fail "  $code $check paths from the scan enable under 0 ps: [first $failing]"
    }
  }
}

# names of objects, with the kind of any that is not a port
proc object_names {objects} {
  set names {}
  foreach object $objects {
    set type [sta::object_type $object]
    lappend names [expr {$type eq "Port" ? [get_full_name $object] : "$type [get_name $object]"}]
  }
  return [lsort -unique $names]
}

# the startpoints of every path through or to the objects
proc startpoints {objects} {
  set names {}
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Pin {lappend pins $object}
      Net {lappend pins {*}[get_pins -of_objects $object]}
      Instance {lappend pins {*}[get_pins -of_objects $object]}
      default {lappend names {*}[object_names [list $object]]}
    }
  }
  if {[llength $pins]} {
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      lappend names [get_full_name $start]
    }
  }
  return [lsort -unique $names]
}

# A false path that cuts setup must remove only paths that start at the scan
# enable: its -from objects are that port alone, or the port is the one
# startpoint of every pin in one of its -through or -to groups.
set cuts 0
set judged 0
set index 0
foreach entry $false_paths {
  lassign $entry file arguments
  incr index
  if {"-hold" in $arguments && "-setup" ni $arguments} {
    continue
  }
  incr cuts
  set groups {}
  set key ""
  foreach argument $arguments {
    if {$key ne ""} {
      if {$key ne "-comment"} {
        lappend groups [list [expr {[string match *from $key] ? "from" : "other"}] $argument]
      }
      set key ""
    } elseif {$argument in {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}} {
      set key $argument
    } elseif {$argument ni {-setup -hold -rise -fall -reset_path}} {
      fail "  false path $index ($file): unparsed argument $argument"
    }
  }
  set scan_enable_only 0
  foreach group $groups {
    lassign $group kind objects
    set names [expr {$kind eq "from" ? [object_names $objects] : [startpoints $objects]}]
    if {$names eq [list $scan_enable_name]} {
      set scan_enable_only 1
    }
  }
  if {$scan_enable_only} {
    incr judged
  } else {
    fail "  false path $index ($file) cuts setup paths that do not start at the scan enable"
  }
}
puts "false paths that cut setup: $cuts, $judged of them only on paths from $scan_enable_name"

if {[llength $failures]} {
  puts "SCAN ENABLE FAIL"
  exit 1
}
puts "SCAN ENABLE PASS"
