# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is not held by case analysis here. It is the one mode in
# which it switches, so its paths into every scan flop's SE pin and every clock
# gate's test enable are timed here, at the shift period, with the input
# budget of the other inputs below.

source constraints/lane_common.sdc

# every port 40% of the period each way, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
