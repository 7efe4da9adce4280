# scan shift, both clocks at 10 ns and still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan enable is held at no pin here. It is the one mode in which it
# switches, so its paths into every scan enable and clock-gate test enable are
# timed here, at the shift period, with the budget of the other inputs of each
# clock below.

source constraints/spe_common.sdc

# every port 40% of its clock's period each way, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set core_inputs [get_ports {halo_*_valid halo_*_data[*] out_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {halo_*_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs

# scan enable against the register clock too
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# loads of the scan enable port
set scan_enable_input [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]

# Cut the setup check of the scan enable's budget on clk into the register
# clock's flops and gates. These paths cross the clocks with a 4 ns input
# delay, which no crossing bound of one core period can hold, and the budget on
# reg_clk above times the same change of the enable. Hold stays cut, as for
# every crossing.
set_false_path -setup -from [get_clocks clk] -through $scan_enable_input -to [get_clocks reg_clk]

# Cut the setup check of the budget on reg_clk into the core clock's flops,
# gates and tiles likewise, since the budget on clk times those.
set_false_path -setup -from [get_clocks reg_clk] -through $scan_enable_input -to [get_clocks clk]

set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
