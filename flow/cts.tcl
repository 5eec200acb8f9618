# After the clock tree: constraints again, then repair
# Port delays count from the registers' mean clock arrival, which only exists
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# The eight-tap distribution's taps are balanced unless CLOCK_BALANCE = 0
# (trial t3 of run 039)
if {[info exists ::env(CLOCK_DISTRIBUTION)] && $::env(CLOCK_DISTRIBUTION) == 1 && \
    !([info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) == 0)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
