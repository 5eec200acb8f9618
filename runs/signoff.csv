name,figure,value
rse,bench_first_row_cycles,7
rse,bench_lanes,5
rse,bench_window_cycles,7
rse,cell_area_um2,21542.7
rse,core_area_um2,115182
rse,die_area_um2,118087
rse,excepted_endpoints,17556
rse,exceptions,12
rse,hold_slack_ns,0.008219
rse,max_delays_ns,5.6182
rse,period_ns,0.7092
rse,power_mw,288.969
rse,setup_slack_ns,0.010996
rse,synth_cells,92649
rse,timed_endpoints,153945
rse,window_lane_cycles,35
rse,wire_length_um,2.0468e+06
rse_final,bench_first_row_cycles,7
rse_final,bench_hint_candidates_max,8
rse_final,bench_lanes,5
rse_final,bench_window_cycles,7
rse_final,cell_area_um2,21714.3
rse_final,core_area_um2,115182
rse_final,die_area_um2,118087
rse_final,excepted_endpoints,17934
rse_final,exceptions,12
rse_final,hold_slack_ns,0.005834
rse_final,max_delays_ns,5.6182
rse_final,period_ns,0.7092
rse_final,power_mw,292.872
rse_final,setup_slack_ns,0.017487
rse_final,synth_cells,93087
rse_final,timed_endpoints,155390
rse_final,window_lane_cycles,35
rse_final,wire_length_um,2.13351e+06
