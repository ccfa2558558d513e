name,figure,value
rbe,bench_lane_cycles_per_pixel,512
rbe,cell_area_um2,14280.9
rbe,core_area_um2,36279.7
rbe,die_area_um2,38323.2
rbe,excepted_endpoints,297
rbe,exceptions,19
rbe,hold_slack_ns,0.009383
rbe,max_delays_ns,0.666
rbe,multicycles,2
rbe,period_ns,0.666
rbe,power_mw,133.695
rbe,setup_slack_ns,0.014438
rbe,synth_cells,75593
rbe,timed_endpoints,81715
rbe,wire_length_um,562612
