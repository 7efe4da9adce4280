source flow/lib/setup.tcl

read_database $out/3_2_resized.odb
read_constraints func

# Port buffers of the west pins land beside the halo banks, which stand flush
# with the core edge, so the nearest row can lie some 40 um away.
detailed_placement -max_displacement {1500 200}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
# supplies of the cells added here
global_connect
write_db $out/3_place.odb
