# shared by the repairs on the routed database

# the extracted wires, one file for both corners as in the finish
proc read_extracted {name} {
  global platform out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
  }
}

# Extraction orders each wire again and drops the router's patches, which the
# GDS then lacks (18 shapes on M2 in the first local repair, failing sign-off's
# gds/wires), so a stage that keeps the routed wires extracts in a session of
# its own and reads the SPEF.
proc read_extracted_apart {routed name} {
  global out threads
  exec env ROUTED=$routed SPEF=$name openroad -threads $threads -no_init -exit flow/spe/extract.tcl \
    > $out/$name.spef.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
  }
}

# each signal net's pins and their cells' places, to find the nets that the
# repair changes
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Tile inputs over the view's transition. The tiles stand over every layer the
# top routes, so a net from the west strip to an east tile runs up the strip,
# along a row channel and down the channel between the columns: net24592 into
# u_lane_7/c0[26] had 34 fF of wire and 374 ps of slew at the pin on the global
# route's estimate, and repair put its buffers on the straight line over the
# west tile, which the legalizer moved back to the strip. Each such pin gets a
# buffer beside it and, where its driver lies west of the channel between the
# columns, another where that channel meets the nearest row channel.
proc buffer_tile_inputs {pins prefix} {
  if {![llength $pins]} {
    return {0 0}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
      lappend lanes $inst
    }
  }
  set east_min [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] xMin}]]
  set west_max [tcl::mathfunc::max {*}[lmap inst $lanes {
    expr {[[$inst getBBox] xMin] < $east_min ? [[$inst getBBox] xMax] : 0}
  }]]
  set channel_x [expr {($west_max + $east_min) / 2}]
  set row_channels {}
  set rows [lsort -unique -integer [lmap inst $lanes {[$inst getBBox] yMin}]]
  set tops [lsort -unique -integer [lmap inst $lanes {[$inst getBBox] yMax}]]
  for {set row 1} {$row < [llength $rows]} {incr row} {
    lappend row_channels [expr {([lindex $tops [expr {$row - 1}]] + [lindex $rows $row]) / 2}]
  }

  set count 0
  set channel_count 0
  foreach {tile pin} $pins {
    set iterm [[$block findInst $tile] findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 10 * $dbu} {
      continue
    }
    set beside [buffer_ahead $iterm $buffer ${prefix}_$count [expr {$x - 2 * $dbu - [$buffer getWidth] / 2}] $y]
    incr count
    if {[[[$block findInst $tile] getBBox] xMin] == $east_min && $driver_x < $channel_x} {
      set nearest [lindex [lsort -real -index 1 [lmap channel $row_channels {list $channel [expr {abs($channel - $y)}]}]] 0 0]
      buffer_ahead [$beside findITerm A] $buffer ${prefix}_$count $channel_x $nearest
      incr count
      incr channel_count
    }
  }
  return [list $count $channel_count]
}

proc buffer_ahead {iterm buffer name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  set net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {int($x - [$buffer getWidth] / 2)}] [expr {int($y - [$buffer getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# Only new and resized cells move: the others are locked while the legalizer runs.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc place_fill {} {
  global vt_flavours
  set fill_cells {}
  foreach flavour $vt_flavours {
    foreach size {10 6 4 2 1} {
      lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fill_cells
  global_connect
}

# The nets that the repair changed, those of the router's leftover violations
# and those with low wires over a changed cell lose their wires, and only they
# are routed again, by route_local.tcl, while every other net keeps the wires
# that the extraction read. Release 1.0 removed every signal wire here and
# routed the whole design again, about two hours a repair: detailed routing
# from the routed database with only some wires removed had read zero-length
# segments on thousands of other nets and stopped on a pin without an access
# point (DRT-1231), which holding the routed nets as special shapes avoids.
proc unroute_changed {before places drc_report stage} {
  global out
  set block [ord::get_db_block]
  set leftovers {}
  if {$drc_report ne ""} {
    set stream [open $drc_report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      if {$name ni {VDD VSS}} {
        lappend leftovers $name
      }
    }
    close $stream
  }
  set changed 0
  dict for {name pins} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $leftovers} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  set over [unroute_over_changed $places]
  utl::info FLW 188 "$changed nets changed by the repair or in the router's violations, $over more with wires over a changed cell"
  global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt

  # the access points of every pin, new cells' included, for the router's next session
  pin_access
}

# Each shape of a net's wire: its via (empty for a segment), its layers (a via's
# bottom and top), its box and, for a via, its origin.
proc wire_shapes {net} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [list [$via getBottomLayer] [$via getTopLayer]] $box [$shape getViaXY]]
      } else {
        lappend shapes [list "" [list [$shape getTechLayer]] $box {}]
      }
    }
  }
  return $shapes
}

# each cell's master and place, to find the cells that the repair adds, resizes
# or moves
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Nets whose wires on the lowest layers reach into a cell that the repair
# added, resized or moved lose their wires too, since they would touch its pins:
# in a trial on the lane, a held M2 wire over a new buffer stayed shorted to it
# through all 64 passes of the router.
proc unroute_over_changed {places} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set bloat [[$tech findLayer M2] getSpacing]
  set grid [expr {5 * [$block getDbUnitsPerMicron]}]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set place [list [$master getName] {*}[$inst getLocation]]
    if {[$inst isFixed] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]
        || ([dict exists $places $name] && [dict get $places $name] eq $place)} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $bloat}]
    set y0 [expr {[$box yMin] - $bloat}]
    set x1 [expr {[$box xMax] + $bloat}]
    set y1 [expr {[$box yMax] + $bloat}]
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend cells $gx,$gy [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set low {M1 V1 M2}
  set unrouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set hit 0
    foreach shape [wire_shapes $net] {
      lassign $shape via layers box
      if {[[lindex $layers 0] getName] ni $low} {
        continue
      }
      lassign $box x0 y0 x1 y1
      for {set gx [expr {$x0 / $grid}]} {!$hit && $gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {!$hit && $gy <= $y1 / $grid} {incr gy} {
          if {![dict exists $cells $gx,$gy]} {
            continue
          }
          foreach cell [dict get $cells $gx,$gy] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
              set hit 1
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  return $unrouted
}

# The routed nets are held as fixed shapes of special nets while the router
# takes the nets without wires; their own wires are detached meanwhile and
# attached again after. Detailed routing on the routed database took about 40
# minutes a pass here, as long as a whole route, and stopped on a pin without
# an access point (DRT-1231) of a net that it had not touched. The held nets'
# guides are dropped, since the router reads them for special nets too
# (DRT-0218).
proc hold_routed_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      lassign $shape via layers box origin
      if {$via ne ""} {
        odb::dbSBox_create $special $via {*}$origin NONE
      } else {
        odb::dbSBox_create $special [lindex $layers 0] {*}$box NONE
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_held_nets {held} {
  foreach {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

proc wire_bounds {net} {
  set bounds {}
  foreach shape [wire_shapes $net] {
    lassign [lindex $shape 2] x0 y0 x1 y1
    if {![llength $bounds]} {
      set bounds [list $x0 $y0 $x1 $y1]
    }
    lassign $bounds bx0 by0 bx1 by1
    set bounds [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
  return $bounds
}

# Guides over the global routing cells that a net's own wire crosses, layer by
# layer, for a held net that is routed again beside a new one.
proc guides_from_wire {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set boxes {}
  foreach shape [wire_shapes $net] {
    lassign $shape via layers box
    lassign $box shape_x0 shape_y0 shape_x1 shape_y1
    set x0 [lindex $xs [lsearch -sorted -integer -bisect $xs $shape_x0]]
    set y0 [lindex $ys [lsearch -sorted -integer -bisect $ys $shape_y0]]
    set x1 [lindex $xs [expr {[lsearch -sorted -integer -bisect $xs [expr {$shape_x1 - 1}]] + 1}]]
    set y1 [lindex $ys [expr {[lsearch -sorted -integer -bisect $ys [expr {$shape_y1 - 1}]] + 1}]]
    if {$x1 eq ""} {
      set x1 [$die xMax]
    }
    if {$y1 eq ""} {
      set y1 [$die yMax]
    }
    foreach layer $layers {
      dict set boxes "[$layer getName] $x0 $y0 $x1 $y1" [list $layer [lindex $layers end] $x0 $y0 $x1 $y1]
    }
  }
  dict for {key guide} $boxes {
    lassign $guide layer via_layer x0 y0 x1 y1
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via_layer $box 0]
    if {[$layer getName] eq "M1"} {
      $created setIsConnectedToTerm 1
    }
  }
}
