name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14272.5
rbe,core_area_um2,36279.7
rbe,die_area_um2,38323.2
rbe,excepted_endpoints,297
rbe,exceptions,19
rbe,hold_slack_ns,0.009236
rbe,max_delays_ns,0.666
rbe,multicycles,2
rbe,period_ns,0.666
rbe,power_mw,69.9565
rbe,setup_slack_ns,0.018824
rbe,synth_cells,74954
rbe,timed_endpoints,79369
rbe,wire_length_um,556563
