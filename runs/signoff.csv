name,figure,value
mlse,bench_cycles,23761
mlse,bench_payload_per_cycle,7.25
mlse,bench_survivor_depth,24
mlse,cell_area_um2,3587.31
mlse,core_area_um2,83836.2
mlse,die_area_um2,84924.7
mlse,excepted_endpoints,384
mlse,exceptions,14
mlse,hold_slack_ns,0.016088
mlse,max_delays_ns,1.111
mlse,period_ns,1.111
mlse,power_mw,134.108
mlse,setup_slack_ns,0.031162
mlse,synth_cells,23195
mlse,throughput_ratio,1
mlse,timed_endpoints,15618
mlse,wire_length_um,246544
mlse_tile,bench_cycles,23761
mlse_tile,bench_payload_per_cycle,7.25
mlse_tile,bench_survivor_depth,24
mlse_tile,cell_area_um2,3288.61
mlse_tile,core_area_um2,5593.7
mlse_tile,die_area_um2,5803.42
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.012712
mlse_tile,period_ns,1.111
mlse_tile,power_mw,9.06835
mlse_tile,setup_slack_ns,0.025013
mlse_tile,synth_cells,23667
mlse_tile,timed_endpoints,9856
mlse_tile,wire_length_um,110298
