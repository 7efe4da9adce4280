source flow/lib/setup.tcl

read_database $out/5_8_eco.odb

detailed_route -output_drc $out/5_8_route.drc.rpt -or_seed 1 -verbose 1

# antennas again after each reroute
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas
  detailed_route -output_drc $out/5_8_route.drc.rpt -or_seed 1 -verbose 1
  set antennas [check_antennas]
  incr round
}
if {$antennas > 0} {
  utl::error FLW 213 "$antennas antenna violations after the whole routing"
}
if {![design_is_routed]} {
  utl::error FLW 214 "$design has unrouted nets after the whole routing"
}
global_connect
write_db $out/5_8_route.odb
