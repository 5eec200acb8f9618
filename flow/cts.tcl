# After the clock tree: constraints again, then repair
# Port delays count from the registers' mean clock arrival, which only exists
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
if {[info exists ::env(CLOCK_DISTRIBUTION)] && $::env(CLOCK_DISTRIBUTION)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
