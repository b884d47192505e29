name,figure,value
bobolink_qu,bench_pop_gbps,60.004
bobolink_qu,bench_pop_latency_cycles,9
bobolink_qu,bench_push_gbps,60.004
bobolink_qu,cell_area_um2,10445.1
bobolink_qu,core_area_um2,132622
bobolink_qu,die_area_um2,134598
bobolink_qu,excepted_endpoints,8930
bobolink_qu,exceptions,20
bobolink_qu,hold_slack_ns,0.006318
bobolink_qu,max_delays_ns,1
bobolink_qu,period_ns,1.0666
bobolink_qu,power_mw,168.755
bobolink_qu,setup_slack_ns,0.05246
bobolink_qu,synth_cells,49992
bobolink_qu,timed_endpoints,71136
bobolink_qu,wire_length_um,983343
bobolink_qu_1000,bench_pop_gbps,64
bobolink_qu_1000,bench_pop_latency_cycles,9
bobolink_qu_1000,bench_push_gbps,64
bobolink_qu_1000,cell_area_um2,10487.5
bobolink_qu_1000,core_area_um2,132622
bobolink_qu_1000,die_area_um2,134598
bobolink_qu_1000,excepted_endpoints,8962
bobolink_qu_1000,exceptions,20
bobolink_qu_1000,hold_slack_ns,0.00734
bobolink_qu_1000,max_delays_ns,0.9
bobolink_qu_1000,period_ns,1
bobolink_qu_1000,power_mw,179.246
bobolink_qu_1000,setup_slack_ns,0.013883
bobolink_qu_1000,synth_cells,50382
bobolink_qu_1000,timed_endpoints,71252
bobolink_qu_1000,wire_length_um,1.00681e+06
bobolink_qu_1000_eco2,bench_pop_gbps,64
bobolink_qu_1000_eco2,bench_pop_latency_cycles,9
bobolink_qu_1000_eco2,bench_push_gbps,64
bobolink_qu_1000_eco2,cell_area_um2,10487.5
bobolink_qu_1000_eco2,core_area_um2,132622
bobolink_qu_1000_eco2,die_area_um2,134598
bobolink_qu_1000_eco2,excepted_endpoints,8964
bobolink_qu_1000_eco2,exceptions,20
bobolink_qu_1000_eco2,hold_slack_ns,0.007347
bobolink_qu_1000_eco2,max_delays_ns,0.9
bobolink_qu_1000_eco2,period_ns,1
bobolink_qu_1000_eco2,power_mw,179.18
bobolink_qu_1000_eco2,setup_slack_ns,0.013973
bobolink_qu_1000_eco2,synth_cells,50243
bobolink_qu_1000_eco2,timed_endpoints,71256
bobolink_qu_1000_eco2,wire_length_um,1.00776e+06
bobolink_qu_1000_eco3,bench_pop_gbps,64
bobolink_qu_1000_eco3,bench_pop_latency_cycles,9
bobolink_qu_1000_eco3,bench_push_gbps,64
bobolink_qu_1000_eco3,cell_area_um2,10487.5
bobolink_qu_1000_eco3,core_area_um2,132622
bobolink_qu_1000_eco3,die_area_um2,134598
bobolink_qu_1000_eco3,excepted_endpoints,8964
bobolink_qu_1000_eco3,exceptions,20
bobolink_qu_1000_eco3,hold_slack_ns,0.007347
bobolink_qu_1000_eco3,max_delays_ns,0.9
bobolink_qu_1000_eco3,period_ns,1
bobolink_qu_1000_eco3,power_mw,179.181
bobolink_qu_1000_eco3,setup_slack_ns,-0.109619
bobolink_qu_1000_eco3,synth_cells,50284
bobolink_qu_1000_eco3,timed_endpoints,71256
bobolink_qu_1000_eco3,wire_length_um,1.00784e+06
bobolink_qu_eco1,bench_pop_gbps,60.004
bobolink_qu_eco1,bench_pop_latency_cycles,9
bobolink_qu_eco1,bench_push_gbps,60.004
bobolink_qu_eco1,cell_area_um2,10545.5
bobolink_qu_eco1,core_area_um2,132622
bobolink_qu_eco1,die_area_um2,134598
bobolink_qu_eco1,excepted_endpoints,8988
bobolink_qu_eco1,exceptions,20
bobolink_qu_eco1,hold_slack_ns,0.006846
bobolink_qu_eco1,max_delays_ns,1
bobolink_qu_eco1,period_ns,1.0666
bobolink_qu_eco1,power_mw,168.764
bobolink_qu_eco1,setup_slack_ns,0.054715
bobolink_qu_eco1,synth_cells,50189
bobolink_qu_eco1,timed_endpoints,71252
bobolink_qu_eco1,wire_length_um,986146
bobolink_qu_lp,bench_pop_gbps,64
bobolink_qu_lp,bench_pop_latency_cycles,9
bobolink_qu_lp,bench_push_gbps,64
bobolink_qu_lp,cell_area_um2,10630.6
bobolink_qu_lp,core_area_um2,132622
bobolink_qu_lp,die_area_um2,134598
bobolink_qu_lp,excepted_endpoints,8964
bobolink_qu_lp,exceptions,20
bobolink_qu_lp,hold_slack_ns,0.003515
bobolink_qu_lp,max_delays_ns,0.9
bobolink_qu_lp,period_ns,1
bobolink_qu_lp,power_mw,96.8562
bobolink_qu_lp,setup_slack_ns,0.009024
bobolink_qu_lp,synth_cells,50284
bobolink_qu_lp,timed_endpoints,71256
bobolink_qu_lp,wire_length_um,968429
qu_slice,bench_pop_gbps,60.004
qu_slice,bench_pop_latency_cycles,9
qu_slice,bench_push_gbps,60.004
qu_slice,cell_area_um2,4600.56
qu_slice,core_area_um2,9234.39
qu_slice,die_area_um2,9234.39
qu_slice,excepted_endpoints,0
qu_slice,exceptions,4
qu_slice,hold_slack_ns,0.008996
qu_slice,period_ns,1.0666
qu_slice,power_mw,18.8252
qu_slice,setup_slack_ns,0.029005
qu_slice,synth_cells,18140
qu_slice,timed_endpoints,34184
qu_slice,wire_length_um,223366
qu_slice_1000,bench_pop_gbps,64
qu_slice_1000,bench_pop_latency_cycles,9
qu_slice_1000,bench_push_gbps,64
qu_slice_1000,cell_area_um2,4606.41
qu_slice_1000,core_area_um2,9234.39
qu_slice_1000,die_area_um2,9234.39
qu_slice_1000,excepted_endpoints,0
qu_slice_1000,exceptions,4
qu_slice_1000,hold_slack_ns,0.010775
qu_slice_1000,period_ns,1
qu_slice_1000,power_mw,20.0148
qu_slice_1000,setup_slack_ns,0.03089
qu_slice_1000,synth_cells,18201
qu_slice_1000,timed_endpoints,34184
qu_slice_1000,wire_length_um,219544
qu_slice_1000_r21,bench_pop_gbps,64
qu_slice_1000_r21,bench_pop_latency_cycles,9
qu_slice_1000_r21,bench_push_gbps,64
qu_slice_1000_r21,cell_area_um2,4606.41
qu_slice_1000_r21,core_area_um2,9234.39
qu_slice_1000_r21,die_area_um2,9234.39
qu_slice_1000_r21,excepted_endpoints,0
qu_slice_1000_r21,exceptions,4
qu_slice_1000_r21,hold_slack_ns,0.010775
qu_slice_1000_r21,period_ns,1
qu_slice_1000_r21,power_mw,19.9619
qu_slice_1000_r21,setup_slack_ns,0.03089
qu_slice_1000_r21,synth_cells,18201
qu_slice_1000_r21,timed_endpoints,34184
qu_slice_1000_r21,wire_length_um,219544
qu_slice_lp,bench_pop_gbps,64
qu_slice_lp,bench_pop_latency_cycles,9
qu_slice_lp,bench_push_gbps,64
qu_slice_lp,cell_area_um2,4641.35
qu_slice_lp,core_area_um2,9234.39
qu_slice_lp,die_area_um2,9234.39
qu_slice_lp,excepted_endpoints,0
qu_slice_lp,exceptions,4
qu_slice_lp,hold_slack_ns,0.006452
qu_slice_lp,period_ns,1
qu_slice_lp,power_mw,9.68331
qu_slice_lp,setup_slack_ns,0.035798
qu_slice_lp,synth_cells,18123
qu_slice_lp,timed_endpoints,34192
qu_slice_lp,wire_length_um,222993
