name,figure,value
rse,bench_first_row_cycles,7
rse,bench_lanes,5
rse,bench_window_cycles,7
rse,cell_area_um2,20657.3
rse,core_area_um2,115182
rse,die_area_um2,118087
rse,excepted_endpoints,13010
rse,exceptions,12
rse,hold_slack_ns,0.006247
rse,max_delays_ns,5.6182
rse,period_ns,0.7092
rse,power_mw,271.923
rse,setup_slack_ns,0.012096
rse,synth_cells,92649
rse,timed_endpoints,149399
rse,window_lane_cycles,35
rse,wire_length_um,2.00638e+06
