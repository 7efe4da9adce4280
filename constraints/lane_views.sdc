# core clock for the lane's timing views. No driving cell, derate, uncertainty
# or port delay: the top applies its own, and a driving cell here would be
# counted into every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]
