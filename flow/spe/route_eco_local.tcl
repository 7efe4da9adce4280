source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/5_5_vt.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

read_extracted_apart 5_5_vt.odb 5_6_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_6_eco.before.rpt

# The local routing drops the guides of the nets it holds, and the incremental
# global route gives new ones only to the nets that the repair changes, so in
# the first trial of run spe_power the nets that lost their wires over a
# changed cell had no guides and stayed unrouted. Every routed net without
# guides gets them from its own wire first.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"
      && ![llength [$net getGuides]]} {
    guides_from_wire $net
  }
}

remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters [cell_masters]
set places [cell_places]

# tile inputs over the views' transition
set stream [open $out/5_6_eco.before.rpt]
set slew_pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_lane_[0-9]+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> tile pin]} {
    lappend slew_pins $tile $pin
  }
}
close $stream
lassign [buffer_tile_inputs $slew_pins tile_input_local] slew_buffers channel_buffers
utl::info FLW 187 "[expr {[llength $slew_pins] / 2}] tile inputs over the views' transition, $slew_buffers buffers, $channel_buffers of them where the column channel meets a row channel"

# Only the nets that this repair changes are routed again, so every other net
# keeps the wires that the extraction read.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -setup_margin 20 -hold_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# A buffer that drives a pin still over its limit gets twice its strength. In
# the first trial repair_design left a BUFx2 at 321 ps on the input of
# wire19808, 78 um away.
report_check_types -max_slew -violators > $out/5_6_eco.repaired.rpt
set stream [open $out/5_6_eco.repaired.rpt]
set upsized 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 201 "no pin $name of the slew report"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
      continue
    }
    foreach size {2 3 4 5 6f 8 10 12 12f 16f 24} {
      set stronger BUFx${size}_ASAP7_75t_$flavour
      if {[string trimright $size f] >= 2 * $drive && [[ord::get_db] findMaster $stronger] ne "NULL"} {
        if {[replace_cell $cell $stronger]} {
          incr upsized
        }
        break
      }
    }
  }
}
close $stream
utl::info FLW 200 "$upsized buffers before slew misses given twice their strength"
report_worst_slack -max
report_worst_slack -min

legalize_changed $masters
place_fill

unroute_changed $before $places "" 5_6_eco
write_db $out/5_6_eco.odb
