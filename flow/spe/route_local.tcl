source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

# the earlier repairs and the spacing rounds route their own databases with this script too
set input 5_6_eco.odb
set stage 5_7_local
if {[info exists ::env(LOCAL_IN)]} {
  set input $::env(LOCAL_IN)
  set stage $::env(LOCAL_OUT)
}
read_database $out/$input
set block [ord::get_db_block]

set routing {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routing [$net getName]
  }
}
set held [hold_routed_nets]
utl::info FLW 189 "[expr {[llength $held] / 2}] routed nets held, [llength $routing] to route"

# the nets of this session, for the spacing rounds
set stream [open $out/$stage.routed w]
puts $stream [join $routing "\n"]
close $stream

# the access points come from the repair's session, since the router finds
# none for the held nets' pins (DRT-0300)
detailed_route -output_drc $out/$stage.drc.rpt -or_seed 1 -verbose 1 -no_pin_access
release_held_nets $held

if {![design_is_routed]} {
  utl::error FLW 198 "$design has unrouted nets after the local routing"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 199 "$antennas antenna violations after the local routing"
}
global_connect
write_db $out/$stage.odb
