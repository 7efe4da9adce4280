# Core and register clocks for the top's timing views. No driving cell, derate,
# uncertainty or port delay: integration applies its own, and a driving cell
# here would be counted into every arc of the view. The file stands apart from
# the mode constraints, which every stage of the top's flow reads.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# The register port's crossings and both resets are bounded to one core period
# without hold, as in the mode constraints.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
