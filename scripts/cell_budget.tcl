source flow/lib/setup.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) :
  "build/cell_budget/${level}_[file rootname $database].rpt"}]
if {![file exists $out/$database]} {
  utl::error FLW 207 "no database $out/$database"
}
read_database $out/$database
set block [ord::get_db_block]

# Arrivals without the OCV derates, on the extracted wires of the final
# database or the placement's estimate of an earlier one.
set ::clock_tree_built 1
read_constraints func 0
unset_timing_derate
if {$database eq "6_final.odb" && [file exists $out/final/${design}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/final/${design}_$corner.spef
  }
  set wires "extracted parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# origin of a cell from the names that each stage gives
set origins {
  logic "synthesized logic"
  flop "flops"
  gate "clock gates"
  copy "clock gate copies"
  tree "clock tree buffers"
  pad "clock tree stage pads"
  delay "clock delay buffers"
  hold "hold buffers"
  repair "setup and slew repair buffers"
  port "port buffers"
  tile "buffers beside the tiles"
}
proc origin {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    if {[regexp {^(.*)_[0-9]+$} $name -> base] && [[ord::get_db_block] findInst $base] ne "NULL"} {
      return copy
    }
    return gate
  }
  if {[regexp {^_[0-9]+_$} $name] && ![regexp {^(BUF|HB|TIE)} $master]} {
    return logic
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    foreach {pattern class} {
      {^hold[0-9]+$} hold
      {^(clock_delay_(eco_)?[0-9]+|delaybuf_[0-9]+_)$} delay
      {^clock_(gate_[0-9]+_[0-9]+|free_[0-9]+|sram|sram_\S+)_pad[0-9]+$} pad
      {^(clock_(gate|free|sram|upper|root|entry|tile|repeat)|clkbuf_)} tree
      {^tile_(input|slew|input_second)_[0-9]+$} tile
      {^(input|output)[0-9]+$} port
      {^(place|wire|load_slew|max_cap|rebuffer)[0-9]+$} repair
    } {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  if {[regexp {^clone[0-9]+$} $name]} {
    return repair
  }
  return ""
}

set counts [dict map {class label} $origins {expr 0}]
set physical {}
set macro_counts {}
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    dict incr physical [regsub {x.*|_ASAP7.*} [$master getName] {}]
    continue
  }
  if {[$master isBlock]} {
    dict incr macro_counts [$master getName]
    continue
  }
  set class [origin $inst]
  if {$class eq ""} {
    lappend unmatched "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts $class
  lappend members($class) $inst
}
if {[llength $unmatched]} {
  utl::error FLW 191 "[llength $unmatched] cells match no origin, first [lrange $unmatched 0 9]"
}

# clock domain of a net in the clock tree, by its port
proc domain {net} {
  global domains
  set name [$net getName]
  if {![info exists domains($name)]} {
    set domains($name) ""
    if {[llength [$net getBTerms]]} {
      set domains($name) [[lindex [$net getBTerms] 0] getName]
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set domains($name) [domain [$input getNet]]
        }
      }
    }
  }
  return $domains($name)
}

# clock domains that launch into a net, back through the logic
proc launches {net} {
  global launch
  set name [$net getName]
  if {[info exists launch($name)]} {
    return $launch($name)
  }
  set launch($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found clk
    } elseif {[string match SDFH* $master]} {
      lappend found [domain [[$inst findITerm CLK] getNet]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[launches [$iterm getNet]]
        }
      }
    }
  }
  set launch($name) [lsort -unique $found]
  return $launch($name)
}

# clock domains that capture from a net, forward through the logic
proc captures {net} {
  global capture
  set name [$net getName]
  if {[info exists capture($name)]} {
    return $capture($name)
  }
  set capture($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found [expr {$master eq "lane" ? "tile" : "sram"}]
    } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
      lappend found [domain [[$inst findITerm CLK] getNet]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[captures [$output getNet]]
        }
      }
    }
  }
  set capture($name) [lsort -unique $found]
  return $capture($name)
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Hold buffers by the path they delay. A chain of hold buffers is followed to
# the pins it feeds and back to the cell that drives it, and the first class
# that fits wins, in this order.
set hold_classes {
  scan "scan chain"
  sram "SRAM pin"
  tile "tile boundary"
  port "block port"
  crossing "crossing between clk and reg_clk"
  functional "functional inside the top"
}
set hold_counts [dict map {class label} $hold_classes {expr 0}]
set hold_masters {}
set hold_skews {}
set hold_ends {}
set hold_list {}
set unclassified {}
foreach inst $members(hold) {
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend ends [list iterm $iterm]
      }
    }
  }
  set source [$inst findITerm A]
  while {1} {
    set driver [[$source getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      break
    }
    set source [[$driver getInst] findITerm A]
  }
  set source_net [$source getNet]

  set kinds {}
  set end_domains {}
  set end_flops {}
  foreach end $ends {
    lassign $end type object
    if {$type eq "port"} {
      lappend kinds port
      continue
    }
    set load [$object getInst]
    set master [$load getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master getName] eq "lane"} {
      lappend kinds [expr {[string match scan_in* $pin] ? "scan" : "tile"}]
    } elseif {[$master isBlock]} {
      lappend kinds sram
    } elseif {[string match SDFH* [$master getName]]} {
      lappend kinds [expr {$pin eq "SI" ? "scan" : "register"}]
      lappend end_domains [domain [[$load findITerm CLK] getNet]]
      lappend end_flops $load
    } elseif {[origin $load] eq "port"} {
      lappend kinds port
    } else {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend end_domains {*}[captures [$output getNet]]
        }
      }
    }
  }
  if {[llength [$source_net getBTerms]]} {
    lappend kinds port
  }
  set driver [$source_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driving [$driver getInst]
    if {[[$driving getMaster] getName] eq "lane"} {
      lappend kinds tile
    } elseif {[[$driving getMaster] isBlock]} {
      lappend kinds sram
    } elseif {[origin $driving] eq "port"} {
      lappend kinds port
    }
  }
  set start_domains [launches $source_net]

  # through logic, a chain counts as an SRAM's or a tile's when it feeds nothing else
  set end_domains [lsort -unique $end_domains]
  foreach candidate {sram tile} {
    if {$end_domains eq $candidate} {
      lappend kinds $candidate
    }
  }
  set class ""
  foreach candidate {scan sram tile port} {
    if {$candidate in $kinds} {
      set class $candidate
      break
    }
  }
  set start_domains [lsearch -all -inline -not $start_domains port]
  set end_domains [lsort -unique [string map {sram clk tile clk} [lsearch -all -inline -not $end_domains port]]]
  if {$class eq "" && [llength $start_domains] && [llength $end_domains]} {
    set shared 0
    foreach clock $end_domains {
      if {$clock in $start_domains} {
        set shared 1
      }
    }
    set class [expr {$shared ? "functional" : "crossing"}]
  }
  if {$class eq ""} {
    lappend unclassified "[$inst getName] (ends $kinds, clocks $start_domains to $end_domains)"
    continue
  }
  dict incr hold_counts $class
  lappend hold_list "[$inst getName] $class [lmap end $ends {
    lassign $end type object
    expr {$type eq "port" ? $object : "[[$object getInst] getName]/[[$object getMTerm] getName]"}
  }]"
  dict incr hold_masters "$class [regsub {x.*} [[$inst getMaster] getName] {}]"

  # Launch to capture clock arrival at FF, where a flop drives the chain
  # directly or through cells of one input (the inverter after each flop).
  set launcher "NULL"
  if {$driver ne "NULL"} {
    set launcher $driving
    while {![string match SDFH* [[$launcher getMaster] getName]]} {
      set inputs {}
      foreach iterm [$launcher getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set upstream [expr {[llength $inputs] == 1 ? [[[lindex $inputs 0] getNet] getFirstOutput] : "NULL"}]
      if {$upstream eq "NULL"} {
        set launcher "NULL"
        break
      }
      set launcher [$upstream getInst]
    }
  }
  if {$launcher ne "NULL" && [llength $end_flops]} {
    set launch_time [get_property [get_pins [$launcher getName]/CLK] arrival_min_rise]
    foreach flop $end_flops {
      set capture_time [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
      dict lappend hold_skews $class [expr {$capture_time - $launch_time}]
    }
  }
  dict lappend hold_ends $class {*}[lrange [lindex $hold_list end] 2 end]
}
if {[llength $unclassified]} {
  utl::error FLW 192 "[llength $unclassified] hold buffers fit no path class, first [lrange $unclassified 0 4]"
}

# Delay buffers by the group that they balance. A chain of them ends on the
# head of its group, and its delay is the head's arrival at SS less the
# arrival at the chain's first input.
proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set module [lindex [split $name .] 0]
    return "gate regions, [expr {$module eq $name || ![string match u_* $module] ? "top" : $module}]"
  }
  foreach {pattern group} {
    {^clock_free_[0-9]+_leaf_[0-9]+$} "free register leaves"
    {^clock_sram(_\S+_group)?$} "SRAM leaves"
    {^clock_tile_u_lane_[0-9]+$} "each tile's clock pin"
    {^clock_tile_trunk$} "tiles against the top's flops"
    {^clock_root$} "top's flops against the tiles"
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}
set unbalanced {}
foreach inst [$block getInsts] {
  set group [group_of $inst]
  if {$group eq ""} {
    continue
  }
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {[domain [$input getNet]] ne "reg_clk"} {
    lappend heads($group) $inst
  }
}
foreach inst $members(delay) {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [origin [$driver getInst]] eq "delay"} {
    continue
  }
  set first $inst
  set length 0
  while {1} {
    incr length
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set head [lindex $loads 0]
    if {[origin [$head getInst]] ne "delay"} {
      break
    }
    set inst [$head getInst]
  }
  if {[string match delaybuf_* [$first getName]]} {
    set group "register clock"
  } elseif {[llength $loads] == 1} {
    set group [group_of [$head getInst]]
  } else {
    set group ""
  }
  if {$group eq ""} {
    lappend unbalanced "[$first getName] ([llength $loads] loads)"
    continue
  }
  set start [get_property [get_pins [$first getName]/A] arrival_max_rise]
  set end [get_property [get_pins [[$inst findITerm Y] getName]] arrival_max_rise]
  if {$group ne "register clock"} {
    set end [get_property [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]] arrival_max_rise]
  }
  lappend chains($group) [list $length [expr {$end - $start}] $end]
}
if {[llength $unbalanced]} {
  utl::error FLW 193 "[llength $unbalanced] delay buffer chains end on no group, first [lrange $unbalanced 0 4]"
}

# each group's flop, SRAM and tile clock pins, up the tree to its head
proc head_of {net} {
  global head_cache
  set name [$net getName]
  if {![info exists head_cache($name)]} {
    set head_cache($name) ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[group_of $inst] ne ""} {
        set head_cache($name) $inst
      } elseif {[origin $inst] in {delay tree pad}} {
        set head_cache($name) [head_of [[$inst findITerm A] getNet]]
      }
    }
  }
  return $head_cache($name)
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$pin getNet] eq "NULL"} {
    continue
  }
  set head [head_of [$pin getNet]]
  if {$head ne "" && [domain [$pin getNet]] eq "clk"} {
    set sink [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    lappend sinks([group_of $head]) [get_property $sink arrival_max_rise]
    lappend fast_sinks([group_of $head]) [get_property $sink arrival_min_rise]
  }
}

# tables
proc share {part whole} {
  return [format "%.1f%%" [expr {$whole ? 100.0 * $part / $whole : 0.0}]]
}
set lines {}
lappend lines "$design, $database of $out, arrivals on $wires"
lappend lines ""
set total [tcl::mathop::+ {*}[dict values $counts]]
lappend lines [format "%-40s %8s %7s" "cells by origin" count share]
dict for {class label} $origins {
  lappend lines [format "%-40s %8d %7s" $label [dict get $counts $class] [share [dict get $counts $class] $total]]
}
lappend lines [format "%-40s %8d" total $total]
dict for {name count} $macro_counts {
  lappend lines [format "%-40s %8d" "  not counted: $name" $count]
}
dict for {name count} $physical {
  lappend lines [format "%-40s %8d" "  not counted: $name" $count]
}

lappend lines ""
set holds [dict get $counts hold]
lappend lines [format "%-36s %6s %7s %6s %6s %6s %34s" "hold buffers by path" count share HB BUF ends "capture less launch, FF (ps, pairs)"]
dict for {class label} $hold_classes {
  set count [dict get $hold_counts $class]
  set skew ""
  if {[dict exists $hold_skews $class]} {
    set values [dict get $hold_skews $class]
    set skew [format "%.1f to %.1f, mean %.1f (%d)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  set hb [expr {[dict exists $hold_masters "$class HB4"] ? [dict get $hold_masters "$class HB4"] : 0}]
  set buf [expr {$count - $hb}]
  set end_count [expr {[dict exists $hold_ends $class] ? [llength [lsort -unique [dict get $hold_ends $class]]] : 0}]
  lappend lines [format "%-36s %6d %7s %6d %6d %6d %34s" $label $count [share $count $holds] $hb $buf $end_count $skew]
}

lappend lines ""
lappend lines [format "%-34s %6s %6s %7s %10s %10s %9s %10s %10s" "delay buffers by group, SS" count groups delayed "chain (ps)" "head (ps)" "delay" "sinks (ps)" "at FF (ps)"]
set delays [dict get $counts delay]
foreach group [lsort -unique [concat [array names heads] [array names chains] [array names sinks]]] {
  set groups [expr {[info exists heads($group)] ? [llength $heads($group)] : ""}]
  set count 0
  set delay 0.0
  set arrival 0.0
  foreach chain [expr {[info exists chains($group)] ? $chains($group) : {}}] {
    lassign $chain length chain_delay head_arrival
    incr count $length
    set delay [expr {$delay + $chain_delay}]
    set arrival [expr {$arrival + $head_arrival}]
  }
  set chain_count [expr {[info exists chains($group)] ? [llength $chains($group)] : 0}]
  lappend lines [format "%-34s %6d %6s %7d %10s %10s %9s %10s %10s" $group $count $groups $chain_count \
    [expr {$chain_count ? [format "%.1f" [expr {$delay / $chain_count}]] : ""}] \
    [expr {$chain_count ? [format "%.1f" [expr {$arrival / $chain_count}]] : ""}] \
    [expr {$chain_count ? [share $delay $arrival] : ""}] \
    [expr {[info exists sinks($group)] ? [format "%.1f" [expr {[tcl::mathop::+ {*}$sinks($group)] / [llength $sinks($group)]}]] : ""}] \
    [expr {[info exists fast_sinks($group)] ? [format "%.1f" [expr {[tcl::mathop::+ {*}$fast_sinks($group)] / [llength $fast_sinks($group)]}]] : ""}]]
}
lappend lines [format "%-34s %6d" total $delays]

puts [join $lines "\n"]
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines "\n"]
close $file

# every hold buffer with its class and the pins it feeds, for a closer look
set file [open [file rootname $report].hold w]
puts $file [join $hold_list "\n"]
close $file
