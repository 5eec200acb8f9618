# Setup and hold repair on the routed layout, sourced by the ECO stage
# (flow/eco.tcl) when ECO_ROUTED_REPAIR_TCL names this file: laypnr's
# repair_routed_timing repairs on extracted wires, routes and extracts each
# round again, and takes back a round that loses. Setup aims at
# ECO_SETUP_MARGIN ps and hold at the ECO stage's hold margin; registers are
# kept as they are by the caller, so the clock tree's balance stands.
# Area is priced low against period: 20 % of area for 1 % of period
# (ECO_AREA_PER_PERIOD overrides it). At the default, the round that would
# have sized and buffered the core reset's paths to the north ports was
# undone for too little gain (run 048).
set area_per_period 20
if {[info exists ::env(ECO_AREA_PER_PERIOD)]} {
  set area_per_period $::env(ECO_AREA_PER_PERIOD)
}
set_opt_config -area_per_period $area_per_period
# The router's timer reads the outputs' budgets from the reference
# register's early clock arrival, where sign-off reads the late one, so its
# worst ends can be output ports that sign-off passes (run 048). The repair
# goes on past those and closes the other ends within reach.
set_opt_config -close_reachable 1
repair_routed_timing -rounds $::env(ECO_ROUTED_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $hold_margin
