source flow/lib/setup.tcl

read_database $out/5_1_grt.odb

detailed_route -output_drc $out/5_2_route.drc.rpt -or_seed 1 -verbose 1

# antennas again after each reroute
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas
  detailed_route -output_drc $out/5_2_route.drc.rpt -or_seed 1 -verbose 1
  set antennas [check_antennas]
  incr round
}
if {![design_is_routed]} {
  utl::error FLW 140 "$design has unrouted nets"
}
global_connect
write_db $out/5_2_route.odb
