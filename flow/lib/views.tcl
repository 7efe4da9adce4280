source flow/lib/setup.tcl

# One corner a session, so that each view gets its own corner's delays. The
# views' constraints have no driving cell, which would be counted into every
# arc of the view.
set corner $::env(CORNER)
read_database $out/6_final.odb $corner
# one set of extraction rules, so the typical view reads the slow corner's file
read_spef $out/final/${design}_[expr {$corner eq "typical" ? "slow" : $corner}].spef
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the tree's own delay stays in the arcs, with no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/final/${design}_$corner.lib
