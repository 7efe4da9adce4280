source flow/lib/setup.tcl
source flow/spe/routed_repair.tcl

read_database $out/$::env(ROUTED)
read_extracted $::env(SPEF)
