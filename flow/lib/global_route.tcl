source flow/lib/setup.tcl

read_database $out/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

global_route -congestion_iterations 30 -verbose -congestion_report_file $out/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed wires at both corners, then route the moved nets again
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt.congestion_repair.rpt
estimate_parasitics -global_routing

# antennas by the technology's rules, repaired only where the check finds one
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -iterations 5
  check_antennas
}

# fill every free site before detailed routing, which then sees the cells;
# each threshold flavour's rows take their own fill
set fill_cells {}
foreach flavour $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose

# supplies of the cells added here
global_connect

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end
  report_checks -path_delay min -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out/5_1_grt.odb
