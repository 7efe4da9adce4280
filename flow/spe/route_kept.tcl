source flow/lib/setup.tcl

# The whole design is routed once more with every wire kept, so that the router
# sees each rule between the local routing's nets and the rest, beside which
# two corner-spacing markers stayed in run whole_route. The router stops in its
# first pass on a pin without an access point (DRT-1231), on nets that no
# repair touched and whose pins have stored access points; each such net loses
# its wire and the routing starts again, at most six times.
set pins {}
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set stream [open $out/5_11_route.pins w]
  puts $stream [join $pins "\n"]
  close $stream
  set failed [catch {exec env ROUTE_PINS=$out/5_11_route.pins openroad -threads $threads -no_init -exit \
    flow/spe/route_kept_session.tcl > $out/5_11_route.$attempt.log 2>@1}]
  set stream [open $out/5_11_route.$attempt.log]
  set log [read $stream]
  close $stream
  if {!$failed} {
    utl::info FLW 223 "whole routing with the wires kept in attempt $attempt, [llength $pins] nets unrouted first"
    break
  }
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    utl::error FLW 224 "attempt $attempt of the whole routing failed, see $out/5_11_route.$attempt.log"
  }
  utl::info FLW 225 "attempt $attempt stopped on DRT-1231 at $pin"
  lappend pins $pin
}
if {$failed} {
  utl::error FLW 226 "the whole routing stopped on DRT-1231 in all six attempts"
}
