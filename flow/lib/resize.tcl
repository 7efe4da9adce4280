source flow/lib/setup.tcl

read_database $out/3_1_global.odb
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

source flow/$level/eco.tcl

report_worst_slack -max
write_db $out/3_2_resized.odb
