run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile_place_1,mlse_tile,place,109.7,0.0,-,-,-,3265.9,24330,326e008+
tile_place_2,mlse_tile,place,89.7,0.0,-,-,-,3099.4,22961,f235556+
top_place_1,mlse,place,93.9,0.0,-,-,-,3103.8,22345,f235556+
top_place_2,mlse,place,97.8,0.0,-,-,-,3152.5,22779,f235556+
top_place_3,mlse,place,90.2,0.0,-,-,-,3147.8,22696,f235556+
tile_place_3,mlse_tile,place,89.7,0.0,-,-,-,3099.1,22957,f235556+
top_place_4,mlse,place,92.5,0.0,-,-,-,3137.7,22678,f235556+
tile_route_0,mlse_tile,final,56.1,0.0,4.3,0.0,0.0,3217.8,24067,7282889+
tile_route_1,mlse_tile,final,62.8,0.0,2.3,0.0,0.0,3228.2,24216,7282889+
tile_signoff_1,mlse_tile,signoff,62.8,0.0,2.3,0.0,0.0,3228.2,24216,7282889+
top_route_1,mlse,final,57.2,0.0,-10.1,0.0,0.0,3454.0,26180,5e2c941+
top_signoff_1,mlse,signoff,57.2,0.0,-35.1,0.0,-,-,26180,cda6d5e
tile_route_2,mlse_tile,final,45.7,0.0,11.7,0,0,3281.5,24946,bb56018
top_route_2,mlse,final,60.2,0.0,-11.5,0,0,3600.3,28070,8dfc893+
tile_route_3,mlse_tile,final,25.0,0.0,12.7,0,0,3288.6,25044,4ec63e9
top_route_3,mlse,final,31.2,0.0,16.1,0,0,3587.3,27870,4d76578
tile_signoff_2,mlse_tile,signoff,25.0,0.0,12.7,0,0,3288.6,25044,4ec63e9+
top_signoff_2,mlse,signoff,-3581.3,-3581.3,16.1,0,0,3587.3,27870,4d76578
top_signoff_3,mlse,signoff,31.2,0.0,16.1,0,0,3587.3,27870,fb90a08
tile_signoff_3,mlse_tile,signoff,25.0,0.0,12.7,0,0,3288.6,25044,1ed228c
top_signoff_4,mlse,signoff,31.2,0.0,16.1,0,0,3587.3,27870,1ed228c
tile_signoff_4,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,54d9967
tile_vt_signoff_1,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,54d9967
top_signoff_5,mlse,signoff,42.0,0.0,16.1,0,0,3587.3,27870,54d9967
top_vt_signoff_1,mlse,signoff_vt,31.2,0.0,16.1,0,0,3587.3,27870,54d9967
release_run_1,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,66292cc
release_run_1,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,66292cc
release_run_1,mlse,signoff,38.3,0.0,17.5,0,0,3596.9,28006,66292cc
release_run_1,mlse,signoff_vt,34.5,0.0,17.5,0,0,3596.9,28006,66292cc
release_run_1,mlse,signoff_vt,40.5,0.0,17.5,0,0,3596.9,28006,9d89a42
rebuild_2,mlse,eco,45.9,0.0,14.9,-,304,-,-,6d6a769
rebuild_2,mlse,eco,46.8,0.0,17.1,-,304,-,-,40cf36f
tile_signoff_5,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,40cf36f
tile_vt_signoff_2,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,40cf36f
release_run_2,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,2bcd94c
release_run_2,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,2bcd94c
release_run_2,mlse,signoff,45.8,0.0,14.7,0,0,3590.2,27910,2bcd94c
release_run_2,mlse,signoff_vt,44.9,0.0,14.7,0,0,3590.2,27910,2bcd94c
release_run_3,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,a5cef8d
release_run_3,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,a5cef8d
release_run_3,mlse,signoff,45.8,0.0,14.7,0,0,3590.2,27910,a5cef8d
release_run_3,mlse,signoff_vt,44.9,0.0,14.7,0,0,3590.2,27910,a5cef8d
tile_1g_route_1,mlse_tile,global_route,8.0,0.0,18.1,0,-,3308.7,25226,66c681e+
tile_1g_route_2,mlse_tile,global_route,-20.3,-35.3,-30.1,0,-,3283.0,24867,66c681e+
loop_trial_1g,mlse_tile,trial,60.0,0.0,-,-,-,-,25044,66c681e
tile_1g_route_3,mlse_tile,final,15.1,0.0,19.0,0,0,3305.0,25172,15f67f2
top_1g_route,mlse,final,31.5,0.0,17.2,0,0,3573.9,27692,15f67f2
signoff_1g,mlse_tile,signoff,21.6,0.0,19.8,0,0,3305.0,25172,15f67f2
signoff_1g,mlse_tile,signoff_vt,15.4,0.0,19.8,0,0,3305.0,25172,15f67f2
grade_flow_900,mlse_tile,final,25.0,0.0,12.7,0,0,3288.6,25044,3fd4de0
signoff_1g,mlse,signoff,31.7,0.0,14.1,0,0,3573.9,27692,b380376
signoff_1g,mlse,signoff_vt,31.5,0.0,16.3,0,0,3573.9,27692,b380376
signoff_900,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,b380376
signoff_900,mlse_tile,signoff_vt,25.0,0.0,12.7,0,0,3288.6,25044,b380376
signoff_900,mlse,signoff,45.8,0.0,14.7,0,0,3590.2,27910,b380376
signoff_900,mlse,signoff_vt,44.9,0.0,14.7,0,0,3590.2,27910,b380376
eco_access_trial,mlse,eco,45.8,0.0,14.4,-,0,-,-,da03044+
release_run_4,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,95d3272
release_run_4,mlse_tile,signoff_vt,33.0,0.0,12.7,0,0,3288.6,25044,95d3272
release_run_4,mlse,signoff,35.8,0.0,15.8,0,0,3603.9,28100,95d3272
release_run_4,mlse,signoff_vt,25.4,0.0,15.8,0,0,3603.9,28100,95d3272
release_run_4,mlse_tile_1g,signoff,21.7,0.0,19.8,0,0,3305.0,25172,95d3272
release_run_4,mlse_tile_1g,signoff_vt,21.4,0.0,19.8,0,0,3305.0,25172,95d3272
release_run_5_start,mlse,eco,40.1,0.0,-1.4,-,0,-,-,d2a2136
eco_pass_trial,mlse,eco,42.1,0.0,19.5,-,0,-,-,d2a2136+
release_run_5,mlse_tile,signoff,49.5,0.0,12.7,0,0,3288.6,25044,a3adda8
release_run_5,mlse_tile,signoff_vt,33.0,0.0,12.7,0,0,3288.6,25044,a3adda8
release_run_5,mlse,signoff,42.1,0.0,18.6,0,0,3590.7,27939,a3adda8
release_run_5,mlse,signoff_vt,25.0,0.0,18.6,0,0,3590.7,27939,a3adda8
release_run_5,mlse_tile_1g,signoff,21.7,0.0,19.8,0,0,3305.0,25172,a3adda8
release_run_5,mlse_tile_1g,signoff_vt,21.4,0.0,19.8,0,0,3305.0,25172,a3adda8
release_run_5,mlse_1g,signoff,3.9,0.0,16.8,0,0,3587.4,27888,a3adda8
release_run_5,mlse_1g,signoff_vt,4.2,0.0,16.8,0,0,3587.4,27888,a3adda8
release_run_6,mlse_tile,signoff,49.0,0.0,12.7,0,0,3288.6,25044,294d949
release_run_6,mlse_tile,signoff_vt,33.0,0.0,12.7,0,0,3288.6,25044,294d949
release_run_6,mlse,signoff,22.5,0.0,11.0,0,0,3561.2,27670,294d949
release_run_6,mlse,signoff_vt,24.1,0.0,14.1,0,0,3561.2,27670,294d949
release_run_6,mlse_tile_1g,signoff,21.6,0.0,19.8,0,0,3305.0,25172,294d949
release_run_6,mlse_tile_1g,signoff_vt,15.6,0.0,19.8,0,0,3305.0,25172,294d949
release_run_6,mlse_1g,signoff,11.5,0.0,17.2,0,0,3568.8,27757,294d949
release_run_6,mlse_1g,signoff_vt,11.6,0.0,17.1,0,0,3568.8,27757,294d949
eco_rule_900,mlse,signoff,38.5,0.0,17.6,0,0,3589.7,27933,2319a5e
eco_rule_900,mlse,signoff_vt,26.0,0.0,17.6,0,0,3589.7,27933,2319a5e
release_run_7,mlse_tile,signoff,39.8,0.0,18.9,0,0,3271.4,24807,8c0fc0f
release_run_7,mlse_tile,signoff_vt,25.6,0.0,18.9,0,0,3271.4,24807,8c0fc0f
release_run_7,mlse,signoff,31.4,0.0,18.7,0,0,3715.9,29272,8c0fc0f
release_run_7,mlse,signoff_vt,31.8,0.0,18.7,0,0,3715.9,29272,8c0fc0f
release_run_7,mlse_tile_1g,signoff,20.3,0.0,17.4,0,0,3318.7,25337,8c0fc0f
release_run_7,mlse_tile_1g,signoff_vt,20.3,0.0,17.2,0,0,3318.7,25337,8c0fc0f
release_run_7,mlse_1g,signoff,19.9,0.0,17.7,0,0,3666.0,28636,8c0fc0f
release_run_7,mlse_1g,signoff_vt,20.1,0.0,17.5,0,0,3666.0,28636,8c0fc0f
release_run_9,mlse_tile,signoff,39.8,0.0,18.9,0,0,3271.4,24807,c8d8f27
release_run_9,mlse_tile,signoff_vt,25.6,0.0,18.9,0,0,3271.4,24807,c8d8f27
release_run_9,mlse,signoff,63.6,0.0,20.0,0,0,3699.3,29155,c8d8f27
release_run_9,mlse,signoff_vt,63.6,0.0,19.9,0,0,3699.3,29155,c8d8f27
release_run_9,mlse_tile_1g,signoff,20.3,0.0,17.4,0,0,3318.7,25337,c8d8f27
release_run_9,mlse_tile_1g,signoff_vt,20.3,0.0,17.2,0,0,3318.7,25337,c8d8f27
release_run_9,mlse_1g,signoff,33.1,0.0,17.1,0,0,3671.3,28826,c8d8f27
release_run_9,mlse_1g,signoff_vt,33.1,0.0,18.7,0,0,3671.3,28826,c8d8f27
release_run_10_first,mlse_tile,signoff,38.0,0.0,17.9,0,0,3361.2,25662,9a49b89
release_run_10_first,mlse_tile,signoff_vt,25.1,0.0,19.7,0,0,3361.2,25662,9a49b89
release_run_10,mlse_tile,signoff,40.9,0.0,19.4,0,0,3361.9,25670,f051893
release_run_10,mlse_tile,signoff_vt,33.8,0.0,19.4,0,0,3361.9,25670,f051893
release_run_10,mlse_tile_1g,signoff,29.0,0.0,19.4,0,0,3389.7,25953,f051893
release_run_10,mlse_tile_1g,signoff_vt,26.2,0.0,19.4,0,0,3389.7,25953,f051893
release_run_10,mlse,final,38.2,0.0,13.6,0,0,3706.5,29168,f051893
release_run_11,mlse_1g,signoff,22.3,0.0,18.7,0,0,3711.8,29280,6192ec8
release_run_11,mlse_1g,signoff_vt,22.3,0.0,18.7,0,0,3711.8,29280,6192ec8
release_run_12,mlse,signoff,33.2,0.0,18.8,0,0,3712.3,29247,deec35e
release_run_12,mlse,signoff_vt,36.1,0.0,18.6,0,0,3712.3,29247,deec35e
release_run_13,mlse_tile,signoff,40.9,0.0,19.4,0,0,3361.9,25670,40a13c4
release_run_13,mlse_tile,signoff_vt,33.8,0.0,19.4,0,0,3361.9,25670,40a13c4
release_run_13,mlse_tile_1g,signoff,29.0,0.0,19.4,0,0,3389.7,25953,40a13c4
release_run_13,mlse_tile_1g,signoff_vt,26.2,0.0,19.4,0,0,3389.7,25953,40a13c4
