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
rob_chan,power_mw,14.1858
rob_chan,setup_slack_ns,0.024186
rob_chan,synth_cells,24091
rob_chan,timed_endpoints,24146
rob_chan,wire_length_um,193193
