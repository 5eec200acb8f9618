# Setup and hold of a routed stage at each corner of one mode, on extracted
# wires, in OpenROAD's timer on the stage's DEF (env LAYOUT_DEF): the router's
# own timer takes an output's budget from the reference register's early
# clock arrival, where sign-off takes its late one, and read the core
# reset's paths to the north outputs 41 ps worse than both (run 048:
# fs_req_col[5] at -32.6 against +8.3 ps on the same layout and SPEF).
source [file join [file dirname [info script]] corner_timing.tcl]
source [file join [file dirname [info script]] layout_views.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set mode $::env(TIMING_MODE)

# Libraries, one set a corner
define_corners {*}$::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

layout_views::read_layout $::env(LAYOUT_DEF)

# Parasitics: the router's extraction (flow/extract.tcl) or sign-off's
set spef $::env(SPEF)
::read_corner_parasitics $spef

# Constraints of the mode, read from the project's root as after the tree
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
source constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# The port budgets were set on these wires, and set_load reaches a net only
# when its parasitics are read again
::read_corner_parasitics $spef

set lines [::corner_figures $mode]
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

foreach corner [::timing_corners] {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 >> $::env(PATHS)
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $::env(PATHS)
}
