# usage: LEVEL=spe MODE=func CORNER=slow HANDOFF=DIR OUT=DIR and
#   cd PROJECT_ROOT && SIDE=project DATABASE=6_final.odb openroad -no_init -exit ROOT/scripts/handoff/sdc_readback.tcl
#   SIDE=handoff TOLERANCE=0.1 sta -no_init -exit scripts/handoff/sdc_readback.tcl
# The project side reads the mode's own constraints on the final database as
# sign-off does and writes every port's timing. The hand-off side reads the
# hand-off file of the mode and corner alone, on the handed-off netlist and the
# same parasitics, and compares within TOLERANCE ps.
source [file join [file dirname [file normalize [info script]]] session.tcl]

set side $::env(SIDE)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF)
set out $::env(OUT)
set table $out/sdc_${level}_${mode}_$corner.project.tsv
file mkdir $out

# Per port, its constant and the arrival and the slack of each edge, early and
# late. The arrival at an input is its input delay, the slack at an output
# carries its output delay, and both carry the drivers, loads and derates. A
# port that case analysis holds gets its constant alone, since OpenSTA's slack
# at such a port depends on the order in which the constraints were read.
set properties {case}
foreach quantity {arrival slack} {
  foreach path {min max} {
    foreach edge {rise fall} {
      lappend properties ${quantity}_${path}_$edge
    }
  }
}

proc measure {} {
  global properties

  # the database's supply ports, which the netlist does not have
  set supplies {}
  if {[info commands ::ord::get_db_block] ne ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
      }
    }
  }

  set rows [dict create]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $supplies} {
      continue
    }
    set pin [sta::get_port_pin_error port $port]
    set constant [sta::pin_case_logic_value $pin]
    set row [list $constant]
    foreach property [lrange $properties 1 end] {
      lappend row [expr {$constant eq "X" ? [figure [get_property $pin $property]] : "none"}]
    }
    dict set rows [get_full_name $port] $row
  }
  dict set rows "(worst)" [list [figure [worst_slack -min]] [figure [worst_slack -max]]]
  return $rows
}

if {$side eq "project"} {
  read_final $::env(DATABASE) $folder $level $corner
  set clock_tree_built 1
  read_sdc [need constraints/${level}_$mode.sdc]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [array names ::clock_arrival::chosen $name,*]
    puts "$name: budgets against [lindex [split [lindex $pins 0] ,] 1], mean arrival [format %.1f [mean_clock_arrival $name]] ps"
  }
  set rows [measure]
  set stream [open $table w]
  puts $stream "port\t[join $properties \t]"
  dict for {port row} $rows {
    puts $stream "$port\t[join $row \t]"
  }
  close $stream
  puts "project: [dict size $rows] rows at $corner"
  exit 0
}

# the hand-off side, which must need nothing outside the file
set file [need $folder/constraints/${level}_${mode}_$corner.sdc]
set stream [open $file]
set text [read $stream]
close $stream
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
if {[regexp -line {^.*\msource\M.*$} $text line]} {
  fail "$file sources a file: $line"
  puts "SDC READBACK FAIL"
  exit 1
}

read_level $folder $level $corner
read_sdc $file
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
  fail "the session holds the sign-off installation's sdc.tcl"
}

set reference [dict create]
set stream [open [need $table]]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict set reference [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

set tolerance $::env(TOLERANCE)
set compared 0
set largest 0.0
dict for {port row} [measure] {
  if {![dict exists $reference $port]} {
    fail "$port is not in the project's table"
    continue
  }
  set expected [dict get $reference $port]
  dict unset reference $port
  set names [expr {$port eq "(worst)" ? {hold setup} : $properties}]
  foreach name $names value $row wanted $expected {
    if {$name eq "case"} {
      if {$value ne $wanted} {
        fail "$port case: $value in the hand-off file, $wanted with the project's constraints"
      }
      continue
    }
    if {$value eq "none" && $wanted eq "none"} {
      continue
    }
    if {$value eq "none" || $wanted eq "none"} {
      fail "$port $name: $value in the hand-off file, $wanted with the project's constraints"
      continue
    }
    incr compared
    set difference [expr {abs($value - $wanted)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      fail [format "%s %s: %.3f ps in the hand-off file, %.3f ps with the project's constraints" $port $name $value $wanted]
    }
  }
}
foreach port [dict keys $reference] {
  fail "$port of the project's table has no figures"
}
if {!$compared} {
  fail "no figure compared"
}

if {$failures} {
  puts "SDC READBACK FAIL, $failures findings"
  exit 1
}
puts [format "SDC READBACK PASS, %d figures as with the project's constraints, largest difference %.3f ps, tolerance %s ps" \
  $compared $largest $tolerance]
