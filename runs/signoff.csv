name,figure,value
wcb_slice,bench_cover_latency_cycles,11
wcb_slice,bench_pixels_per_cycle,31.86
wcb_slice,bench_texture_latency_cycles,2
wcb_slice,cell_area_um2,505737
wcb_slice,core_area_um2,1.4712e+06
wcb_slice,die_area_um2,1.49422e+06
wcb_slice,excepted_endpoints,2828
wcb_slice,exceptions,8
wcb_slice,hold_slack_ns,0.094581
wcb_slice,max_delays_ns,8
wcb_slice,period_ns,8
wcb_slice,power_mw,52.5438
wcb_slice,setup_slack_ns,-1.86288
wcb_slice,synth_cells,26368
wcb_slice,timed_endpoints,17275
wcb_slice,wire_length_um,2.44955e+06
wcb_top,bench_cover_latency_cycles,11
wcb_top,bench_pixels_per_cycle,31.86
wcb_top,bench_texture_latency_cycles,2
wcb_top,cell_area_um2,575949
wcb_top,core_area_um2,7.45522e+06
wcb_top,die_area_um2,7.50295e+06
wcb_top,excepted_endpoints,1618
wcb_top,exceptions,16
wcb_top,hold_slack_ns,0.058681
wcb_top,max_delays_ns,8
wcb_top,period_ns,8
wcb_top,power_mw,239.922
wcb_top,setup_slack_ns,0.235917
wcb_top,synth_cells,12559
wcb_top,timed_endpoints,26624
wcb_top,wire_length_um,2.32288e+06
