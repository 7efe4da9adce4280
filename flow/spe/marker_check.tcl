# The router's checker on the boxes of the wires of the nets named in NETS, in
# the routed database ROUTED read afresh: a check in the session that routed
# the database found none of the corner-spacing markers beside held nets that
# sign-off and a fresh session report. A marker is counted only where the
# checks on two gcell grids, the second moved by three and a half gcells, both
# report it, since the checker reports false markers at the edges of its tiles.
# MARKERS receives one line for each: type, layer, box, and its nets.
source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_db $out/$::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(MARKERS)

proc box_markers {box report name} {
  drt::check_drc -box $box -output_file $report -marker_name $name
  set found {}
  set stream [open $report]
  foreach {match type sources area layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} [read $stream]] {
    set nets [lsort [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]]
    dict set found "$type $layer $area" $nets
  }
  close $stream
  return $found
}

set stream [open $::env(NETS)]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream

set bloat [expr {2 * $dbu}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set markers {}
set index 0
set checked 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 240 "no net $name to check"
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_bounds $net] x0 y0 x1 y1
  set box [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  set first [box_markers $box $report.$index check_$index]
  set second {}
  if {[dict size $first]} {
    $grid resetGrid
    $grid addGridPatternX [expr {[lindex $grid_x 0] - $step_x * 7 / 2}] [expr {[llength $grid_x] + 4}] $step_x
    $grid addGridPatternY [expr {[lindex $grid_y 0] - $step_y * 7 / 2}] [expr {[llength $grid_y] + 4}] $step_y
    set second [box_markers $box $report.$index.moved check_moved_$index]
    $grid resetGrid
    $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
    $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
    if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
      utl::error FLW 234 "the gcell grid was not restored after the check of $name"
    }
  }
  dict for {marker nets} $first {
    if {[dict exists $second $marker] && [dict get $second $marker] eq $nets} {
      dict set markers $marker $nets
    }
  }
  incr index
  incr checked
}
set stream [open $report w]
dict for {marker nets} $markers {
  puts $stream "$marker: [join $nets { }]"
}
close $stream
utl::info FLW 241 "[dict size $markers] markers in the boxes of $checked nets"
