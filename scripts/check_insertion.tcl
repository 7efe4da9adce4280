# usage: DESIGN=spe NETLISTS="lane.v spe.v" SPEF_SLOW="spe_slow.spef u_lane_*=lane_slow.spef" SPEF_FAST=...
#   sta -no_init -exit scripts/check_insertion.tcl
# A SPEF entry INSTANCES=FILE annotates every instance that INSTANCES matches.
# CORNER=slow or CORNER=fast measures that corner alone.
# TOP_PARASITICS=none lets the design's own nets go without parasitics, which
# only a layout that is not yet routed may ask for.
source flow/lib/platform.tcl
suppress_msg 1212

set insertion_limit 595.0
set skew_limit 100.0
set design $::env(DESIGN)
set corners {slow fast}
set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "required"}]
if {$top_parasitics ni {required none}} {
  error "check_insertion: TOP_PARASITICS is required or none, not $top_parasitics"
}

# With -corner, each read_spef replaces that corner's parasitics instead of
# adding to them, so the top and the copies of a block can't be annotated
# together. Each corner gets a session of its own, where the files add up.
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner $corners {
    set ::env(CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "INSERTION FAIL"
    exit 1
  }
  puts "INSERTION PASS"
  exit 0
}
set corner $::env(CORNER)

# flat netlist at one corner
foreach library [cell_libraries $corner] {
  read_liberty $library
}
foreach name {fakeram_256x128 fakeram7_64x256} {
  read_liberty [macro_library $name $corner]
}
set code [dict get $corner_code $corner]
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${code}_* $name]} {
    error "check_insertion: library $name is not of the $code corner"
  }
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    error "check_insertion: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $design

# a cell without a view is an error once it connects to anything (taps don't)
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes]} {
  error "check_insertion: instances without a netlist or a library: [llength $boxes], first [lindex $boxes 0]"
}
set blocks {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend blocks [get_full_name $cell]
  }
}

# parasitics of the corner
set variable SPEF_[string toupper $corner]
set entries [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
foreach entry $entries {
  if {[regexp {^([^=]+)=(.+)$} $entry -> pattern file]} {
    set instances [get_cells -quiet $pattern]
    if {![llength $instances]} {
      error "check_insertion: SPEF entry $entry matches no instance"
    }
  } else {
    set file $entry
    set instances {}
    if {$top_parasitics eq "none"} {
      error "check_insertion: TOP_PARASITICS=none and a SPEF for $design, $file"
    }
  }
  if {![file readable $file]} {
    error "check_insertion: no SPEF $file"
  }
  if {[llength $instances]} {
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $file
    }
  } else {
    read_spef $file
  }
}

# Every driver must be annotated. Without the design's own parasitics, a driver
# may lack them only where its net passes through the design's own level.
proc through_top {name} {
  global blocks
  set head [lindex [split $name /] 0]
  if {$head ni $blocks || [string first / $name] < 0} {
    return 1
  }
  set net [get_nets -of_objects [get_pins $name]]
  return [llength [get_pins -quiet [get_full_name $net]]]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set found [dict create]
set drivers [dict create]
set section ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [lindex $kind 0]
    dict set found $section $count
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    dict set drivers $driver [list $driver]
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially"} {
    dict lappend drivers $driver $load
  } elseif {$line ne ""} {
    error "check_insertion: unparsed line in the annotation report: $line"
  }
}
if {[dict size $found] != 2 || [dict get $found unannotated] + [dict get $found partially] != [dict size $drivers]} {
  error "check_insertion: the annotation report's counts don't match its lists"
}
set refused {}
dict for {driver pins} $drivers {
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
if {[llength $refused]} {
  error "check_insertion: drivers without parasitics at $corner: [llength $refused], first [lindex $refused 0]"
}
if {$top_parasitics eq "none"} {
  puts "note: $design's own wires have no parasitics at $corner ([dict size $drivers] drivers), so they count as ideal; this run does not judge them"
}

# clocks at the block pins as the port limits drive them, functional mode, no derate
create_clock -name clk -period 1111 [get_ports clk]
if {[llength [get_ports -quiet reg_clk]]} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -quiet {clk reg_clk}]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# every flop and SRAM clock pin, the tiles' own included
set sinks [all_registers -clock_pins -edge_triggered]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach macro $macros {
  lappend sinks [get_pins [get_full_name $macro]/clk]
}
set sinks [lsort -unique $sinks]
puts "$corner: [llength $sinks] clock sinks, [llength $macros] of them SRAM clock pins"

# Rising arrival at each sink by clock, early and late, read from the path tags
# ("index scene ^max clock ^ ...").
sta::find_timing_cmd 1
set arrivals [dict create]
set unreached {}
foreach sink $sinks {
  set times [dict create]
  foreach vertex [$sink vertices] {
    foreach min_max {max min} {
      set iterator [$vertex path_iterator rise $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        lassign [$path tag] index scene edge clock clock_edge
        if {$clock_edge ne "^"} {
          error "check_insertion: unexpected path tag [$path tag] at [get_full_name $sink]"
        }
        dict lappend times $clock [expr {1e12 * [$path arrival]}]
      }
      $iterator finish
    }
  }
  if {![dict size $times]} {
    lappend unreached [get_full_name $sink]
  }
  dict for {clock values} $times {
    dict lappend arrivals $clock [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [get_full_name $sink]]
  }
}

set failed 0
if {[llength $unreached]} {
  puts "$corner: no clock reaches [llength $unreached] of the sinks, first [lindex $unreached 0]"
  set failed 1
}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  if {![dict exists $arrivals $clock]} {
    puts "$corner $clock: no sink reached"
    set failed 1
    continue
  }
  set sink_times [lsort -index 2 [dict get $arrivals $clock]]
  lassign [lindex [lsort -real -index 0 $sink_times] 0] earliest - earliest_sink
  lassign [lindex [lsort -real -index 1 $sink_times] end] - latest latest_sink
  set total 0.0
  foreach item $sink_times {
    set total [expr {$total + ([lindex $item 0] + [lindex $item 1]) / 2}]
  }
  set mean [expr {$total / [llength $sink_times]}]
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict miss
    set failed 1
  }
  puts [format "%s %s: insertion %.1f to %.1f ps, mean %.1f (limit %.0f), skew %.1f ps (limit %.0f) over %d sinks, %s" \
    $corner $clock $earliest $latest $mean $insertion_limit $skew $skew_limit [llength $sink_times] $verdict]
  puts "  earliest $earliest_sink, latest $latest_sink"
}
exit $failed
