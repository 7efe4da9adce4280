# usage: SIDE=netlist|view LEVEL=spe CORNER=slow VIEWS_SDC=constraints/views/spe.sdc OUT=DIR
#   netlist side: NETLIST=spe.v SPEF=spe_slow.spef BLOCKS="lane_slow.lib" sta -no_init -exit scripts/handoff/port_timing.tcl
#   view side:    LIBERTY=spe_slow.lib TOLERANCE=5 sta -no_init -exit scripts/handoff/port_timing.tcl
# The netlist side times every port of the level's own netlist and writes a
# wrapper of the level's ports. The view side times the same ports through the
# Liberty view alone and compares.
source flow/lib/platform.tcl
suppress_msg 1212

set side $::env(SIDE)
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set stem $out/${level}_$corner
file mkdir $out

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL no file $file"
    puts "LIBERTY READBACK FAIL"
    exit 1
  }
  return $file
}

# port groups as the interface names them
proc group_of {port} {
  regsub {\[[0-9]+\]$} $port {} name
  if {[regexp {^(halo_[a-z]+)_} $name -> link]} {
    return $link
  } elseif {$name in {rst_n reg_rst_n}} {
    return reset
  } elseif {[regexp {^(reg|out|scan)_} $name -> prefix]} {
    return $prefix
  }
  return $name
}

# each port's clock, the first pattern that matches binds
set port_clocks [dict create \
  spe {reg_* reg_clk scan_in\[8\] reg_clk scan_out\[8\] reg_clk * clk} \
  lane {* clk}]

proc clock_of {port} {
  global port_clocks level
  foreach {pattern clock} [dict get $port_clocks $level] {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
}

# the worst slack through a port, which is the worst of the paths that start
# or end there, or none where no path is constrained
proc worst_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  return [format %.1f $slack]
}

# The views' own constraints, as the views were written, and every port at its
# clock's edge with no external delay, so that a slack reads as the port's own
# timing. Outputs carry the specification's 4 fF.
proc constrain {} {
  read_sdc [need $::env(VIEWS_SDC)]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne ""} {
      continue
    }
    set clock [clock_of $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_load 4 [all_outputs]
}

# Each port's worst setup and hold slack, and whether its worst setup path is
# bounded by set_max_delay (the resets and the crossings of the register port).
# A port that case analysis holds is left out.
proc measure {} {
  set table {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne ""} {
      continue
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] ne "X"} {
      continue
    }
    set direction [get_property $port direction]
    set setup [worst_slack $port slack_max]
    set bound no
    if {$setup ne "none"} {
      set ends [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $ends $port -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] && [[lindex $paths 0] is_path_delay]} {
        set bound yes
      }
    }
    lappend table [list $name [group_of $name] $direction $setup [worst_slack $port slack_min] $bound]
  }
  return [lsort -dictionary -index 0 $table]
}

proc write_table {file table} {
  set stream [open $file w]
  puts $stream "port\tgroup\tdirection\tsetup_ps\thold_ps\tmax_delay"
  foreach row $table {
    puts $stream [join $row "\t"]
  }
  close $stream
}

proc read_table {file} {
  set stream [open [need $file]]
  gets $stream
  set table [dict create]
  while {[gets $stream line] >= 0} {
    set row [split $line "\t"]
    dict set table [lindex $row 0] $row
  }
  close $stream
  return $table
}

set_cmd_units -time ps -capacitance fF

if {$side eq "netlist"} {
  foreach library [cell_libraries $corner] {
    read_liberty [need $library]
  }
  if {$level eq "spe"} {
    foreach name {fakeram_256x128 fakeram7_64x256} {
      read_liberty [need [macro_library $name $corner]]
    }
  }
  foreach library $::env(BLOCKS) {
    read_liberty [need $library]
  }
  read_verilog [need $::env(NETLIST)]
  link_design $level
  read_spef [need $::env(SPEF)]
  constrain

  # the parasitics cover every driver
  with_output_to_variable annotation {report_parasitic_annotation}
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
      error "port_timing: no count of $kind drivers in the annotation report"
    }
    if {$count} {
      puts "FAIL netlist: $count $kind drivers"
      puts "LIBERTY READBACK FAIL"
      exit 1
    }
  }

  set table [measure]
  write_table $stem.netlist.tsv $table

  # a wrapper with the level's ports, which links the view in its place
  set buses [dict create]
  set bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      if {![dict exists $buses $bus]} {
        lappend bits $bus
        dict set buses $bus [list $direction $index $index]
      }
      lassign [dict get $buses $bus] direction high low
      dict set buses $bus [list $direction [expr {max($high, $index)}] [expr {min($low, $index)}]]
    } else {
      lappend bits $name
      dict set buses $name [list $direction]
    }
  }
  set stream [open $stem.wrapper.v w]
  puts $stream "module ${level}_view ([join $bits {, }]);"
  foreach name $bits {
    lassign [dict get $buses $name] direction high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    puts $stream "  $direction $range$name;"
  }
  set connections {}
  foreach name $bits {
    lappend connections ".$name\($name\)"
  }
  puts $stream "  $level view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  puts "netlist: [llength $table] ports timed at $corner"
  exit 0
}

# the view side
read_liberty [need $::env(LIBERTY)]
read_verilog [need $stem.wrapper.v]
link_design ${level}_view
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_pins -quiet view/$name] eq ""} {
    fail "view: no pin $name"
  }
}
constrain
set view [measure]
write_table $stem.view.tsv $view
set netlist [read_table $stem.netlist.tsv]
set tolerance $::env(TOLERANCE)

# Per port, the view's slack less the netlist's, positive where the view is
# optimistic. Two kinds are recorded but not judged. A Liberty arc has no early
# delay of its own, so hold at an output reads the latest path. A check arc
# counts the clock's insertion in the view, which set_max_delay
# -ignore_clock_latency leaves out in the netlist.
set groups [dict create]
set figures [dict create]
set judged_checks 0
foreach row $view {
  lassign $row name group direction setup hold
  if {![dict exists $netlist $name]} {
    fail "view: port $name is not in the netlist"
    continue
  }
  set reference [dict get $netlist $name]
  dict unset netlist $name
  set kind [expr {[lindex $reference 5] eq "yes" ? "max_delay" : "clocked"}]
  set key [list $group $direction $kind]
  dict incr groups $key
  foreach check {setup hold} value [list $setup $hold] expected [lrange $reference 3 4] {
    if {$value eq "none" && $expected eq "none"} {
      continue
    }
    if {$value eq "none"} {
      fail "$check: $name has a $expected ps path in the netlist and none in the view"
      continue
    }
    if {$expected eq "none"} {
      fail "$check: $name has a $value ps path in the view and none in the netlist"
      continue
    }
    set difference [expr {$value - $expected}]
    dict lappend figures [list {*}$key $check] [list $difference $expected $value]
    set judged [expr {$check eq "setup" ? $kind eq "clocked" : $direction eq "input"}]
    if {!$judged} {
      continue
    }
    incr judged_checks
    if {abs($difference) > $tolerance} {
      fail [format "%s: %s at %.1f ps in the view, %.1f ps in the netlist, %+.1f ps" $check $name $value $expected $difference]
    }
  }
}
foreach name [dict keys $netlist] {
  fail "view: port $name of the netlist has no pin"
}
if {!$judged_checks} {
  fail "view: no port path to judge"
}

# per group: ports, and for setup and hold the worst slack of each side and the differences' range
puts "corner $corner, tolerance $tolerance ps, view less netlist, $judged_checks checks judged"
puts [format "%-10s %-6s %-9s %5s  %8s %8s %15s  %8s %8s %15s" group dir paths ports \
  "setup n" "setup v" "difference" "hold n" "hold v" "difference"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction kind
  set line [format "%-10s %-6s %-9s %5d" $group $direction $kind [dict get $groups $key]]
  foreach check {setup hold} {
    set entries {}
    if {[dict exists $figures [list {*}$key $check]]} {
      set entries [dict get $figures [list {*}$key $check]]
    }
    if {![llength $entries]} {
      append line [format "  %8s %8s %15s" - - "no paths"]
      continue
    }
    set differences [lmap entry $entries {lindex $entry 0}]
    set netlist_worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set view_worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    set range [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    set judged [expr {$check eq "setup" ? $kind eq "clocked" : $direction eq "input"}]
    append line [format "  %8.1f %8.1f %15s" $netlist_worst $view_worst [expr {$judged ? $range : "($range)"}]]
  }
  puts $line
}
puts "differences in parentheses are recorded, not judged"

if {$failures} {
  puts "LIBERTY READBACK FAIL, $failures findings"
  exit 1
}
puts "LIBERTY READBACK PASS"
