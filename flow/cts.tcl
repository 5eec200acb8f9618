# After the clock tree: constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# Tap balance unless CLOCK_BALANCE = 0
if {[info exists ::env(CLOCK_DISTRIBUTION)] && $::env(CLOCK_DISTRIBUTION) == 1 && \
    !([info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) == 0)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
