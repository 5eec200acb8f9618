# Functional clocks, in ps
create_clock -name clk -period 709.2 [get_ports clk]
create_clock -name dec_clk -period 909.0 [get_ports dec_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bounds shared by the reset and crossing files
set crossing_bound 709.2
set reset_bound 709.2
set dec_reset_bound 909.0
