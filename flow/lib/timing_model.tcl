source flow/lib/setup.tcl

# one corner a session, so that each view gets its own corner's delays
set corner $::env(CORNER)
read_database $out/3_place.odb $corner
read_sdc constraints/${design}_views.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
