# Setup and hold repair on the routed layout, sourced by the ECO stage
# (flow/eco.tcl) when ECO_ROUTED_REPAIR_TCL names this file: laypnr's
# repair_routed_timing repairs on extracted wires, routes and extracts each
# round again, and takes back a round that loses. Setup aims at
# ECO_SETUP_MARGIN ps and hold at the ECO stage's hold margin; registers are
# kept as they are by the caller, so the clock tree's balance stands.
repair_routed_timing -rounds $::env(ECO_ROUTED_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $hold_margin
