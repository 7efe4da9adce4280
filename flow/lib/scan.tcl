proc scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  utl::info FLW 101 "scan_replace: $count flops swapped for SDFH"
  return $count
}

# the block port or clock gate output that a register's clock comes from
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# delete the cells that drove a net which now drives nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# serpentine order: columns of the given width, up one and down the next
proc location_order {flops column} {
  set width [expr {$column * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {int($x / $width)}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# a synchronizer's two stages stay together in their chain, so that the first stage
# feeds only the second and no chain ends on a first stage
proc chain_units {flops} {
  set by_name {}
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set units {}
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      continue
    }
    set second [string map {stage1 stage2} $name]
    if {$second ne $name && [dict exists $by_name $second]} {
      lappend units [list $inst [dict get $by_name $second]]
      dict set paired $second 1
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Stitch one domain's flops into chains by location. Each chain is given as
# {head_net tail} where tail is a block port or an instance pin that the last
# flop drives. The flops are cut into bands of equal count from south to north,
# then ordered in a serpentine inside each band.
proc scan_stitch {domain chains {column 6.0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_source [$inst findITerm CLK]] eq $domain} {
      lappend flops $inst
    }
  }
  set units [chain_units $flops]
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] 1] $unit]
  }
  set units [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [llength $chains]
  set per_chain [expr {([llength $units] + $count - 1) / $count}]
  set report {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] head tail
    set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set members {}
    foreach unit $band {
      dict set members [lindex $unit 0] $unit
    }
    set order {}
    foreach leader [location_order [dict keys $members] $column] {
      lappend order {*}[dict get $members $leader]
    }
    set net $head
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {[string match */* $tail]} {
      set name [file dirname $tail]
      set pin [file tail $tail]
      set term [[$block findInst $name] findITerm $pin]
    } else {
      set term [$block findBTerm $tail]
    }
    set old [$term getNet]
    $term disconnect
    $term connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    lappend report [llength $order]
  }
  utl::info FLW 102 "scan_stitch $domain: [llength $flops] flops in chains of $report"
  return $report
}
