name,figure,value
rob_chan,bench_axi0_lines_per_kcycle,888
rob_chan,bench_axi1_lines_per_kcycle,888
rob_chan,cell_area_um2,5287.52
rob_chan,core_area_um2,8258.11
rob_chan,die_area_um2,8680.35
rob_chan,excepted_endpoints,307
rob_chan,exceptions,16
rob_chan,hold_slack_ns,0.002754
rob_chan,max_delays_ns,0.7
rob_chan,period_ns,0.937
rob_chan,power_mw,13.8356
rob_chan,setup_slack_ns,0.024186
rob_chan,synth_cells,24091
rob_chan,timed_endpoints,24146
rob_chan,wire_length_um,193193
rob_top,bench_axi0_lines_per_kcycle,888
rob_top,bench_axi0_reorder_lines_per_kcycle,848
rob_top,bench_axi1_lines_per_kcycle,888
rob_top,bench_axi1_reorder_lines_per_kcycle,851
rob_top,cell_area_um2,16067.8
rob_top,core_area_um2,160814
rob_top,die_area_um2,243544
rob_top,excepted_endpoints,1170
rob_top,exceptions,23
rob_top,hold_slack_ns,0.010616
rob_top,max_delays_ns,0.95
rob_top,period_ns,0.937
rob_top,power_mw,380.935
rob_top,setup_slack_ns,0.03306
rob_top,synth_cells,67415
rob_top,timed_endpoints,50865
rob_top,wire_length_um,1.94085e+06
