source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/$::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ROUND)

# The first round checks every net that a local routing took since the whole
# design was routed, from their lists. Later rounds check the nets that the
# last round routed, which are the ones that still have guides, since that
# session dropped the held nets' guides.
set routed {}
if {[info exists ::env(CHECK_LISTS)]} {
  foreach list $::env(CHECK_LISTS) {
    set stream [open $out/$list]
    foreach name [split [string trim [read $stream]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $name ni $routed} {
        lappend routed $name
      }
    }
    close $stream
  }
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      lappend routed [$net getName]
    }
  }
}

# The router's checker runs 1 um around each net's wires. Called once a net,
# the first round of run spe_spacing took 190 s for 61 nets, and the three
# local routings here take some thousand, so boxes that touch are checked
# together while their union stays within window_size on each side.
set window_size [expr {40 * $dbu}]
set windows {}
foreach name $routed {
  lassign [wire_bounds [$block findNet $name]] x0 y0 x1 y1
  set box [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
  set joined 0
  for {set index 0} {$index < [llength $windows]} {incr index} {
    lassign [lindex $windows $index] wx0 wy0 wx1 wy1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 > $wx1 || $wx0 > $bx1 || $by0 > $wy1 || $wy0 > $by1} {
      continue
    }
    set union [list [expr {min($wx0, $bx0)}] [expr {min($wy0, $by0)}] [expr {max($wx1, $bx1)}] [expr {max($wy1, $by1)}]]
    lassign $union ux0 uy0 ux1 uy1
    if {$ux1 - $ux0 <= $window_size && $uy1 - $uy0 <= $window_size} {
      lset windows $index $union
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend windows $box
  }
}
utl::info FLW 208 "round $round: [llength $routed] nets in [llength $windows] windows"

set markers {}
set count 0
foreach window $windows {
  set report $out/5_8_round$round.$count.drc.rpt
  drt::check_drc -box $window -output_file $report -marker_name spacing_${round}_$count
  set stream [open $report]
  foreach {match type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} [read $stream]] {
    set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]
    foreach net $nets {
      if {$net in $routed} {
        dict set markers "$type $layer $box" $nets
      }
    }
  }
  close $stream
  file delete $report
  incr count
}

# Each marker's signal nets are routed again together, the held one on guides
# drawn from its own wire, so that the router sees the rule between them.
set reroute {}
dict for {marker nets} $markers {
  utl::info FLW 202 "round $round: $marker, [join $nets {, }]"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $name ni $reroute} {
      lappend reroute $name
    }
  }
}
utl::info FLW 203 "round $round: [llength $routed] nets checked, [dict size $markers] markers, [llength $reroute] nets to route again"

set stream [open $out/5_8_round$round.markers w]
puts $stream [dict size $markers]
close $stream
if {![llength $reroute]} {
  exit
}

foreach name $reroute {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    guides_from_wire $net
  }
  odb::dbWire_destroy [$net getWire]
}
write_db $out/5_8_open$round.odb
