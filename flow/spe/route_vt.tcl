source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

# the same swaps once more on the whole routing at the end
set input 5_4_local.odb
set stage 5_5_vt
if {[info exists ::env(VT_IN)]} {
  set input $::env(VT_IN)
  set stage $::env(VT_OUT)
}
read_database $out/$input
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

read_extracted_apart $input $stage
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/$stage.before.rpt

# The last misses are mended by a faster threshold voltage of the same cell,
# whose layout differs only in its implant, so no wire is routed again. A swap
# is made only where the two masters' size, pins and obstructions on the
# routing and cut layers are the same.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> base flavour]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}SL]
  if {$faster eq "NULL" || [master_shapes [$inst getMaster]] ne [master_shapes $faster]} {
    return ""
  }
  return $faster
}

set swapped {}
proc swap_faster {cell} {
  global swapped
  set inst [sta::sta_to_db_inst $cell]
  set faster [faster_master $inst]
  if {$faster eq "" || [dict exists $swapped [$inst getName]]} {
    return 0
  }
  set slower [[$inst getMaster] getName]
  if {![replace_cell $cell [$faster getName]]} {
    return 0
  }
  dict set swapped [$inst getName] [list $cell $slower]
  return 1
}

# slew: the driver of each pin over its limit
set stream [open $out/$stage.before.rpt]
set slew_swaps 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  # a tile's bus pin matches as written, a flop named with brackets only escaped
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 197 "no pin $name of the slew report"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr slew_swaps [swap_faster [get_cells -of_objects $driver]]
  }
}
close $stream
utl::info FLW 194 "$slew_swaps drivers of slew misses on a faster threshold voltage"

# Setup: on the worst path, the slowest cell that can swap, until the path has
# 5 ps or no cell is left; at most 200 swaps.
set setup_swaps 0
while {$setup_swaps < 200} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= 5} {
    break
  }
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set delay [expr {$arrival - $previous}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$inst ne "NULL" && $delay > $best_delay && [$net getSigType] ne "CLOCK" && [faster_master $inst] ne ""
          && ![dict exists $swapped [$inst getName]]} {
        set best $cell
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  # A clock gate's enable can end a path on which every cell is fast already.
  # The gate itself then goes faster, which moves its clock a few picoseconds
  # earlier, as on the paths from out_ready in run register_reset.
  if {$best eq ""} {
    set endpoint [get_cells -of_objects [get_property [lindex [get_property $path points] end] pin]]
    set inst [sta::sta_to_db_inst $endpoint]
    if {[string match ICG* [[$inst getMaster] getName]] && [faster_master $inst] ne ""
        && ![dict exists $swapped [$inst getName]]} {
      set best $endpoint
    }
  }
  if {$best eq "" || ![swap_faster $best]} {
    break
  }
  utl::report [format "%s to a faster threshold voltage, worst setup %.1f ps" [get_full_name $best] [get_property $path slack]]
  incr setup_swaps
}
utl::info FLW 195 "$setup_swaps cells on setup paths on a faster threshold voltage"

# A swap that leaves a hold miss at the fast corner is taken back.
set restored 0
while {[sta::worst_slack_cmd min] < 0} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set undone 0
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} {
      continue
    }
    lassign [dict get $swapped [$inst getName]] cell slower
    if {$slower ne ""} {
      replace_cell $cell $slower
      dict set swapped [$inst getName] [list $cell ""]
      incr restored
      set undone 1
      break
    }
  }
  if {!$undone} {
    break
  }
}
utl::info FLW 196 "$restored swaps taken back for hold"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $out/$stage.odb
