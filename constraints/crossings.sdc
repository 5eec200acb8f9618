# Crossings between clk and dec_clk
# The two clocks are asynchronous. Every path between them is a Gray pointer into
# a sync_cell or a FIFO word that such a pointer qualifies. A maximum delay of the
# shorter period keeps the pointer bits within one code step of each other, and
# hold is not timed across because the receiving registers sample at random phase.
set_max_delay -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dec_clk] $crossing_bound
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dec_clk]
