set design spe
set clock_period 1111
set macros {fakeram_256x128 fakeram7_64x256}
set blocks {lane}

# The layout reads the lane's hand-off views, written from its routed database.
# Synthesis takes the lane as a black box and reads only its ports, so it keeps
# the views of the lane's placement, which the lane's flow writes first.
proc block_library {name corner {stage routed}} {
  set folder [file dirname $::env(OUT)]/$name
  if {$stage eq "routed"} {
    set folder $folder/final
  }
  return $folder/${name}_$corner.lib
}

proc block_lef {name} {
  return [file dirname $::env(OUT)]/$name/final/$name.lef
}

# modes, the first is the one the flow repairs
set sdc_files [dict create func constraints/spe_func.sdc shift constraints/spe_shift.sdc]

# floorplan targets
set min_layer M2
set max_layer M7
set clock_min_layer M4
set lane_channel 10.8
set feeder_width 16.2
set halo_channel 32.0
set pin_margin 3.024

# scan: the top's core flops follow each tile on that tile's chain, from the
# tile's last scan output to the chain's port, listed south to north as the
# tiles stand, and the register clock's flops on chain 8
set scan_enable scan_en
set tile_order {6 7 4 5 2 3 0 1}
set core_chains {}
foreach tile $tile_order {
  lappend core_chains [list "u_lane_$tile/scan_out\[3\]" "scan_out\[$tile\]"]
}
set scan_domains [dict create clk $core_chains reg_clk {{scan_in[8] scan_out[8]}}]

# Placement. At a target density of 0.6 and 0.7 the placer diverged (GPL-0324)
# and later held its overflow at 1.0, with and without the routability-driven
# mode (GPL-0305 with it). At 0.5 it converges, and without that mode the
# global router's overflow was small.
set place_density 0.50
set place_modes {-timing_driven}
