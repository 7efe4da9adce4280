name,figure,value
lane,bench_sweep_cycles,277
lane,cell_area_um2,2822.31
lane,core_area_um2,4608.01
lane,die_area_um2,4906.02
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.010411
lane,period_ns,1.111
lane,power_mw,3.29338
lane,setup_slack_ns,0.039803
lane,synth_cells,20418
lane,timed_endpoints,10218
lane,wire_length_um,73900
spe,bench_sweep_cycles,277
spe,cell_area_um2,8295.83
spe,core_area_um2,82347.9
spe,die_area_um2,84193.7
spe,excepted_endpoints,27628
spe,exceptions,9
spe,hold_slack_ns,0.012552
spe,max_delays_ns,1.111
spe,period_ns,1.111
spe,power_mw,81.1765
spe,setup_slack_ns,0.014728
spe,synth_cells,37768
spe,timed_endpoints,65229
spe,wire_length_um,969430
