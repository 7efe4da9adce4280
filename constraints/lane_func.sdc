# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/lane_common.sdc

# budgets at the lane boundary, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# operands and coefficients from the feeder
set operands [get_ports {u[*] xm[*] xp[*] ym[*] yp[*] zm[*] zp[*] c0[*] c1[*]}]
set_input_delay {*}$core -max 500 $operands
set_input_delay {*}$core -min 0 $operands

# stall flags' next state from the sequencer
set flags [get_ports {flag_next[*]}]
set_input_delay {*}$core -max 700 $flags
set_input_delay {*}$core -min 0 $flags

# result to the top write register
set results [get_ports {result[*]}]
set_output_delay {*}$core -max 550 $results
set_output_delay {*}$core -min 0 $results

# scan ports, 40% of the period each way
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 444 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
