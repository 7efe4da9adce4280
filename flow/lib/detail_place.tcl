source flow/lib/setup.tcl

read_database $out/3_2_resized.odb
read_constraints func

# A port buffer of the west pins can land over a halo bank, which stands flush
# with the core edge, with no row within the default search of about 27 um.
# The cells that the first pass leaves are then placed with a search of 60 um
# across and 30 um up, which is slow over the whole design.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 131 "detailed placement again with a wider search: $message"
  detailed_placement -max_displacement {60 30}
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
# supplies of the cells added here
global_connect
write_db $out/3_place.odb
