name,figure,value
wcb_slice,bench_cover_latency_cycles,12
wcb_slice,bench_pixels_per_cycle,31.85
wcb_slice,bench_texture_latency_cycles,2
wcb_slice,cell_area_um2,501181
wcb_slice,core_area_um2,1.44114e+06
wcb_slice,die_area_um2,1.46393e+06
wcb_slice,excepted_endpoints,2774
wcb_slice,exceptions,8
wcb_slice,hold_slack_ns,0.097569
wcb_slice,max_delays_ns,8
wcb_slice,period_ns,8
wcb_slice,power_mw,49.3726
wcb_slice,setup_slack_ns,0.223103
wcb_slice,synth_cells,26101
wcb_slice,timed_endpoints,16697
wcb_slice,wire_length_um,2.16457e+06
wcb_top,bench_cover_latency_cycles,12
wcb_top,bench_pixels_per_cycle,31.85
wcb_top,bench_texture_latency_cycles,2
wcb_top,cell_area_um2,491791
wcb_top,core_area_um2,7.24324e+06
wcb_top,die_area_um2,7.29025e+06
wcb_top,excepted_endpoints,1546
wcb_top,exceptions,16
wcb_top,hold_slack_ns,0.099783
wcb_top,max_delays_ns,8
wcb_top,period_ns,8
wcb_top,power_mw,233.227
wcb_top,setup_slack_ns,0.247398
wcb_top,synth_cells,10969
wcb_top,timed_endpoints,23328
wcb_top,wire_length_um,2.1013e+06
