# Scan for flops with an asynchronous clear or preset, which the kit offers in
# no scan flavour (DFFASRHQN): each such flop gets a scan multiplexer in front
# of its D (an AO22 that takes D while the scan enable is low and the chain's
# scan input while it is high), joins its clock's chain before the nearest scan
# flop of that chain, and has its clear and preset held off while the scan
# enable is high (an OR2 of the active-low pin's net and the enable), so that a
# shift neither loses nor clears the chain. Flops are joined in their order of
# data, so that a synchronizer's first stage feeds its second on the chain too.

# the flops that scan_replace left, asynchronous clear or preset flops alone
proc clear_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF\S*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# whether flop a's output reaches flop b's D directly or through inverters and buffers
proc feeds {a b} {
  set net [[$b findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $a} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc data_order {flops} {
  set order {}
  set left $flops
  while {[llength $left]} {
    set picked ""
    foreach inst $left {
      set fed 0
      foreach other $left {
        if {$other ne $inst && [feeds $other $inst]} {
          set fed 1
        }
      }
      if {!$fed} {
        set picked $inst
        break
      }
    }
    if {$picked eq ""} {
      set picked [lindex $left 0]
    }
    lappend order $picked
    set left [lsearch -all -inline -not -exact $left $picked]
  }
  return $order
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 230 "no cell $master"
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 245 "cell $name would take a net's name"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a net never takes the name of a cell, which the netlist could not hold
proc new_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 244 "net $name would take a cell's name"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc scan_clear {domains {flavour L}} {
  set block [ord::get_db_block]
  set flops [clear_flops]
  set count 0
  set holds 0
  foreach domain [dict keys $domains] {
    set members {}
    foreach inst $flops {
      if {[clock_source [$inst findITerm CLK]] eq $domain} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      continue
    }
    set members [data_order $members]
    lassign [[lindex $members 0] getLocation] x0 y0

    # the chain's scan flop nearest the first of them
    set nearest ""
    set best 0
    foreach inst [scan_flops] {
      if {[clock_source [$inst findITerm CLK]] ne $domain} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 231 "no scan flop on $domain to join [llength $members] flops to"
    }
    set enable [[$nearest findITerm SE] getNet]
    set tail [$nearest findITerm SI]
    set head [$tail getNet]
    $tail disconnect

    # the inverted enable for the multiplexers' data side
    set inverter [new_cell INVx1_ASAP7_75t_$flavour scan_clear_${domain}_inverter $x0 $y0]
    set enable_n [new_net scan_clear_${domain}_enable_n]
    [$inverter findITerm A] connect $enable
    [$inverter findITerm Y] connect $enable_n

    set held [dict create]
    foreach inst $members {
      set index $count
      lassign [$inst getLocation] x y
      set mux [new_cell AO22x1_ASAP7_75t_$flavour scan_clear_mux_$index $x $y]
      set data [new_net scan_clear_d_$index]
      set d [$inst findITerm D]
      [$mux findITerm A1] connect [$d getNet]
      [$mux findITerm A2] connect $enable_n
      [$mux findITerm B1] connect $head
      [$mux findITerm B2] connect $enable
      $d disconnect
      $d connect $data
      [$mux findITerm Y] connect $data
      set head [[$inst findITerm QN] getNet]

      # an active-low clear or preset that is not tied off is held high while the enable is
      foreach pin {RESETN SETN} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
          continue
        }
        set net [$term getNet]
        set driver [driver_inst $net]
        if {$driver ne "" && [string match TIEHI* [[$driver getMaster] getName]]} {
          continue
        }
        if {![dict exists $held [$net getName]]} {
          set gate [new_cell OR2x2_ASAP7_75t_$flavour scan_clear_hold_$holds $x $y]
          set output [new_net scan_clear_clear_$holds]
          [$gate findITerm A] connect $net
          [$gate findITerm B] connect $enable
          [$gate findITerm Y] connect $output
          dict set held [$net getName] $output
          incr holds
        }
        $term disconnect
        $term connect [dict get $held [$net getName]]
      }
      utl::report "scan_clear: [$inst getName] on the $domain chain before [$nearest getName]"
      incr count
    }
    $tail connect $head
  }
  if {$count != [llength $flops]} {
    utl::error FLW 232 "scan_clear: [llength $flops] flops without scan, [expr {[llength $flops] - $count}] on no scan clock"
  }
  utl::info FLW 233 "scan_clear: $count flops joined their chains, $holds clears held off in shift"
  return $count
}
