# After the final report (POST_FINAL_REPORT_TCL): setup and hold at each
# corner on the final extraction, which the stock report reads only once
source [file join [file dirname [info script]] corner_timing.tcl]

::read_corner_parasitics [file join $::env(RESULTS_DIR) 6_final.spef]
set lines [::corner_figures final]
set out [open [file join $::env(REPORTS_DIR) 6_final_timing.txt] w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "final: $line"
}
