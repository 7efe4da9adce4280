# Place pins in the given order along one edge of the die, on every step-th track
# of the layer between from and to (um along the edge, west to east or south to
# north), skipping tracks inside the keep-out ranges. Returns the last position.
proc place_edge_pins {names edge layer from to step {keepouts {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $from || $position > $to} {
      continue
    }
    if {$index % $step == 0} {
      set blocked 0
      foreach range $keepouts {
        lassign $range low high
        if {$position >= $low && $position <= $high} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend slots $position
      }
    }
    incr index
  }
  if {[llength $slots] < [llength $names]} {
    utl::error FLW 110 "place_edge_pins: [llength $names] pins, [llength $slots] slots on $edge $layer"
  }
  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.192
  set first [expr {([llength $slots] - [llength $names]) / 2}]
  foreach name $names position [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position]
        set size [list $length $width]
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
  return $position
}

# bus bits in index order
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
