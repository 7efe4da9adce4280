source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_database $out/2_floorplan.odb
read_constraints func
set_dont_use $dont_use

# a first placement to order the chains by location
global_placement -density $place_density
foreach {domain chains} $scan_domains {
  set resolved {}
  foreach chain $chains {
    lassign $chain head tail
    if {[string match */* $head]} {
      set term [[[ord::get_db_block] findInst [file dirname $head]] findITerm [file tail $head]]
    } else {
      set term [[ord::get_db_block] findBTerm $head]
    }
    lappend resolved [list [$term getNet] $tail]
  }
  scan_stitch $domain $resolved
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# the placement that counts, with the chains and buffers in
global_placement {*}$place_modes -density $place_density
estimate_parasitics -placement
report_worst_slack -max
# supplies of the cells added here
global_connect
write_db $out/3_1_global.odb
