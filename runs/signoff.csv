name,figure,value
rse,bench_first_row_cycles,7
rse,bench_lanes,5
rse,bench_window_cycles,7
rse,cell_area_um2,21048.1
rse,cell_power_mw,68.5521
rse,core_area_um2,115182
rse,die_area_um2,118087
rse,excepted_endpoints,15066
rse,exceptions,12
rse,hold_slack_ns,0.002008
rse,max_delays_ns,5.6182
rse,period_ns,0.7092
rse,power_mw,204.238
rse,setup_slack_ns,0.030286
rse,synth_cells,85483
rse,timed_endpoints,154895
rse,window_lane_cycles,35
rse,wire_length_um,2.12441e+06
rse_final,bench_first_row_cycles,7
rse_final,bench_hint_candidates_max,8
rse_final,bench_lanes,5
rse_final,bench_window_cycles,7
rse_final,cell_area_um2,21189
rse_final,cell_power_mw,68.4969
rse_final,core_area_um2,115182
rse_final,die_area_um2,118087
rse_final,excepted_endpoints,15332
rse_final,exceptions,12
rse_final,hold_slack_ns,0.006425
rse_final,max_delays_ns,5.6182
rse_final,period_ns,0.7092
rse_final,power_mw,204.445
rse_final,setup_slack_ns,0.028527
rse_final,synth_cells,86636
rse_final,timed_endpoints,156321
rse_final,window_lane_cycles,35
rse_final,wire_length_um,2.05412e+06
