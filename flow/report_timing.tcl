# Setup and hold of a saved stage at SS, wires estimated from placement
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set ::env(PLATFORM_DIR) $platform_dir
source $::env(PROJECT_ROOT)/flow/set_rc.tcl

# Propagated clocks once a tree exists
if {[regexp {^[456]_} [file tail $::env(LAYOUT_ODB)]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "wns [worst_slack -max]"
puts $report "tns [total_negative_slack -max]"
puts $report "whs [worst_slack -min]"
puts $report "ths [total_negative_slack -min]"
puts $report "cells [llength [get_cells -hierarchical *]]"
close $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay max -format end -group_path_count 200 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(REPORT)
