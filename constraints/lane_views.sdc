# core clock for the lane's timing views. No driving cell, derate, uncertainty
# or port delay: the top applies its own, and a driving cell here would be
# counted into every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]

# The inputs' transition is the range that the lane is closed against. The view
# takes setup at the slowest edge and hold at the fastest, and states the slowest
# as each input's max_transition.
set_input_transition -max 100 [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]
