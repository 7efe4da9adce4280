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

# The router's checker works in tiles of 7 gcells and reports false markers at
# their edges: on a routed lane that the router had left without a violation it
# reported 57 markers, and 258 others with the gcell grid moved by three and a
# half gcells, none of them in both. The die is therefore checked twice, the
# second time on the moved grid, and a marker counts only where both checks
# report it. Each call reads the whole design first, so one check of the die
# takes about as long as one of a small window (400 windows took 45 minutes in
# run spe_power).
proc die_markers {report name} {
  set die [[ord::get_db_block] getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report -marker_name $name
  set found {}
  set stream [open $report]
  foreach {match type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} [read $stream]] {
    set nets [lsort [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]]
    dict set found "$type $layer $box" $nets
  }
  close $stream
  return $found
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set first [die_markers $out/5_8_round$round.drc.rpt spacing_$round]
$grid resetGrid
$grid addGridPatternX [expr {[lindex $grid_x 0] - $step_x * 7 / 2}] [expr {[llength $grid_x] + 4}] $step_x
$grid addGridPatternY [expr {[lindex $grid_y 0] - $step_y * 7 / 2}] [expr {[llength $grid_y] + 4}] $step_y
set second [die_markers $out/5_8_round$round.moved.drc.rpt spacing_moved_$round]
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
  utl::error FLW 209 "the gcell grid was not restored after the second check"
}

set markers {}
dict for {marker nets} $first {
  if {![dict exists $second $marker] || [dict get $second $marker] ne $nets} {
    continue
  }
  foreach net $nets {
    if {$net in $routed} {
      dict set markers $marker $nets
    }
  }
}
utl::info FLW 208 "round $round: [dict size $first] and [dict size $second] markers in the two checks of the die, [dict size $markers] in both beside the [llength $routed] nets"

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
