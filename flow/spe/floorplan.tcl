set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 206 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# sizes of the parts
lassign [master_size lane] lane_width lane_height
lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeram_256x128] plane_width plane_height
set row_height 0.27
set site_width 0.054
set margin 1.08

# Data flows from the router on the west edge through the halo banks and the
# planes into the feeder strip and the tiles on the east. The lane array sets the
# height, the halo zone and the plane zone stack on the west under the north
# edge, and the register block and the output queue take the strip left below.
set array_width [expr {2 * $lane_width + $lane_channel}]
set array_height [expr {4 * $lane_height + 3 * $lane_channel}]
set halo_width [expr {2 * $bank_width + $halo_channel}]
set core_width [snap [expr {$halo_width + $feeder_width + $array_width}] $site_width]
# a row to spare, since the tiles snap to the tracks above the core's edge
set core_height [snap [expr {$array_height + $row_height}] $row_height]
# The halo channel's wires turn into the plane channels under the plane zone.
# A gap narrower than the macros' two row cuts carries them, with no rows.
set zone_gap 3.78
# Banks stacked without a gap left the router's wire on each bank's lowest read
# pin, 0.048 um above its edge, too close to the obstruction of the bank below
# (six M4 spacing violations). Two rows between them leave eleven M4 tracks.
set bank_gap [expr {2 * 0.27}]
set bank_pitch [expr {$bank_height + $bank_gap}]
set south_strip [expr {$core_height - 4 * $bank_pitch + $bank_gap - $plane_height - $zone_gap}]
if {$south_strip < 20} {
  utl::error FLW 141 [format "south strip of %.1f um under the halo zone" $south_strip]
}
set die_width [snap [expr {$pin_margin + $core_width + $margin}] $site_width]
set die_height [expr {2 * $margin + $core_height}]
utl::info FLW 142 [format "spe outline %.3f x %.3f um, aspect %.2f, south strip %.1f um" \
  $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $south_strip]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_margin $margin [expr {$pin_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# lane array: two columns of four rows, lane 0 and 1 in the north row, all R0
# with their pins on the west face
set array_x [expr {$core_x + $halo_width + $feeder_width}]
set position 0
foreach tile $tile_order {
  set column [expr {$position % 2}]
  set row [expr {$position / 2}]
  incr position
  set x [expr {$array_x + $column * ($lane_width + $lane_channel)}]
  set y [expr {$core_y + $row * ($lane_height + $lane_channel)}]
  place_macro -macro_name u_lane_$tile -location [list $x $y] -orientation R0
}

# halo zone: each link's two banks face each other across the channel, bank 0
# in the west column mirrored, links xm to yp from north to south
set links {xm xp ym yp}
# a track to spare under the north edge, since the macros snap up to their tracks
set plane_y [expr {$core_y + $core_height - $plane_height - 0.048}]
set halo_top [expr {$plane_y - $zone_gap}]
foreach link $links index {0 1 2 3} {
  set y [expr {$halo_top - ($index + 1) * $bank_pitch + $bank_gap}]
  place_macro -macro_name [instances_of fakeram7_64x256 u_halo_$link.u_bank0.*] \
    -location [list $core_x $y] -orientation MY
  place_macro -macro_name [instances_of fakeram7_64x256 u_halo_$link.u_bank1.*] \
    -location [list [expr {$core_x + $bank_width + $halo_channel}] $y] -orientation R0
}

# plane zone: the two planes' low halves face each other, and so do their high
# halves, each pair round the channel that holds its read and write registers
set plane_channel [expr {($halo_width - 4 * $plane_width) / 2}]
set pair_width [expr {2 * $plane_width + $plane_channel}]
foreach half {lo hi} pair {0 1} {
  set x [expr {$core_x + $pair * ($halo_width - $pair_width)}]
  place_macro -macro_name [instances_of fakeram_256x128 u_plane0_$half.*] \
    -location [list $x $plane_y] -orientation MY
  place_macro -macro_name [instances_of fakeram_256x128 u_plane1_$half.*] \
    -location [list [expr {$x + $plane_width + $plane_channel}] $plane_y] -orientation R0
}

# The tile channels stay plain: top logic is kept out, and buffers on the nets
# that cross the array may go in, since no row lies within reach of most of it.
set array_top [expr {$core_y + $array_height}]
set vertical_channel_x [expr {$array_x + $lane_width}]
set channels [list [list $vertical_channel_x $core_y [expr {$vertical_channel_x + $lane_channel}] $array_top]]
for {set row 1} {$row < 4} {incr row} {
  set y [expr {$core_y + $row * ($lane_height + $lane_channel) - $lane_channel}]
  lappend channels [list $array_x $y [expr {$array_x + $array_width}] [expr {$y + $lane_channel}]]
}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
    [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
  $blockage setSoft
}

# power straps of the core grid, used below to keep pins off their tracks
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
# This offset puts a strap pair just inside the row ends beside the plane and
# halo columns, where clock gates sit at the end of rails that are fed from one side.
set m5_offset 3.48

# router side: each link's pins beside its banks, the output port beside the
# output queue at the south end, on M4 and M6 alternately
proc place_west_group {names low high} {
  set even {}
  set odd {}
  foreach {first second} $names {
    lappend even $first
    if {$second ne ""} {
      lappend odd $second
    }
  }
  place_edge_pins $even west M4 $low $high 4
  place_edge_pins $odd west M6 $low $high 3
}
foreach link $links index {0 1 2 3} {
  set high [expr {$halo_top - $index * $bank_pitch}]
  set names [list halo_${link}_ready halo_${link}_valid {*}[bus_bits halo_${link}_data 256]]
  place_west_group $names [expr {$high - $bank_height + 0.5}] [expr {$high - 0.5}]
}
set names [list out_ready out_valid {*}[bus_bits out_data 256]]
place_west_group $names [expr {$core_y + 0.5}] [expr {$core_y + $south_strip - 0.5}]

# south edge: the register port under the register block, then the clock and
# reset toward the feeder strip, and the scan ports under the west tile column
set keepouts {}
for {set x [expr {$core_x + $m5_offset}]} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
  lappend keepouts [list [expr {$x - 0.1}] [expr {$x + 2 * $m5_width + $m5_spacing + 0.1}]]
}
set register_pins [list reg_clk reg_rst_n reg_req reg_we {*}[bus_bits reg_addr 8] {*}[bus_bits reg_wdata 32] \
  reg_ack {*}[bus_bits reg_rdata 32]]
place_edge_pins $register_pins south M5 [expr {$core_x + 1}] [expr {$core_x + $halo_width}] 4 $keepouts
place_edge_pins {clk rst_n} south M5 [expr {$core_x + $halo_width}] $array_x 4 $keepouts
set scan_pins [list scan_en {*}[bus_bits scan_in 9] {*}[bus_bits scan_out 9]]
place_edge_pins $scan_pins south M5 $array_x [expr {$array_x + $lane_width}] 4 $keepouts

# The tiles' south pins (scan) are reached only from M6, since the tile stands
# above them and a top M5 strap may end below them. Where an M6 strap pair lay
# over them (tiles 4 and 5), three nets shorted to VDD, so the M6 offset is
# moved on until every pair keeps clear of every tile's south pin band.
set m6_width 0.544
set m6_spacing 0.128
set m6_pitch 10.8
set m6_clearance 0.3
set pin_top 0
set lane_master [[ord::get_db] findMaster lane]
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0} {
        set pin_top [expr {max($pin_top, double([$box yMax]) / $dbu)}]
      }
    }
  }
}
set bands {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    lappend bands [list [expr {$bottom - $m6_clearance}] [expr {$bottom + $pin_top + $m6_clearance}]]
  }
}
# pdngen centres the first strap of a pair on the offset from the core's edge
proc m6_clear {offset} {
  global bands core_y m6_width m6_spacing m6_pitch
  foreach band $bands {
    lassign $band low high
    set start [expr {$core_y + $offset - $m6_width / 2}]
    set end [expr {$start + 2 * $m6_width + $m6_spacing}]
    set shift [expr {floor(($low - $start) / $m6_pitch) * $m6_pitch}]
    foreach k {0 1} {
      if {$low < $end + $shift + $k * $m6_pitch && $start + $shift + $k * $m6_pitch < $high} {
        return 0
      }
    }
  }
  return 1
}
set m6_offset 3.0
while {![m6_clear $m6_offset]} {
  set m6_offset [expr {$m6_offset + 0.054}]
  if {$m6_offset > 3.0 + $m6_pitch} {
    utl::error FLW 143 "no M6 strap offset keeps clear of the tiles' south pins"
  }
}
utl::info FLW 144 [format "M6 strap offset %.3f um, clear of the tiles' south pins up to %.3f um" $m6_offset $pin_top]

# taps, with rows cut round the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# grid: M1 and M2 rails, straps from M5 to M7 for signals' neighbours, M8 and M9
# for power only; macro grids join the tiles' M5 pins and the SRAMs' M4 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.0
# M8 and M9 are thin and 2 um at most, and from 1.805 um a via onto them needs two
# cuts, so 1.8 um straps go on a fine pitch that puts two straps of each rail
# under every 16 um bump pad
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.25 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 needs 45 nm between cuts, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch fail the GDS check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells lane -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# the built straps against the pin bands
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if {[$box yMin] < $high * $dbu && $low * $dbu < [$box yMax]} {
          utl::error FLW 145 [format "$net M6 strap at %.3f um over a tile's south pins" [expr {double([$box yMin]) / $dbu}]]
        }
      }
    }
  }
}
