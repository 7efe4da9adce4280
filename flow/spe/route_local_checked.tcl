source flow/lib/setup.tcl

# A local routing as route_local.tcl's, with its result checked. The router
# keeps no corner spacing against the shapes of special nets, as which the local
# routing holds every other net, and the local routing of run whole_route left
# two corner-spacing markers beside its clock nets. Each session
# (route_local_session.tcl) routes the nets without wires; then the router's
# checker, in a session of its own (marker_check.tcl), looks at the boxes of
# the nets that the session routed, and in the first session at those of the
# local routings named in CHECK_LISTS too, and the nets of each marker that it
# finds there, both sides, lose their wires and are routed in the next session,
# at most eight sessions. A marker between a net of the session and one that it
# held lies in the box of the first, within the 2 um that the box is widened.
set input $::env(LOCAL_IN)
set stage $::env(LOCAL_OUT)
set lists [expr {[info exists ::env(CHECK_LISTS)] ? $::env(CHECK_LISTS) : ""}]
set sessions 8

set checked {}
foreach list $lists {
  set stream [open $out/$list]
  lappend checked {*}[split [string trim [read $stream]] "\n"]
  close $stream
}

proc run {script log args} {
  global threads
  if {[catch {exec env {*}$args openroad -threads $threads -no_init -exit $script > $log 2>@1}]} {
    utl::error FLW 242 "$script failed, see $log"
  }
}

set previous $input
set again {}
set routed {}
for {set session 1} {1} {incr session} {
  set name $stage.$session
  set stream [open $out/$name.unroute w]
  puts $stream [join $again "\n"]
  close $stream
  run flow/spe/route_local_session.tcl $out/$name.log SESSION_IN=$previous SESSION_OUT=$name UNROUTE=$out/$name.unroute
  set stream [open $out/$name.routed]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  lappend routed {*}$names
  utl::info FLW 243 "session $session routed [llength $names] nets"
  set previous $name.odb

  set checked [lsort -unique [concat $checked $names]]
  set stream [open $out/$name.check w]
  puts $stream [join $checked "\n"]
  close $stream
  run flow/spe/marker_check.tcl $out/$name.markers.log ROUTED=$name.odb NETS=$out/$name.check MARKERS=$out/$name.markers
  set stream [open $out/$name.markers]
  set markers [split [string trim [read $stream]] "\n"]
  close $stream
  set markers [lsearch -all -inline -not -exact $markers ""]
  utl::info FLW 237 "session $session: [llength $markers] markers in the boxes of [llength $checked] nets"
  set checked {}
  set again {}
  foreach marker $markers {
    utl::report "  $marker"
    foreach net [split [lindex [split $marker ":"] end]] {
      if {$net ne "" && $net ni {VDD VSS} && $net ni $again} {
        lappend again $net
      }
    }
  }
  if {![llength $markers] || $session == $sessions} {
    break
  }
}
if {[llength $markers]} {
  utl::warn FLW 239 "[llength $markers] markers left after $session sessions of the local routing"
}

read_database $out/$previous
set stream [open $out/$stage.routed w]
puts $stream [join [lsort -unique $routed] "\n"]
close $stream
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 199 "$antennas antenna violations after the local routing"
}
global_connect
write_db $out/$stage.odb
