run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,router_markers,signoff_drc_sampled,cells,area_um2
synth_first,uncommitted,qu_slice,synthesis,-0.130,-19.066,,,,,14494,3458.9
synth_first,uncommitted,bobolink_qu,synthesis,-0.083,-16.564,,,,,65332,9438.9
top_constraints_first,uncommitted,bobolink_qu,synthesis,-4.410,-134.092,,,,,68805,9604.8
slice_place_first,uncommitted,qu_slice,placement,0.059,0.000,0.002,0.0999,,,16558,4177
top_place_spine30,uncommitted,bobolink_qu,placement,-5.736,-109.717,-0.005,278102,,,77902,74584
top_place_spine40,uncommitted,bobolink_qu,placement,-5.736,-108.684,-0.005,31211,,,75488,74458
top_place_spine45,uncommitted,bobolink_qu,placement,-5.747,-108.557,-0.003,15892,,,74853,74420
top_place_first,uncommitted,bobolink_qu,placement,-5.705,-108.231,-0.005,13275,,,74125,74522
slice_cts_first,uncommitted,qu_slice,cts,-0.012,-0.178,0.007,,,,17471,4338
slice_outline_w80,551c755 uncommitted RTL,qu_slice,synthesis,0.039,0.000,,,,,18230,4177.1
slice_cts_w80,551c755 uncommitted RTL,qu_slice,placement,0.094,0.000,0.026,0.0993,,,20377,5032
slice_cts_w80,551c755 uncommitted RTL,qu_slice,cts,0.040,0.000,0.002,,,,21685,5246
top_place_second,551c755 uncommitted RTL,bobolink_qu,synthesis,-0.028,-0.226,,,,,46476,8691.3
top_place_second,551c755 uncommitted RTL,bobolink_qu,placement,0.021,0.000,0.007,1201,,,54183,84561
ci_flow_checks,51ce8fa uncommitted RTL,qu_slice,global_place,,,,0.0994,,,,
slice_route_first,51ce8fa uncommitted RTL,qu_slice,global_route,0.036,0.000,0.003,0,,,24238,5427
slice_route_first,51ce8fa uncommitted RTL,qu_slice,route,0.049,0.000,0.001,0,0,0,24238,5427
slice_hold_ten,082b2fa uncommitted RTL,qu_slice,global_route,0.038,0.000,0.011,0,,,26195,5590
slice_hold_ten,082b2fa uncommitted RTL,qu_slice,route,0.050,0.000,0.005,0,0,0,26195,5590
top_cts_first,83f2d55 uncommitted RTL,bobolink_qu,cts,0.020,0.000,0.010,32,,,62684,85377
top_route_first,f5364ee,bobolink_qu,global_route,-0.017,-0.075,0.001,29,,,94000,88123
top_route_first,b721679,bobolink_qu,route,0.036,0.000,0.007,0,1,,95050,88123
top_route_first,9d52b81,bobolink_qu,route,0.032,0.000,0.010,0,1,,,
slice_signoff_second,fe2bed4,qu_slice,route,0.044,0.000,0.005,0,0,,25471,5531
top_signoff_first,b721679,bobolink_qu,signoff,0.048,0.000,0.003,0,,0,,134598
top_balance_eco,9487a03,qu_slice,route,0.047,0.000,0.005,0,0,,,
top_balance_eco,474e3c2,bobolink_qu,route,0.026,0.000,0.009,0,0,,,
top_balance_eco,c24755b,bobolink_qu,route,0.017,0.000,0.010,0,0,,,
top_balance_eco,d802814,bobolink_qu,route,0.017,0.000,0.011,0,0,0,,
signoff_final,d802814,qu_slice,signoff,0.045,0.000,0.003,0,0,0,25664,9234
signoff_final,d802814,bobolink_qu,signoff,0.021,0.000,0.012,0,0,0,97426,134598
signoff_clean,bbafd0c,qu_slice,signoff,0.045,0.000,0.003,0,0,0,25664,9234
signoff_clean,bbafd0c,bobolink_qu,signoff,0.021,0.000,0.012,0,0,0,97426,134598
top_hold_surplus,4cc1fe0,bobolink_qu,signoff,0.020,0.000,0.012,0,,0,96676,134598
top_hold_surplus,a5edd67,bobolink_qu,signoff,0.032,0.000,0.012,0,,0,97295,134598
closure_rework,74dd4e1,qu_slice,signoff,0.029,0.000,0.009,0,0,0,21714,9234
closure_rework,74dd4e1,bobolink_qu,signoff,0.052,0.000,0.006,0,3,0,63421,134598
signoff_release,10f9e78,qu_slice,signoff,0.029,0.000,0.009,0,0,0,21714,9234
signoff_release,10f9e78,bobolink_qu,signoff,0.052,0.000,0.006,0,3,0,63421,134598
signoff_release_1_1,6c072ea,qu_slice,signoff,0.029,0.000,0.009,0,0,0,21714,9234
signoff_release_1_1,6c072ea,bobolink_qu,signoff,0.052,0.000,0.006,0,3,0,63421,134598
signoff_release_1_1,6c072ea,bobolink_qu_eco1,signoff,0.055,0.000,0.007,0,3,0,64471,134598
signoff_release_2_0,5805876,qu_slice,signoff,0.029,0.000,0.009,0,0,0,21714,9234
signoff_release_2_0,5805876,bobolink_qu,signoff,0.052,0.000,0.006,0,3,0,63421,134598
signoff_release_2_0,5805876,bobolink_qu_eco1,signoff,0.055,0.000,0.007,0,3,0,64471,134598
signoff_release_2_0,5805876,qu_slice_1000,signoff,0.031,0.000,0.011,0,0,0,21735,9234
signoff_release_2_0,5805876,bobolink_qu_1000,signoff,0.014,0.000,0.007,0,0,0,64190,134598
eco2_event_hold,bc1ae2b,bobolink_qu_1000_eco2,eco,0.0129,0.000,0.0081,0,0,,64190,134598
power_recovery,929f82c,qu_slice_lp,recovery,0.0242,0.000,0.0099,0,0,,21985,9234
power_recovery,929f82c,bobolink_qu_lp,recovery,0.0100,0.000,0.0090,0,0,,63650,134598
signoff_release_2_1,1370957,qu_slice_1000,signoff,0.031,0.000,0.011,0,0,0,21735,9234
eco3_event_mend,c21fa11,bobolink_qu_1000_eco3,signoff,-0.110,-2.857,0.007,0,0,0,64190,134598
eco3_event_mend,5df8ccb,bobolink_qu_1000_eco3,signoff_release_bars,-0.110,-2.857,0.007,0,0,0,64190,134598
power_recovery,401d4ac,bobolink_qu_lp,signoff_slack_only,0.0042,0.000,0.0023,0,0,,,
power_recovery,1daa42d,bobolink_qu_lp,recovery,0.0069,0.000,0.0071,0,0,,63199,134598
power_recovery,f574b06,bobolink_qu_lp,signoff,0.009,0.000,0.0035,0,0,0,63199,134598
