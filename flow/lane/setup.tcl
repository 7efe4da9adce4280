set design lane
set clock_period 1111
set macros {}
set blocks {}

# modes, the first is the one the flow repairs
set sdc_files [dict create func constraints/lane_func.sdc shift constraints/lane_shift.sdc]

# floorplan targets
set utilization 0.58
set aspect 1.05
set min_layer M2
set max_layer M5
set clock_min_layer M4

# scan
set scan_enable scan_en

# placement
set place_density 0.68
set place_modes {-timing_driven -routability_driven}

# four chains on the core clock, each between its own ports
set scan_domains [dict create clk [list \
  {scan_in[0] scan_out[0]} \
  {scan_in[1] scan_out[1]} \
  {scan_in[2] scan_out[2]} \
  {scan_in[3] scan_out[3]}]]
