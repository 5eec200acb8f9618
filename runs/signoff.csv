name,figure,value
rse,bench_first_row_cycles,7
rse,bench_lanes,5
rse,bench_window_cycles,7
rse,cell_area_um2,21118.5
rse,cell_power_mw,66.4254
rse,core_area_um2,115182
rse,die_area_um2,118087
rse,excepted_endpoints,20608
rse,exceptions,11
rse,hold_slack_ns,0.00861
rse,max_delays_ns,5.6182
rse,period_ns,0.7092
rse,power_mw,202.024
rse,setup_slack_ns,0.002179
rse,synth_cells,85912
rse,timed_endpoints,191857
rse,window_lane_cycles,35
rse,wire_length_um,2.08544e+06
rse_final,bench_first_row_cycles,7
rse_final,bench_hint_candidates_max,8
rse_final,bench_lanes,5
rse_final,bench_window_cycles,7
rse_final,cell_area_um2,21262.5
rse_final,cell_power_mw,68.4553
rse_final,core_area_um2,115182
rse_final,die_area_um2,118087
rse_final,excepted_endpoints,20748
rse_final,exceptions,11
rse_final,hold_slack_ns,0.007967
rse_final,max_delays_ns,5.6182
rse_final,period_ns,0.7092
rse_final,power_mw,204.264
rse_final,setup_slack_ns,0.004993
rse_final,synth_cells,86896
rse_final,timed_endpoints,193286
rse_final,window_lane_cycles,35
rse_final,wire_length_um,2.08354e+06
