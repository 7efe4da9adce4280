source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_9_vt.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

# the extraction of the threshold swap's session
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_9_vt.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_10_eco.before.rpt

remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters [cell_masters]
set places [cell_places]

# Drivers of slew misses get at least three times their strength, and a split
# buffer that misses the limit at its input is taken out again. After the whole
# routing of run whole_route, BUFx2 cells drove the inputs of three split
# buffers, which the legalizer had moved over 25 um off the line to their
# loads, with up to 467 ps, and a BUFx6f in place of one still gave 339 ps.
set stream [open $out/5_10_eco.before.rpt]
set upsized 0
set removed 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 217 "no pin $name of the slew report"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match slew_split_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set split_net [[$inst findITerm Y] getNet]
    foreach iterm [$split_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $split_net
    incr removed
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
      utl::warn FLW 218 "[get_full_name $cell] ([$master getName]) drives $name and is no buffer"
      continue
    }
    foreach size {3 4 5 6f 8 10 12 12f 16f 24} {
      set stronger BUFx${size}_ASAP7_75t_$flavour
      if {[string trimright $size f] >= 3 * $drive && [[ord::get_db] findMaster $stronger] ne "NULL"} {
        if {[replace_cell $cell $stronger]} {
          utl::report "[get_full_name $cell] [$master getName] to $stronger for $name"
          incr upsized
        }
        break
      }
    }
  }
}
close $stream
utl::info FLW 219 "$upsized drivers of slew misses given three times their strength, $removed split buffers taken out"

# Clock gates that drive a clock pin over 58 ps at SS go to the faster
# threshold voltage of the same cell, which needs no new wire. The gate in
# front of an SRAM's leaf drove 61.6 ps against the limit of 60 ps.
set gate_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(ICG.*_ASAP7_75t_)(L|R)$} [$master getName] -> base flavour]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set worst 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set load [get_pins -quiet $name]
      if {$load eq ""} {
        set load [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      }
      if {$load ne ""} {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
  }
  set cell [get_cells -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] [$inst getName]]]
  if {$worst > 58 && [replace_cell $cell ${base}SL]} {
    utl::report [format "%s to %sSL, %.1f ps at its loads" [$inst getName] $base $worst]
    incr gate_swaps
  }
}
utl::info FLW 222 "$gate_swaps clock gates on the faster threshold voltage"
report_worst_slack -max
report_worst_slack -min

legalize_changed $masters
place_fill
unroute_changed $before $places "" 5_10_eco
write_db $out/5_10_eco.odb
