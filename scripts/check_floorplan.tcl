source flow/lib/setup.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[um [$box xMin]] < $x2 && $x1 < [um [$box xMax]] && [um [$box yMin]] < $y2 && $y1 < [um [$box yMax]]}]
}

# the specification's targets
set targets [dict create \
  lane [dict create max_layer M5 utilization 0.58 signal_pins {west M4 south M5} supply_layer M5] \
  spe [dict create max_layer M7 aspect {1.0 1.3} channel 12.0 signal_pins {west {M4 M6} south M5} supply_layer M9]]
set target [dict get $targets $level]

# settings
if {$max_layer ne [dict get $target max_layer]} {
  fail "setting: max_layer $max_layer, the target is [dict get $target max_layer]"
}
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 1e-6} {
  fail "setting: utilization $utilization, the target is [dict get $target utilization]"
}
if {[info exists lane_channel] && $lane_channel > [dict get $target channel]} {
  fail "setting: lane_channel $lane_channel um is over [dict get $target channel]"
}

# starting utilization of the floorplan, with the scan flops in (design review R10)
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free [expr {$free - [cell_area $inst]}]
  } elseif {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [cell_area $inst]}]
  }
}
set start [expr {$area / $free}]
puts [format "starting utilization %.1f%%" [expr {100 * $start}]]
if {[dict exists $target utilization] && abs($start - [dict get $target utilization]) > 0.005} {
  fail [format "floorplan: starting utilization %.1f%%, the target is %.0f%%" [expr {100 * $start}] [expr {100 * [dict get $target utilization]}]]
}

read_db $out/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# outline
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {max($width, $height) / min($width, $height)}]
  puts [format "outline %.1f x %.1f um, aspect %.2f" $width $height $aspect]
  if {$aspect < $low || $aspect > $high} {
    fail [format "outline: aspect %.2f outside %.1f to %.1f" $aspect $low $high]
  }
}

# pins: each signal pin on its edge and layer, supply pins on their layer
set sides [dict get $target signal_pins]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne [dict get $target supply_layer]} {
          fail "pins: supply $name on $layer"
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pins: $name on $layer, above [dict get $target max_layer]"
      }
      set edge ""
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      }
      if {![dict exists $sides $edge] || $layer ni [dict get $sides $edge]} {
        fail "pins: $name on the [expr {$edge eq {} ? {inside} : $edge}] edge on $layer"
      }
    }
  }
}
proc expect_edge {pattern edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set on [dict get [dict create west [expr {[$box xMin] == [$die xMin]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
      if {!$on} {
        fail "pins: [$bterm getName] is not on the $edge edge"
      }
    }
  }
}
if {$level eq "lane"} {
  foreach pattern {u* xm* xp* ym* yp* zm* zp* c0* c1* flag_next* result* clk} {
    expect_edge $pattern west
  }
  expect_edge scan_* south
} else {
  foreach pattern {halo_* out_*} {
    expect_edge $pattern west
  }
  foreach pattern {reg_* clk rst_n scan_*} {
    expect_edge $pattern south
  }
}

# scan: every flop a scan flop on the scan enable, every chain from its head to
# its tail through flops of one clock, no chain ending on a synchronizer's first
# stage. A flop with an asynchronous clear, which the kit offers in no scan
# flavour, scans through a multiplexer in front of its D (an AO22 that takes D
# on the inverted scan enable and its scan input on the enable) and has each
# clear and preset that is not tied off held high while the enable is (an OR2
# with the enable). The top's such flops join their chain in the routed repair
# (flow/lib/scan_clear.tcl), so SCAN_DATABASE names the database whose chains are
# judged, the placed one unless it is given.
set scan_database [expr {[info exists ::env(SCAN_DATABASE)] ? $::env(SCAN_DATABASE) : "$out/3_place.odb"}]
if {$scan_database ne "$out/3_place.odb"} {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scan_database
  set scan_block [[$scan_db getChip] getBlock]
} else {
  set scan_block $block
}
puts "scan chains of $scan_database"
source flow/lib/scan.tcl
set enable_port [$scan_block findBTerm $scan_enable]

# the port that a net comes from through buffers and inverters, and the number of inverters
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [is_buffer [$term getInst]]} {
        set next [[[$term getInst] findITerm A] getNet]
        if {[string match INV* [[[$term getInst] getMaster] getName]]} {
          incr inversions
        }
      }
    }
    set net $next
  }
  return [list "" $inversions]
}
proc source_port {net} {
  return [lindex [source_of $net] 0]
}
proc on_enable {term inversions} {
  global scan_enable
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  lassign [source_of [$term getNet]] port found
  return [expr {$port eq $scan_enable && $found % 2 == $inversions}]
}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
# the scan multiplexer in front of a flop's D, or ""
proc scan_mux {inst} {
  set mux [driver_of [[$inst findITerm D] getNet]]
  if {$mux eq "" || ![string match AO22x* [[$mux getMaster] getName]]} {
    return ""
  }
  if {![on_enable [$mux findITerm B2] 0] || ![on_enable [$mux findITerm A2] 1]} {
    return ""
  }
  set loads 0
  foreach term [[[$mux findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $mux : ""}]
}
# the flop whose scan input a pin is, or ""
proc scanned_by {term} {
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$pin eq "B1" && [string match AO22x* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [scan_mux [$load getInst]] eq $inst} {
        return [$load getInst]
      }
    }
  }
  return ""
}
set flops {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
    if {![on_enable [$inst findITerm SE] 0]} {
      fail "scan: [$inst getName]/SE is not on $scan_enable"
    }
    continue
  }
  if {![regexp {^DFF} $master]} {
    continue
  }
  if {[scan_mux $inst] eq ""} {
    fail "scan: [$inst getName] is a $master with no scan multiplexer on $scan_enable"
    continue
  }
  lappend flops $inst
  foreach pin {RESETN SETN} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      continue
    }
    set driver [driver_of [$term getNet]]
    if {$driver ne "" && [string match TIEHI* [[$driver getMaster] getName]]} {
      continue
    }
    if {$driver eq "" || ![string match OR2x* [[$driver getMaster] getName]]
        || !([on_enable [$driver findITerm A] 0] || [on_enable [$driver findITerm B] 0])} {
      fail "scan: [$inst getName]/$pin is not held off by $scan_enable"
    }
  }
}

# the scan inputs that a net reaches directly or through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[scanned_by $term] ne "" || [[$inst getMaster] isBlock]} {
        lappend found [list pin $term]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set on_chain {}
set chain_number 0
foreach {domain chains} $scan_domains {
  foreach chain $chains {
    lassign $chain head tail
    if {[string match */* $head]} {
      set net [[[$scan_block findInst [file dirname $head]] findITerm [file tail $head]] getNet]
    } else {
      set net [[$scan_block findBTerm $head] getNet]
    }
    set length 0
    set last ""
    while {1} {
      set next ""
      foreach entry [reached $net] {
        lassign $entry kind term
        if {$kind eq "port"} {
          if {[$term getName] eq $tail} {
            set next done
          }
        } elseif {"[[$term getInst] getName]/[[$term getMTerm] getName]" eq $tail} {
          set next done
        } elseif {[scanned_by $term] ne "" && ![dict exists $on_chain [[scanned_by $term] getName]]} {
          set next [scanned_by $term]
        }
      }
      if {$next eq "done" || $next eq ""} {
        break
      }
      dict set on_chain [$next getName] $chain_number
      if {[clock_source [$next findITerm CLK]] ne $domain} {
        fail "scan: chain $head to $tail takes [$next getName] of another clock"
      }
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
      incr length
    }
    if {$next ne "done"} {
      fail "scan: chain $head does not reach $tail"
    }
    if {[string match *stage1* $last]} {
      fail "scan: chain $head to $tail ends on the synchronizer stage $last"
    }
    puts "chain $head to $tail: $length flops"
    incr chain_number
  }
}
if {[dict size $on_chain] != [llength $flops]} {
  fail "scan: [expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] flops on no chain"
}

# top level: the tile array's channels, their keep-outs, and the macros' places
if {$level eq "spe"} {
  set lanes {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
      lappend lanes $inst
    } elseif {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  foreach inst $lanes {
    if {[$inst getOrient] ne "R0"} {
      fail "macros: [$inst getName] is [$inst getOrient], the tiles are one R0 abstract"
    }
    set box [$inst getBBox]
    foreach other $lanes {
      set other_box [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        if {$gap > [dict get $target channel] + 1e-6 && $gap < [um [$box getDX]]} {
          fail [format "channels: %.2f um between %s and %s" $gap [$inst getName] [$other getName]]
        }
      }
      if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
        if {$gap > [dict get $target channel] + 1e-6 && $gap < [um [$box getDY]]} {
          fail [format "channels: %.2f um between %s and %s" $gap [$inst getName] [$other getName]]
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set crowded 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![is_buffer $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set inst_box [$inst getBBox]
        if {[overlaps $inst_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
          incr crowded
        }
      }
    }
    if {$crowded} {
      fail [format "keep-outs: %d logic cells in the channel at %.1f %.1f" $crowded [um [$box xMin]] [um [$box yMin]]]
    }
  }
  foreach inst $srams {
    set name [$inst getName]
    set orient [$inst getOrient]
    set expected [expr {[regexp {u_bank0|u_plane0} $name] ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "macros: $name is $orient, its pins must face its channel ($expected)"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
        continue
      }
      if {[overlaps [$other getBBox] [expr {[um [$box xMin]] - 1.9}] [expr {[um [$box yMin]] - 1.9}] \
          [expr {[um [$box xMax]] + 1.9}] [expr {[um [$box yMax]] + 1.9}]]} {
        fail "keep-outs: [$other getName] within 2 um of $name"
        break
      }
    }
  }
}

# the halo channel between the bank columns holds its registers in under 60% of
# its rows (design review R5 planned 44%)
if {$level eq "spe"} {
  set west {}
  set east {}
  foreach inst $srams {
    if {[string match u_halo_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend [expr {[$inst getOrient] eq "MY" ? "west" : "east"}] $box
    }
  }
  set x1 [um [tcl::mathfunc::max {*}[lmap box $west {$box xMax}]]]
  set x2 [um [tcl::mathfunc::min {*}[lmap box $east {$box xMin}]]]
  set y1 [um [tcl::mathfunc::min {*}[lmap box [concat $west $east] {$box yMin}]]]
  set y2 [um [tcl::mathfunc::max {*}[lmap box [concat $west $east] {$box yMax}]]]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] >= $x1 - 1e-3 && [um [$box xMax]] <= $x2 + 1e-3 && [um [$box yMin]] >= $y1 && [um [$box yMax]] <= $y2} {
      set rows [expr {$rows + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [um [$box xMin]] >= $x1 && [um [$box xMax]] <= $x2 && [um [$box yMin]] >= $y1 && [um [$box yMax]] <= $y2} {
      set used [expr {$used + [cell_area $inst]}]
    }
  }
  set share [expr {$rows > 0 ? $used / $rows : 1.0}]
  puts [format "halo channel %.1f x %.1f um, %.0f%% of its rows used" [expr {$x2 - $x1}] [expr {$y2 - $y1}] [expr {100 * $share}]]
  if {$share > 0.60} {
    fail [format "halo channel: %.0f%% of its rows used" [expr {100 * $share}]]
  }
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: settings, outline, pins, scan chains and macros pass"
