name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14182.6
rbe,core_area_um2,36279.7
rbe,die_area_um2,38323.2
rbe,excepted_endpoints,287
rbe,exceptions,19
rbe,hold_slack_ns,0.009597
rbe,max_delays_ns,0.714
rbe,multicycles,2
rbe,period_ns,0.714
rbe,power_mw,124.325
rbe,setup_slack_ns,0.018432
rbe,synth_cells,74920
rbe,timed_endpoints,81602
rbe,wire_length_um,545689
