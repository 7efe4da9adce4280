source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl
source flow/lib/scan.tcl
source flow/lib/scan_clear.tcl

# The register port's two serving-state flops, which the internal core reset
# clears asynchronously, join the register clock's chain here, on the routed
# database, with their scan multiplexers and the hold-off of their clear
# (flow/lib/scan_clear.tcl); the changed nets are routed by route_local.tcl.
read_database $out/5_10_local.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# The local routing drops the guides of the nets it holds, and the incremental
# global route gives new ones only to the nets that the repair changes, so every
# routed net without guides gets them from its own wire first, as in the
# earlier repairs (in the first trial of this stage nine nets over the new
# cells had none and stayed unrouted).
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

scan_clear $scan_domains

legalize_changed $masters
foreach inst [$block getInsts] {
  if {[string match scan_clear_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    utl::report [format "%s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
}
place_fill
unroute_changed $before $places "" 5_11_scan
write_db $out/5_11_scan.odb
