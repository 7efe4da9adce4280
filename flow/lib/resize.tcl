source flow/lib/setup.tcl

read_database $out/3_1_global.odb
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

source flow/$level/eco.tcl

report_worst_slack -max
# supplies of the cells added here
global_connect
write_db $out/3_2_resized.odb
