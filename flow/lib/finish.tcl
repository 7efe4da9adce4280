source flow/lib/setup.tcl

# a level with an ECO on its routed database names that database
if {[info exists ::env(ROUTED)]} {
  read_database $out/$::env(ROUTED)
} else {
  read_database $out/5_2_route.odb
}
global_connect
check_placement -verbose

# A net that keeps a port's name after the port was moved to another net (the
# top's scan outputs, which now follow the last flop of each chain) would be
# joined to that port in the netlist, so it takes a name of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [$bterm getName]_inside
    utl::info FLW 190 "net [$bterm getName] renamed, since the port is on another net"
  }
}

# the database and the DEF before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def

# netlist without taps, fill and decaps
file mkdir $out/final
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $out/final/$design.v
write_abstract_lef -bloat_occupied_layers $out/final/$design.lef

# The kit has one set of extraction rules, so both corners' files hold the
# same parasitics; each corner's view and timing read its own file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out/final/${design}_$corner.spef
}
