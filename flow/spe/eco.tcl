# slew, load and fanout first, then setup with ideal clocks
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
