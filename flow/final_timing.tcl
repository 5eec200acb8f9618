# After the final report (POST_FINAL_REPORT_TCL): setup and hold at each
# corner on the final extraction, which the stock report reads only once
source [file join [file dirname [info script]] corner_timing.tcl]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
::read_corner_parasitics $spef

# Constraints again on the final wires. The SDC that the flow carries to this
# stage was written after the clock tree, and its port budgets count from that
# stage's reference register: on the final revision of run 038 it read setup
# at SS 15.6 ps worse than the mode's constraints on the same wires.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
::read_corner_parasitics $spef

set lines [::corner_figures final]
set out [open [file join $::env(REPORTS_DIR) 6_final_timing.txt] w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "final: $line"
}
