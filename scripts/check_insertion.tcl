# usage: DESIGN=spe NETLISTS="lane.v spe.v" SPEF_SLOW="spe.spef u_lane_*=lane.spef" SPEF_FAST=...
#   sta -no_init -exit scripts/check_insertion.tcl
# A SPEF entry INSTANCES=FILE annotates every instance that INSTANCES matches.
source flow/lib/platform.tcl

set insertion_limit 595.0
set skew_limit 100.0
set design $::env(DESIGN)
set corners {slow fast}

# flat netlist, both corners
define_corners {*}$corners
foreach corner $corners {
  foreach library [cell_libraries $corner] {
    read_liberty -corner $corner $library
  }
  foreach name {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner [macro_library $name $corner]
  }
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $design

set annotated 0
foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "note: no parasitics at $corner, so wires count as ideal there"
    continue
  }
  incr annotated
  foreach entry $::env($variable) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instances file]} {
      foreach instance [get_cells $instances] {
        read_spef -corner $corner -path [get_full_name $instance] $file
      }
    } else {
      read_spef -corner $corner $entry
    }
  }
}
if {$annotated} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "check_insertion: the parasitics leave nets out\n$annotation"
  }
}

# clocks at the block pins as the port limits drive them, functional mode, no derate
create_clock -name clk -period 1111 [get_ports clk]
if {[llength [get_ports -quiet reg_clk]]} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# every flop and SRAM clock pin, the tiles' own included
set sinks [all_registers -clock_pins -edge_triggered]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach macro $macros {
  lappend sinks [get_pins [get_full_name $macro]/clk]
}
set sinks [lsort -unique $sinks]
puts "[llength $sinks] clock sinks, [llength $macros] of them SRAM clock pins"

# Rising arrival at each sink by corner and clock, read from the path tags
# ("index corner ^max clock ^ ..."), because the pin properties merge the corners.
sta::find_timing_cmd 1
set extremes [dict create]
set reached [dict create]
foreach sink $sinks {
  set seen {}
  foreach vertex [$sink vertices] {
    foreach min_max {max min} {
      set iterator [$vertex path_iterator rise $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        lassign [$path tag] index corner edge clock clock_edge
        if {$corner ni $corners || $clock_edge ne "^"} {
          error "check_insertion: unexpected path tag [$path tag] at [get_full_name $sink]"
        }
        if {$corner ni $seen} {
          lappend seen $corner
          dict incr reached $corner
        }
        set arrival [expr {1e12 * [$path arrival]}]
        set key "$corner $clock"
        if {![dict exists $extremes $key]} {
          dict set extremes $key [list $arrival $sink $arrival $sink]
        }
        lassign [dict get $extremes $key] earliest earliest_sink latest latest_sink
        if {$arrival < $earliest} {
          dict set extremes $key [list $arrival $sink $latest $latest_sink]
        } elseif {$arrival > $latest} {
          dict set extremes $key [list $earliest $earliest_sink $arrival $sink]
        }
      }
      $iterator finish
    }
  }
}

set failed 0
foreach corner $corners {
  if {![dict exists $reached $corner] || [dict get $reached $corner] != [llength $sinks]} {
    puts "$corner: a clock reaches [expr {[dict exists $reached $corner] ? [dict get $reached $corner] : 0}] of the sinks"
    set failed 1
  }
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    if {![dict exists $extremes "$corner $clock"]} {
      puts "$corner $clock: no sink reached"
      set failed 1
      continue
    }
    lassign [dict get $extremes "$corner $clock"] earliest earliest_sink latest latest_sink
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict miss
      set failed 1
    }
    puts [format "%s %s: insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %s" \
      $corner $clock $earliest $latest $insertion_limit $skew $skew_limit $verdict]
    puts "  earliest [get_full_name $earliest_sink], latest [get_full_name $latest_sink]"
  }
}

if {$failed} {
  puts "INSERTION FAIL"
  exit 1
}
puts "INSERTION PASS"
