# usage: CORNER=slow MODE=func OUT=build/flat_timing NETLISTS="lane.v spe.v"
#   SPEF="spe_slow.spef u_lane_*=lane_slow.spef" sta -no_init -exit scripts/flat_timing.tcl
# A SPEF entry INSTANCES=FILE annotates every instance that INSTANCES matches.
# TOP_PARASITICS=none lets the top's own nets go without parasitics, which only
# a layout that is not yet routed may ask for.
source flow/lib/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "required"}]
if {$top_parasitics ni {required none}} {
  error "flat_timing: TOP_PARASITICS is required or none, not $top_parasitics"
}
file mkdir $out/liberty

set lines {}
proc record {line} {
  global lines
  lappend lines $line
  puts $line
}

# The kit's clock gates give their clock's fall a condition on the enables, and
# a condition that holds disables the gate's default arc, so with the scan
# enable high in shift mode no rising edge would pass the gate. Read a copy
# without that condition, as sign-off does.
proc timer_view {file} {
  global out
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $file
  }
  # sessions of other modes write the same copy at the same time
  set copy $out/liberty/[file tail $file]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# one corner a session, so that no view of another corner takes part
foreach library [cell_libraries $corner] {
  read_liberty [timer_view $library]
}
foreach name {fakeram_256x128 fakeram7_64x256} {
  read_liberty [macro_library $name $corner]
}
set code [dict get $corner_code $corner]
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${code}_* $name]} {
    error "flat_timing: library $name is not of the $code corner"
  }
}

# both levels' netlists, linked flat
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    error "flat_timing: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design spe

# a cell without a view is an error once it connects to anything (taps don't)
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes]} {
  error "flat_timing: instances without a netlist or a library: [llength $boxes], first [lindex $boxes 0]"
}
set tiles [get_cells -filter "ref_name == lane" *]
set tile_names [lmap tile $tiles {get_full_name $tile}]
if {![llength $tiles]} {
  error "flat_timing: no instance of lane in spe"
}

# the tile a pin or net name lies in, or spe for the top's own
proc level_of {name} {
  global tile_names
  set head [lindex [split $name /] 0]
  return [expr {$head in $tile_names && [string first / $name] > 0 ? $head : "spe"}]
}

proc read_parasitics {} {
  global top_parasitics
  foreach entry $::env(SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> pattern file]} {
      set instances [get_cells -quiet $pattern]
      if {![llength $instances]} {
        error "flat_timing: SPEF entry $entry matches no instance"
      }
    } else {
      set file $entry
      set instances {}
      if {$top_parasitics eq "none"} {
        error "flat_timing: TOP_PARASITICS=none and a SPEF for the top, $file"
      }
    }
    if {![file readable $file]} {
      error "flat_timing: no SPEF $file"
    }
    if {[llength $instances]} {
      foreach instance $instances {
        read_spef -path [get_full_name $instance] $file
      }
    } else {
      read_spef $file
    }
  }
}

# Every driver must be annotated. Without the top's parasitics, a driver may
# lack them only where its net passes through the top, which that file covers.
proc through_top {name} {
  if {[level_of $name] eq "spe"} {
    return 1
  }
  set net [get_nets -of_objects [get_pins $name]]
  return [llength [get_pins -quiet [get_full_name $net]]]
}

proc check_annotation {} {
  global top_parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set found [dict create]
  set drivers [dict create]
  set section ""
  foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [lindex $kind 0]
      dict set found $section $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
      dict set drivers $driver [list $section [list $driver]]
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially"} {
      dict set drivers $driver [list $section [list {*}[lindex [dict get $drivers $driver] 1] $load]]
    } elseif {$line ne ""} {
      error "flat_timing: unparsed line in the annotation report: $line"
    }
  }

  set listed [dict create unannotated 0 partially 0]
  set refused {}
  dict for {driver entry} $drivers {
    lassign $entry kind pins
    dict incr listed $kind
    set allowed 0
    if {$top_parasitics eq "none"} {
      foreach pin $pins {
        if {[through_top $pin]} {
          set allowed 1
          break
        }
      }
    }
    if {!$allowed} {
      lappend refused $driver
    }
  }
  if {[dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated]
      || [dict get $found partially] != [dict get $listed partially]} {
    error "flat_timing: the annotation report's counts don't match its lists"
  }
  if {[llength $refused]} {
    error "flat_timing: drivers without parasitics: [llength $refused], first [lindex $refused 0]"
  }
  return [dict size $drivers]
}

read_parasitics
set unannotated [check_annotation]
record "flat timing of spe, mode $mode, corner $corner ($code cells, typical SRAM views)"
record "[llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances, parasitics from $::env(SPEF)"
if {$top_parasitics eq "none"} {
  record "note: the top's own wires have no parasitics ($unannotated drivers), so they count as ideal; this run does not judge them"
}

# the mode's constraints as sign-off reads them, with the wires already known to the clock arrival
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/spe_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A set_load after the first arrival query stays unseen until the parasitics are read again.
read_parasitics

# worst path to each endpoint, as {slack_ps endpoint startpoint endpoint_pin}
proc endpoint_paths {min_max count args} {
  set found {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 {*}$args] {
    set start [[[$end path] start_path] pin]
    lappend found [list [expr {1e12 * [$end slack]}] [get_full_name [$end pin]] [get_full_name $start] [$end pin]]
  }
  return [lsort -real -index 0 [lsort -index 1 $found]]
}

proc count_failing {paths} {
  set count 0
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      incr count
    }
  }
  return $count
}

proc path_line {path} {
  lassign $path slack endpoint startpoint
  return [format "  %8.1f  %s to %s" $slack $startpoint $endpoint]
}

# the stall and operand pins of every tile
set flag_pins {}
set operand_pins {}
set enable_pins {}
set expected [dict create]
foreach tile $tile_names {
  set pins [get_pins $tile/flag_next\[*\]]
  lappend flag_pins {*}$pins
  dict set expected "stall to flags" $tile [llength $pins]
  set pins [get_pins [lmap port {u xm xp ym yp zm zp c0 c1} {string cat $tile/$port {[*]}}]]
  lappend operand_pins {*}$pins
  dict set expected operands $tile [llength $pins]
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" $tile/*] -filter "lib_pin_name == ENA"]
  lappend enable_pins {*}$pins
  dict set expected "stall to enables" $tile [llength $pins]
}

# From the top's flag logic into every tile's flag copies, and from those
# copies through the tile's stall decode to each stage clock gate's enable.
set groups [dict create]
foreach min_max {max min} {
  dict set groups "stall to flags" $min_max [endpoint_paths $min_max 100000 -through $flag_pins]
}
set copies [lmap path [dict get $groups "stall to flags" max] {get_cells -of_objects [lindex $path 3]}]
foreach min_max {max min} {
  set paths {}
  if {[llength $copies] && [llength $enable_pins]} {
    set paths [endpoint_paths $min_max 100000 -from $copies -to $enable_pins]
  }
  dict set groups "stall to enables" $min_max $paths
  dict set groups operands $min_max [endpoint_paths $min_max 100000 -through $operand_pins]
}

# per tile: worst slack and failing endpoints at setup and hold
record ""
record [format "%-17s %-9s %9s %7s %9s %7s %9s" group tile "setup ps" failing "hold ps" failing endpoints]
set incomplete {}
dict for {group sides} $groups {
  foreach tile $tile_names {
    set row [format "%-17s %-9s" $group $tile]
    set counts {}
    foreach min_max {max min} {
      set paths [lsearch -all -inline -index 1 -glob [dict get $sides $min_max] $tile/*]
      lappend counts [llength $paths]
      if {[llength $paths]} {
        append row [format " %9.1f %7d" [lindex $paths 0 0] [count_failing $paths]]
      } else {
        append row [format " %9s %7s" - -]
      }
    }
    record "$row [format %9d [lindex $counts 0]]"
    if {[tcl::mathfunc::min {*}$counts] < [dict get $expected $group $tile]} {
      lappend incomplete "$group $tile: [tcl::mathfunc::min {*}$counts] endpoints for [dict get $expected $group $tile] pins"
    }
  }
}

# worst few of each group
dict for {group sides} $groups {
  foreach min_max {max min} check {setup hold} {
    record ""
    record "worst $group paths, $check (ps)"
    foreach path [lrange [dict get $sides $min_max] 0 2] {
      record [path_line $path]
    }
  }
}

# the whole design
set failed 0
record ""
foreach min_max {max min} check {setup hold} {
  set worst [lrange [endpoint_paths $min_max 3 -sort_by_slack] 0 2]
  set failing [sta::endpoint_violation_count $min_max]
  if {![llength $worst]} {
    lappend incomplete "no $check path at all"
    continue
  }
  record [format "%s: worst %.1f ps, %d failing endpoints" $check [lindex $worst 0 0] $failing]
  foreach path $worst {
    record [path_line $path]
  }
  if {$failing || [lindex $worst 0 0] < 0} {
    set failed 1
  }
}

record ""
foreach line $incomplete {
  record "incomplete: $line"
}
if {[llength $incomplete]} {
  set verdict "FLAT TIMING FAIL: incomplete"
} elseif {$failed} {
  set verdict "FLAT TIMING FAIL"
} else {
  set verdict "FLAT TIMING PASS"
}
record $verdict
set channel [open $out/flat_${mode}_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
exit [expr {$verdict ne "FLAT TIMING PASS"}]
