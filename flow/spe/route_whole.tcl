source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_7_local.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"
      && ![llength [$net getGuides]]} {
    guides_from_wire $net
  }
}
detailed_route -output_drc $out/5_8_whole.drc.rpt -or_seed 1 -verbose 1 -no_pin_access
if {![design_is_routed]} {
  utl::error FLW 210 "$design has unrouted nets after the whole routing"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 211 "$antennas antenna violations after the whole routing"
}
global_connect
write_db $out/5_8_whole.odb
