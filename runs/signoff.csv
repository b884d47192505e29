name,figure,value
qu_slice,bench_pop_gbps,60.004
qu_slice,bench_pop_latency_cycles,9
qu_slice,bench_push_gbps,60.004
qu_slice,cell_area_um2,4926.52
qu_slice,core_area_um2,9234.39
qu_slice,die_area_um2,9234.39
qu_slice,excepted_endpoints,0
qu_slice,exceptions,4
qu_slice,hold_slack_ns,0.005105
qu_slice,period_ns,1.0666
qu_slice,power_mw,18.9021
qu_slice,setup_slack_ns,0.043649
qu_slice,synth_cells,18140
qu_slice,timed_endpoints,34184
qu_slice,wire_length_um,199740
