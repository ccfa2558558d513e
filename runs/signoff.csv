name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14082.7
rbe,core_area_um2,37039.5
rbe,die_area_um2,39104
rbe,excepted_endpoints,287
rbe,exceptions,19
rbe,hold_slack_ns,0.003162
rbe,max_delays_ns,0.714
rbe,multicycles,2
rbe,period_ns,0.714
rbe,power_mw,125.374
rbe,setup_slack_ns,0.022432
rbe,synth_cells,74920
rbe,timed_endpoints,81602
rbe,wire_length_um,544517
