# usage: cd HANDOFF_OUT && LEVEL=spe MODE=func CORNER=slow sta -no_init -exit ROOT/scripts/handoff/sdc_readback.tcl
# Reads a mode's constraints from the hand-off folder the way its manifest
# says, on the handed-off netlist and parasitics of one corner.
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/lib/platform.tcl
suppress_msg 1212

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach library [cell_libraries $corner] {
  read_liberty $library
}
if {$level eq "spe"} {
  foreach name {fakeram_256x128 fakeram7_64x256} {
    read_liberty [macro_library $name $corner]
  }
  read_liberty lane_$corner.lib
}
read_verilog $level.v
link_design $level
read_spef ${level}_$corner.spef

set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

# every clock's budgets count from a register at its mean arrival
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [array names ::clock_arrival::chosen $name,*]
  if {![llength $pins]} {
    puts "FAIL $name: no reference pin at the mean arrival"
    incr failures
    continue
  }
  puts "$name: budgets against [lindex [split [lindex $pins 0] ,] 1], mean arrival [format %.1f [mean_clock_arrival $name]] ps"
}
if {$failures} {
  puts "SDC READBACK FAIL"
  exit 1
}
puts "SDC READBACK PASS"
