name,figure,value
voq_slice,bench_select_latency_cycles,6
voq_slice,bench_slice_gbps_min,281.63
voq_slice,cell_area_um2,11684.8
voq_slice,core_area_um2,30988.9
voq_slice,die_area_um2,31754.1
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.01091
voq_slice,period_ns,0.909
voq_slice,power_mw,126.007
voq_slice,setup_slack_ns,0.011932
voq_slice,synth_cells,67558
voq_slice,timed_endpoints,59972
voq_slice,wire_length_um,660070
