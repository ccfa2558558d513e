name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14149.4
rbe,core_area_um2,37039.5
rbe,die_area_um2,39104
rbe,excepted_endpoints,319
rbe,exceptions,21
rbe,hold_slack_ns,0.009606
rbe,max_delays_ns,0.714
rbe,multicycles,3
rbe,period_ns,0.714
rbe,power_mw,124.299
rbe,setup_slack_ns,0.020998
rbe,synth_cells,74920
rbe,timed_endpoints,81602
rbe,wire_length_um,549853
