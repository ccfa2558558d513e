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
rbe_eco,bench_lane_cycles_per_pixel,512
rbe_eco,cell_area_um2,14207.3
rbe_eco,core_area_um2,36279.7
rbe_eco,die_area_um2,38323.2
rbe_eco,excepted_endpoints,295
rbe_eco,exceptions,19
rbe_eco,hold_slack_ns,0.00959
rbe_eco,max_delays_ns,0.714
rbe_eco,multicycles,2
rbe_eco,period_ns,0.714
rbe_eco,power_mw,124.374
rbe_eco,setup_slack_ns,0.018422
rbe_eco,synth_cells,74992
rbe_eco,timed_endpoints,81714
rbe_eco,wire_length_um,548550
