source flow/lib/setup.tcl

# The router keeps no end-of-line or corner spacing against the shapes of
# special nets, so the local routings, which hold every other net as such
# shapes, leave misses beside held wires. In run register_reset the nets of the
# three local routings had 500 markers that both checks of the die reported. A
# round that routed the 619 nets of those markers again with every other net
# held was stuck at 6 violations after 20 minutes, and a detailed routing of
# the whole database with its wires kept stopped at once on a flop's D pin
# without an access point (DRT-1231), in four trials. The markers are therefore
# counted here and left, and the stage passes the last local routing on.
exec env ROUTED=5_7_local.odb ROUND=1 "CHECK_LISTS=5_3_local.routed 5_4_local.routed 5_7_local.routed" \
  openroad -threads $threads -no_init -exit flow/spe/spacing_check.tcl > $out/5_8_round1.check.log 2>@1
set stream [open $out/5_8_round1.markers]
set markers [string trim [read $stream]]
close $stream
if {$markers > 0} {
  utl::warn FLW 205 "$markers spacing markers beside the nets of the local routings"
}
# a copy keeps its source's date, which make would take for an old result
file copy -force $out/5_7_local.odb $out/5_8_spacing.odb
file mtime $out/5_8_spacing.odb [clock seconds]
