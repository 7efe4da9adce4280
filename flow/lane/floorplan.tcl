set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the scan-replaced cell area at the utilization target (design review R10)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set row_height 0.27
set site_width 0.054
set margin 1.08
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 120 [format "lane outline %.3f x %.3f um from %.1f um2 of cells" $die_width $die_height $cell_area]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# power: M1 and M2 rails, M5 straps up the tile and an M4/M5 ring round the core,
# supply pins on M5. M4 straps across the rows would cut the rails beside them off
# from the M5 straps (PDN-0179), so M4 carries only the ring's horizontal sides.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# operands and flags from the feeder strip on the west, the adder tree's pairs
# together, the clock in the middle, and the result at the north end toward the
# top write registers in the plane zone
set west_pins {}
foreach bus {c0 u c1 zp zm} {
  lappend west_pins {*}[bus_bits $bus 32]
}
lappend west_pins clk
lappend west_pins {*}[bus_bits flag_next 5]
foreach bus {yp ym xp xm result} {
  lappend west_pins {*}[bus_bits $bus 32]
}
set tracks [expr {int($core_height / 0.048)}]
set step [expr {max(2, min(4, int($tracks * 0.9 / [llength $west_pins])))}]
place_edge_pins $west_pins west M4 $margin [expr {$margin + $core_height}] $step

# scan on the south edge near the west corner, chains beside each other
set south_pins [list scan_en {*}[bus_bits scan_in 4] {*}[bus_bits scan_out 4]]
set keepouts {}
for {set x [expr {$margin + $strap_offset}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  lappend keepouts [list [expr {$x - 0.1}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.1}]]
}
place_edge_pins $south_pins south M5 $margin [expr {$margin + $core_width / 3}] 4 $keepouts

# taps within 25 um along every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_ring -grid lane -layers {M5 M4} -widths [list $strap_width $strap_width] -spacings $strap_spacing -core_offset 0.084
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M4 M5}
pdngen
