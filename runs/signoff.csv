name,figure,value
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
