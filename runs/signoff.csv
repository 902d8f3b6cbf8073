name,figure,value
mlse,bench_cycles,23689
mlse,bench_payload_per_cycle,7.25
mlse,bench_survivor_depth,24
mlse,cell_area_um2,3712.3
mlse,core_area_um2,83836.2
mlse,die_area_um2,84924.7
mlse,excepted_endpoints,388
mlse,exceptions,16
mlse,hold_slack_ns,0.018803
mlse,max_delays_ns,6.722
mlse,period_ns,1.111
mlse,power_mw,149.889
mlse,setup_slack_ns,0.033227
mlse,synth_cells,23197
mlse,throughput_ratio,1
mlse,timed_endpoints,15590
mlse,wire_length_um,247823
mlse_1g,bench_cycles,23769
mlse_1g,bench_payload_per_cycle,7.25
mlse_1g,bench_survivor_depth,24
mlse_1g,cell_area_um2,3711.78
mlse_1g,core_area_um2,83836.2
mlse_1g,die_area_um2,84924.7
mlse_1g,excepted_endpoints,388
mlse_1g,exceptions,16
mlse_1g,hold_slack_ns,0.018723
mlse_1g,max_delays_ns,6.5
mlse_1g,period_ns,1
mlse_1g,power_mw,167.173
mlse_1g,setup_slack_ns,0.022334
mlse_1g,synth_cells,23197
mlse_1g,throughput_ratio,1
mlse_1g,timed_endpoints,15590
mlse_1g,wire_length_um,247551
mlse_1g_vt,bench_cycles,23769
mlse_1g_vt,bench_payload_per_cycle,7.25
mlse_1g_vt,bench_survivor_depth,24
mlse_1g_vt,cell_area_um2,3711.78
mlse_1g_vt,core_area_um2,83836.2
mlse_1g_vt,die_area_um2,84924.7
mlse_1g_vt,excepted_endpoints,388
mlse_1g_vt,exceptions,16
mlse_1g_vt,hold_slack_ns,0.018723
mlse_1g_vt,max_delays_ns,6.5
mlse_1g_vt,period_ns,1
mlse_1g_vt,power_mw,167.133
mlse_1g_vt,setup_slack_ns,0.022339
mlse_1g_vt,synth_cells,23197
mlse_1g_vt,throughput_ratio,1
mlse_1g_vt,timed_endpoints,15590
mlse_1g_vt,wire_length_um,247551
mlse_tile,bench_cycles,12321
mlse_tile,bench_payload_per_cycle,0.9062
mlse_tile,bench_result_words_per_cycle,0.1133
mlse_tile,cell_area_um2,3361.89
mlse_tile,core_area_um2,5593.7
mlse_tile,die_area_um2,5803.42
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.019359
mlse_tile,period_ns,1.111
mlse_tile,power_mw,11.0781
mlse_tile,setup_slack_ns,0.040873
mlse_tile,synth_cells,24638
mlse_tile,timed_endpoints,9872
mlse_tile,wire_length_um,113196
mlse_tile_1g,bench_cycles,12321
mlse_tile_1g,bench_payload_per_cycle,0.9062
mlse_tile_1g,bench_result_words_per_cycle,0.1133
mlse_tile_1g,cell_area_um2,3389.73
mlse_tile_1g,core_area_um2,5646.78
mlse_tile_1g,die_area_um2,5857.66
mlse_tile_1g,excepted_endpoints,0
mlse_tile_1g,exceptions,2
mlse_tile_1g,hold_slack_ns,0.019435
mlse_tile_1g,period_ns,1
mlse_tile_1g,power_mw,12.4194
mlse_tile_1g,setup_slack_ns,0.029036
mlse_tile_1g,synth_cells,24638
mlse_tile_1g,timed_endpoints,9872
mlse_tile_1g,wire_length_um,114581
mlse_tile_1g_vt,bench_cycles,12321
mlse_tile_1g_vt,bench_payload_per_cycle,0.9062
mlse_tile_1g_vt,bench_result_words_per_cycle,0.1133
mlse_tile_1g_vt,cell_area_um2,3389.73
mlse_tile_1g_vt,core_area_um2,5646.78
mlse_tile_1g_vt,die_area_um2,5857.66
mlse_tile_1g_vt,excepted_endpoints,0
mlse_tile_1g_vt,exceptions,2
mlse_tile_1g_vt,hold_slack_ns,0.019435
mlse_tile_1g_vt,period_ns,1
mlse_tile_1g_vt,power_mw,12.2716
mlse_tile_1g_vt,setup_slack_ns,0.026184
mlse_tile_1g_vt,synth_cells,24638
mlse_tile_1g_vt,timed_endpoints,9872
mlse_tile_1g_vt,wire_length_um,114581
mlse_tile_vt,bench_cycles,12321
mlse_tile_vt,bench_payload_per_cycle,0.9062
mlse_tile_vt,bench_result_words_per_cycle,0.1133
mlse_tile_vt,cell_area_um2,3361.89
mlse_tile_vt,core_area_um2,5593.7
mlse_tile_vt,die_area_um2,5803.42
mlse_tile_vt,excepted_endpoints,0
mlse_tile_vt,exceptions,2
mlse_tile_vt,hold_slack_ns,0.019359
mlse_tile_vt,period_ns,1.111
mlse_tile_vt,power_mw,10.9464
mlse_tile_vt,setup_slack_ns,0.033755
mlse_tile_vt,synth_cells,24638
mlse_tile_vt,timed_endpoints,9872
mlse_tile_vt,wire_length_um,113196
mlse_vt,bench_cycles,23689
mlse_vt,bench_payload_per_cycle,7.25
mlse_vt,bench_survivor_depth,24
mlse_vt,cell_area_um2,3712.3
mlse_vt,core_area_um2,83836.2
mlse_vt,die_area_um2,84924.7
mlse_vt,excepted_endpoints,388
mlse_vt,exceptions,16
mlse_vt,hold_slack_ns,0.018626
mlse_vt,max_delays_ns,6.722
mlse_vt,period_ns,1.111
mlse_vt,power_mw,149.601
mlse_vt,setup_slack_ns,0.036092
mlse_vt,synth_cells,23197
mlse_vt,throughput_ratio,1
mlse_vt,timed_endpoints,15590
mlse_vt,wire_length_um,247823
