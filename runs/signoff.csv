name,figure,value
ptd_sc,bench_cycles,11547
ptd_sc,bench_symbols_per_cycle,8
ptd_sc,bench_traffic_end_ns,10726.4
ptd_sc,bench_traffic_start_ns,3949.7
ptd_sc,cell_area_um2,6190.73
ptd_sc,core_area_um2,10749.5
ptd_sc,die_area_um2,10999.9
ptd_sc,excepted_endpoints,264
ptd_sc,exceptions,5
ptd_sc,hold_slack_ns,0.012001
ptd_sc,max_delays_ns,2.8236
ptd_sc,period_ns,0.9412
ptd_sc,power_mw,18.4907
ptd_sc,setup_slack_ns,0.015413
ptd_sc,synth_cells,50461
ptd_sc,timed_endpoints,15882
ptd_sc,wire_length_um,176078
ptd_top,bench_cycles,11547
ptd_top,bench_symbols_per_cycle,8
ptd_top,bench_traffic_end_ns,10726.4
ptd_top,bench_traffic_start_ns,3949.7
ptd_top,cell_area_um2,1810.24
ptd_top,core_area_um2,52011.4
ptd_top,die_area_um2,53016.7
ptd_top,excepted_endpoints,348
ptd_top,exceptions,26
ptd_top,hold_slack_ns,0.00645
ptd_top,max_delays_ns,12.0001
ptd_top,period_ns,0.9412
ptd_top,power_mw,154.838
ptd_top,setup_slack_ns,0.010296
ptd_top,synth_cells,9633
ptd_top,timed_endpoints,13895
ptd_top,wire_length_um,113848
