source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

read_views
read_verilog $out/1_synth.v
link_design $design
read_constraints func

# scan flops in before the outline is sized
scan_replace $scan_enable

source flow/$level/floorplan.tcl

# one tie cell per load
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

check_setup
write_db $out/2_floorplan.odb
