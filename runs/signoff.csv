name,figure,value
voq_slice,bench_select_latency_cycles,6
voq_slice,bench_slice_gbps_min,281.63
voq_slice,cell_area_um2,11558.5
voq_slice,core_area_um2,33709
voq_slice,die_area_um2,34506.8
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.010161
voq_slice,period_ns,0.909
voq_slice,power_mw,119.263
voq_slice,setup_slack_ns,0.013861
voq_slice,synth_cells,67558
voq_slice,timed_endpoints,57930
voq_slice,wire_length_um,628633
voq_top,bench_select_latency_cycles,6
voq_top,bench_slice_gbps_min,281.63
voq_top,cell_area_um2,5643.83
voq_top,core_area_um2,334591
voq_top,die_area_um2,338181
voq_top,excepted_endpoints,1432
voq_top,exceptions,22
voq_top,hold_slack_ns,0.007553
voq_top,max_delays_ns,0.909
voq_top,period_ns,0.909
voq_top,power_mw,967.988
voq_top,setup_slack_ns,0.007891
voq_top,synth_cells,29230
voq_top,timed_endpoints,39180
voq_top,wire_length_um,521073
