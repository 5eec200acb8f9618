# Reset inputs
# rst_n and dec_rst_n are asynchronous to both clocks and reach only the reset
# synchronizers (all registers when test_mode bypasses them). They get no input
# delay; a maximum delay of one period bounds them instead, and hold is not timed
# because the synchronizer absorbs any arrival.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports dec_rst_n] $dec_reset_bound
set_false_path -hold -from [get_ports dec_rst_n]
