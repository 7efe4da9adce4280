# usage: cd PROJECT_ROOT && LEVEL=spe MODE=func CORNER=slow DATABASE=6_final.odb HANDOFF=DIR \
#   openroad -no_init -exit scripts/handoff/mode_sdc.tcl
# Writes HANDOFF/constraints/LEVEL_MODE_CORNER.sdc from the mode's own
# constraints, read as sign-off reads them on the level's final database and
# parasitics, with every port delay as a number and no file sourced.
source [file join [file dirname [file normalize [info script]]] session.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF)
read_final $::env(DATABASE) $folder $level $corner

set clock_tree_built 1
read_sdc [need constraints/${level}_$mode.sdc]

# The kit's clock gates give the fall of their clock arc a condition on the
# enables, and OpenSTA disables the gate's other arc where that condition holds,
# so no rising edge passes a gate whose ENA or SE the mode holds at 1. Such pins
# are found from the timer's constants and listed for the manifest.
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held [get_full_name $pin]
    }
  }
}

set target $folder/constraints/${level}_${mode}_$corner.sdc
file mkdir [file dirname $target]
write_sdc -no_timestamp $target.written
set stream [open $target.written]
set text [read $stream]
close $stream
file delete $target.written
regsub -all {\\\n\s*} $text { } text

# A budget against a reference pin counts from the clock's arrival at that
# register, late for -max and early for -min. That arrival at this corner goes
# into the number, so the file holds for this corner only.
set references [dict create]
set lines {}
foreach line [split $text "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^{}]*)\}\] (.*)$} \
      $line -> command value options pin objects]} {
    lappend lines $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp -- {-clock \[get_clocks \{([^{}]*)\}\]} $options -> clock]} {
    error "mode_sdc: no rising clock in $line"
  }
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" "$options "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  if {[dict exists $references $clock] && [dict get $references $clock pin] ne $pin} {
    error "mode_sdc: $clock has budgets against [dict get $references $clock pin] and $pin"
  }
  dict set references $clock pin $pin
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    dict set references $clock $side $arrival
    set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set flags [expr {[llength $sides] == 2 ? " -$side" : ""}]
    lappend lines "$command [format %.3f $number] $options$flags $objects"
  }
}

# bits of every bus, so that a command on a whole bus is written with [*]
set buses [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict lappend buses $bus [get_full_name $port]
  }
}

# one command for all ports with the same arguments, where write_sdc gives one a port
set order {}
set ports [dict create]
foreach line $lines {
  if {[regexp {^(.*) \[get_ports \{([^{} ]*)\}\]$} $line -> key port]} {
    if {![dict exists $ports $key]} {
      lappend order [list ports $key]
    }
    dict lappend ports $key $port
  } else {
    lappend order [list line $line]
  }
}

set stream [open $target w]
set noted {}
foreach entry $order {
  lassign $entry kind text
  if {$kind eq "line"} {
    puts $stream $text
    continue
  }
  if {[regexp -- {^set_(input|output)_delay .*-clock \[get_clocks \{([^{}]*)\}\]} $text -> direction clock] \
      && [dict exists $references $clock] && $clock ni $noted} {
    lappend noted $clock
    puts $stream [format "# delays on %s include its %s arrival at %s, %.3f ps early for -min and %.3f ps late for -max" \
      $clock [dict get $corner_code $corner] [dict get $references $clock pin] \
      [dict get $references $clock min] [dict get $references $clock max]]
  }
  set members [dict create]
  foreach name [dict get $ports $text] {
    dict set members $name 1
  }
  set whole [dict create]
  set names {}
  foreach name [dict get $ports $text] {
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      lappend names $name
      continue
    }
    if {![dict exists $whole $bus]} {
      set complete 1
      foreach bit [dict get $buses $bus] {
        if {![dict exists $members $bit]} {
          set complete 0
          break
        }
      }
      dict set whole $bus $complete
      if {$complete} {
        lappend names "$bus\[*\]"
      }
    }
    if {![dict get $whole $bus]} {
      lappend names $name
    }
  }
  puts $stream "$text \[get_ports {[join $names]}\]"
}
close $stream

set stream [open $target]
set written [read $stream]
close $stream
if {[regexp -- {-reference_pin|\msource\M} $written]} {
  error "mode_sdc: $target still has a reference pin or a source"
}
puts "mode_sdc: [llength $held] clock gate enables at 1[expr {[llength $held] ? ": [join [lsort $held]]" : ""}]"
puts "mode_sdc: $target, [dict size $references] references"
