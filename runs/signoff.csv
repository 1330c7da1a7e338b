name,figure,value
rosetown,bench_idle_end_ns,34477
rosetown,bench_idle_start_ns,8673
rosetown,bench_latency_cycles,25
rosetown,bench_passes,8
rosetown,bench_slice_cycles,64
rosetown,cell_area_um2,1.70548e+06
rosetown,core_area_um2,3.83651e+06
rosetown,die_area_um2,6.9696e+06
rosetown,die_aspect_difference_um,0
rosetown,excepted_endpoints,979
rosetown,exceptions,36
rosetown,hold_slack_ns,0.055019
rosetown,latency_less_passes,17
rosetown,max_delays_ns,6.451
rosetown,multicycles,1
rosetown,period_ns,6.451
rosetown,power_mw,40.37
rosetown,setup_slack_ns,0.162026
rosetown,synth_cells,80889
rosetown,timed_endpoints,123588
rosetown,wire_length_um,7.57815e+06
