source flow/lib/setup.tcl

read_database $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

# the extracted wires, one file for both corners as in the finish
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco.before.rpt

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

# The repair moves and adds cells among routed ones, so the fill comes out
# first and the global routes stay incremental.
remove_fillers
global_route -start_incremental
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slews and loads first, then setup and hold on the extracted wires; the
# global route's repair was 37 ps optimistic on clock-gate enables
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -skip_last_gasp

# Only new and resized cells move: the others are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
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

# fill again, then the new and changed nets and those of the router's
# leftover violations lose their wires and are routed again
set fill_cells {}
foreach flavour $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect

set after [net_shapes]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set leftovers {}
set stream [open $out/5_2_route.drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {$name ni {VDD VSS}} {
    lappend leftovers $name
  }
}
close $stream
# Detailed routing from the routed database, with only the changed nets' wires
# removed, read zero-length segments on some 8,000 other nets (Error2: bp.y()
# >= ep.y()), counted three million violations in its first pass and stopped on
# a connectivity break. Every signal wire is therefore removed, the global
# routes kept, and the whole design routed again.
set rerouted 0
if {[llength $changed] || [llength $leftovers]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 180 "[llength $changed] nets changed by the repair, [llength [lsort -unique $leftovers]] in the router's violations, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out/5_3_eco.congestion.rpt

# Detailed routing takes about 30 GB here, so it runs only when the repair
# changed a net.
if {$rerouted == 0} {
  write_db $out/5_3_eco.odb
  exit
}
detailed_route -output_drc $out/5_3_eco.drc.rpt -or_seed 1 -verbose 1
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas
  detailed_route -output_drc $out/5_3_eco.drc.rpt -or_seed 1 -verbose 1
  set antennas [check_antennas]
  incr round
}
if {![design_is_routed]} {
  utl::error FLW 181 "$design has unrouted nets after the routed repair"
}
global_connect
write_db $out/5_3_eco.odb
