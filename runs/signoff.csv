name,figure,value
wcb_slice,bench_cover_latency_cycles,12
wcb_slice,bench_pixels_per_cycle,31.85
wcb_slice,bench_texture_latency_cycles,2
wcb_slice,cell_area_um2,491797
wcb_slice,core_area_um2,1.44114e+06
wcb_slice,die_area_um2,1.46393e+06
wcb_slice,excepted_endpoints,2774
wcb_slice,exceptions,7
wcb_slice,hold_slack_ns,0.076117
wcb_slice,max_delays_ns,8
wcb_slice,period_ns,8
wcb_slice,power_mw,40.4414
wcb_slice,setup_slack_ns,0.251723
wcb_slice,synth_cells,26052
wcb_slice,timed_endpoints,19922
wcb_slice,wire_length_um,2.09646e+06
wcb_top,bench_cover_latency_cycles,12
wcb_top,bench_pixels_per_cycle,31.85
wcb_top,bench_texture_latency_cycles,2
wcb_top,cell_area_um2,454380
wcb_top,core_area_um2,6.97283e+06
wcb_top,die_area_um2,6.99204e+06
wcb_top,excepted_endpoints,1018
wcb_top,exceptions,12
wcb_top,hold_slack_ns,0.089964
wcb_top,max_delays_ns,8
wcb_top,period_ns,8
wcb_top,power_mw,189.497
wcb_top,setup_slack_ns,0.396462
wcb_top,synth_cells,9756
wcb_top,timed_endpoints,26053
wcb_top,wire_length_um,2.03983e+06
wcb_top_eco1,bench_cover_latency_cycles,12
wcb_top_eco1,bench_pixels_per_cycle,31.85
wcb_top_eco1,bench_texture_latency_cycles,2
wcb_top_eco1,cell_area_um2,473092
wcb_top_eco1,core_area_um2,6.97283e+06
wcb_top_eco1,die_area_um2,6.99204e+06
wcb_top_eco1,excepted_endpoints,1284
wcb_top_eco1,exceptions,12
wcb_top_eco1,hold_slack_ns,0.078706
wcb_top_eco1,max_delays_ns,8
wcb_top_eco1,period_ns,8
wcb_top_eco1,power_mw,190.276
wcb_top_eco1,setup_slack_ns,0.178467
wcb_top_eco1,synth_cells,10276
wcb_top_eco1,timed_endpoints,27122
wcb_top_eco1,wire_length_um,2.22436e+06
