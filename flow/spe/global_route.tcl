# The top's global routing with the kit's derating of 0.25 on every layer left
# 116 overflows after thirty passes, at the tiles' pin edges and in the halo
# channel, while M4 to M7 stayed under 40% used. Less derating above M3 routed
# the same database with none after thirteen passes. The adjustment is set
# again ahead of every global_route call, since each stage's database read
# sets the kit's.
proc route_adjustments {args} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
}
trace add execution global_route enter route_adjustments

# A long-wire buffer that the repair puts over the middle of a tile lies more
# than the legalizer's default 500 sites and 100 rows from the nearest free row
# (DPL-0036), so the top's legalization may move cells as far as a tile's half.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  detailed_placement_default -max_displacement {1000 200} {*}$args
}

# Setup on the global route's estimate came out 37 ps better than on the
# extracted layout (+10.8 against -26.0 ps at SS, on clock-gate enables behind
# chains of small buffers), so the top's repair here keeps a setup margin. Like
# every timing repair of the top it removes no buffer (see the top's placement
# repair).
rename repair_timing repair_timing_default
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] 30
  }
  repair_timing_default {*}$args -skip_buffer_removal
}

source flow/lib/global_route.tcl
