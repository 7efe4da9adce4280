source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_10_local.odb
set block [ord::get_db_block]

# nets of the pins on which an earlier attempt stopped
set stream [open $::env(ROUTE_PINS)]
foreach pin [split [string trim [read $stream]] "\n"] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {![llength [$net getGuides]]} {
    guides_from_wire $net
  }
  odb::dbWire_destroy [$net getWire]
  utl::info FLW 227 "[$net getName] unrouted, on $pin"
}
close $stream

# access points as the last repair stored them
detailed_route -output_drc $out/5_11_route.drc.rpt -or_seed 1 -verbose 1 -no_pin_access

set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 228 "$antennas antenna violations after the whole routing"
}
if {![design_is_routed]} {
  utl::error FLW 229 "$design has unrouted nets after the whole routing"
}
global_connect
write_db $out/5_11_route.odb
