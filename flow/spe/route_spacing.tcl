source flow/lib/setup.tcl

# The router keeps no end-of-line or corner spacing against the shapes of
# special nets, so the local routings, which hold every other net as such
# shapes, leave misses beside held wires: in run register_reset the nets of the
# three local routings had 500 markers that both checks of the die reported,
# and routing the nets of those markers again, with the rest held, ended with 6
# that the router could not clear after a quarter of an hour. Every wire
# therefore stays, every routed net without guides gets guides from its own
# wire, and one detailed routing of the whole database, whose first passes
# route only nets without wires and whose later passes mend the markers against
# any net, clears them (route_whole.tcl). The rounds below then check every net
# with guides, all of them after that routing.
exec env openroad -threads $threads -no_init -exit flow/spe/route_whole.tcl > $out/5_8_whole.odb.log 2>@1

set routed 5_8_whole.odb
set round 1
while 1 {
  exec env ROUTED=$routed ROUND=$round openroad -threads $threads -no_init -exit flow/spe/spacing_check.tcl \
    > $out/5_8_round$round.check.log 2>@1
  set stream [open $out/5_8_round$round.markers]
  set markers [string trim [read $stream]]
  close $stream
  utl::info FLW 204 "round $round: $markers markers beside the nets of $routed"
  if {$markers == 0 || $round > 6} {
    break
  }
  exec env LOCAL_IN=5_8_open$round.odb LOCAL_OUT=5_8_round$round openroad -threads $threads -no_init -exit \
    flow/spe/route_local.tcl > $out/5_8_round$round.odb.log 2>@1
  set routed 5_8_round$round.odb
  incr round
}
if {$markers > 0} {
  utl::warn FLW 205 "$markers spacing markers left after six rounds"
}
file copy -force $out/$routed $out/5_8_spacing.odb
