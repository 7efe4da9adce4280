source flow/lib/setup.tcl

read_database $out/3_place.odb
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

source flow/$level/clock.tcl

# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew
report_clock_latency
# a level may allow repair more buffers than the default share of its cells
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}
repair_timing -setup -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -skip_last_gasp \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# supplies of the cells added here
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $out/4_cts.odb
