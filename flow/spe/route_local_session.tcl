source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

# One session of route_local_checked.tcl: the nets named in UNROUTE lose their
# wires, keeping guides drawn from them, and every net without a wire is routed
# while the others are held as special shapes, as in route_local.tcl.
read_database $out/$::env(SESSION_IN)
set block [ord::get_db_block]

set stream [open $::env(UNROUTE)]
set again [split [string trim [read $stream]] "\n"]
close $stream
foreach name $again {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    utl::error FLW 238 "marker net $name is no routed signal net"
  }
  $net clearGuides
  guides_from_wire $net
  odb::dbWire_destroy [$net getWire]
}

set routing {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routing [$net getName]
  }
}
set held [hold_routed_nets]
utl::info FLW 235 "[expr {[llength $held] / 2}] routed nets held, [llength $routing] to route"
set stream [open $out/$::env(SESSION_OUT).routed w]
puts $stream [join $routing "\n"]
close $stream

# the access points come from the repair's session, since the router finds
# none for the held nets' pins (DRT-0300)
detailed_route -output_drc $out/$::env(SESSION_OUT).drc.rpt -or_seed 1 -verbose 1 -no_pin_access
release_held_nets $held
if {![design_is_routed -verbose]} {
  utl::error FLW 236 "$design has unrouted nets after the local routing"
}
write_db $out/$::env(SESSION_OUT).odb
