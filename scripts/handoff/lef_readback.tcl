# usage: LEVEL=spe LEF=spe.lef DATABASE=6_final.odb openroad -no_init -exit scripts/handoff/lef_readback.tcl
# Reads the abstract as integration does, over the kit's technology LEF alone,
# and holds it to the level's final database.
source flow/lib/platform.tcl

set level $::env(LEVEL)
set lef $::env(LEF)
set database $::env(DATABASE)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Signal pin edges, the first pattern that matches binds. The top's are the
# specification's. The lane's follow its floorplan, scan on the south edge and
# every other pin on the west face toward the feeder strip.
set targets [dict create \
  spe [dict create max_layer M7 supply_layers M9 \
    edges {halo_* west out_* west reg_* south clk south rst_n south scan_* south}] \
  lane [dict create max_layer M5 supply_layers M5 \
    edges {scan_* south * west}]]
if {![dict exists $targets $level]} {
  error "lef_readback: no targets for level $level"
}
set target [dict get $targets $level]

proc expected_edge {name} {
  global target
  foreach {pattern edge} [dict get $target edges] {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

# the abstract
read_lef $tech_lef
read_lef -library $lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "abstract: $lef holds no macro $level"
  puts "LEF READBACK FAIL"
  exit 1
}
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]

# the final database, apart from the abstract
set final [odb::dbDatabase_create]
odb::read_db $final $database
set block [[$final getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != [$tech getDbUnitsPerMicron]} {
  error "lef_readback: database units $dbu differ from the technology's [$tech getDbUnitsPerMicron]"
}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# outline
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] x y
puts "outline: abstract [um $width] x [um $height] um, final database die [um [$die dx]] x [um [$die dy]] um at ([um [$die xMin]], [um [$die yMin]])"
if {$width != [$die dx] || $height != [$die dy]} {
  fail "outline: the abstract's [um $width] x [um $height] um is not the die's [um [$die dx]] x [um [$die dy]] um"
}
if {[$die xMin] != 0 || [$die yMin] != 0 || $x != 0 || $y != 0} {
  fail "outline: the die starts at ([um [$die xMin]], [um [$die yMin]]) and the abstract at ([um $x], [um $y])"
}

# shapes as {layer xMin yMin xMax yMax}, in the abstract's frame
proc shapes {boxes} {
  set result {}
  foreach box $boxes {
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}

proc edge_of {shape} {
  global width height
  lassign $shape layer x1 y1 x2 y2
  if {$x1 == 0} {
    return west
  } elseif {$x2 == $width} {
    return east
  } elseif {$y1 == 0} {
    return south
  } elseif {$y2 == $height} {
    return north
  }
  return inside
}

set placed [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  dict set placed [$bterm getName] [list [$bterm getIoType] [shapes $boxes]]
}

# pins
set counts [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach pin [$mterm getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  set found [shapes $boxes]
  if {![llength $found]} {
    fail "pins: $name has no shape"
    continue
  }
  if {![dict exists $placed $name]} {
    fail "pins: $name is not a port of the final database"
    continue
  }
  lassign [dict get $placed $name] direction floorplan
  dict unset placed $name
  if {[$mterm getIoType] ne $direction} {
    fail "pins: $name is [$mterm getIoType] in the abstract and $direction in the final database"
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $found {
      set layer [lindex $shape 0]
      dict incr supplies "$name $layer"
      if {$layer ni [dict get $target supply_layers]} {
        fail "pins: supply $name on $layer, not on [dict get $target supply_layers]"
      }
    }
    continue
  }

  if {$found ne $floorplan} {
    fail "pins: $name in the abstract at $found, in the final database at $floorplan"
  }
  set expected [expected_edge $name]
  foreach shape $found {
    set layer [lindex $shape 0]
    set edge [edge_of $shape]
    dict incr counts "$edge $layer"
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fail "pins: $name on $layer, above [dict get $target max_layer]"
    }
    if {$expected eq ""} {
      fail "pins: $name has no edge in the targets"
    } elseif {$edge ne $expected} {
      fail "pins: $name on the $edge edge at ([um [lindex $shape 1]], [um [lindex $shape 2]]), not on the $expected"
    }
  }
}
foreach name [dict keys $placed] {
  fail "pins: port $name of the final database has no pin in the abstract"
}

foreach key [lsort [dict keys $counts]] {
  lassign $key edge layer
  puts "signal pins: $edge edge, $layer, [dict get $counts $key]"
}
foreach key [lsort [dict keys $supplies]] {
  lassign $key name layer
  puts "supply pins: $name, $layer, [dict get $supplies $key] shapes"
}

if {$failures} {
  puts "LEF READBACK FAIL, $failures findings"
  exit 1
}
puts "LEF READBACK PASS"
