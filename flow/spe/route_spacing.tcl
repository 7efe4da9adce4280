source flow/lib/setup.tcl

# The router keeps no end-of-line or corner spacing against the shapes of
# special nets, so the local routing, which holds every other net as such
# shapes, can leave misses beside held wires (6 in run spe_second). The first
# round checks the nets of all three local routings, later rounds the nets that
# the round before routed, and the nets of every marker are routed again
# together, for at most six rounds. In run spe_spacing each
# round after the first found one new marker beside a held net that the round
# before had routed again.
set routed 5_7_local.odb
set round 1
while 1 {
  set lists [expr {$round == 1 ? [list "CHECK_LISTS=5_3_local.routed 5_4_local.routed 5_7_local.routed"] : {}}]
  exec env ROUTED=$routed ROUND=$round {*}$lists openroad -threads $threads -no_init -exit flow/spe/spacing_check.tcl \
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
