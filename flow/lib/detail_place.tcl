source flow/lib/setup.tcl

read_database $out/3_2_resized.odb
read_constraints func

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
# supplies of the cells added here
global_connect
write_db $out/3_place.odb
