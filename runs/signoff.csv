name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14208.4
rbe,core_area_um2,36279.7
rbe,die_area_um2,38323.2
rbe,excepted_endpoints,297
rbe,exceptions,19
rbe,hold_slack_ns,0.009623
rbe,max_delays_ns,0.666
rbe,multicycles,2
rbe,period_ns,0.666
rbe,power_mw,70.3424
rbe,setup_slack_ns,0.017616
rbe,synth_cells,75191
rbe,timed_endpoints,79401
rbe,wire_length_um,549524
