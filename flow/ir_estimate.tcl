# Estimated static drop of both rails at SS (env LAYOUT_DEF, SDC)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir layout_views.tcl]

layout_views::read_slow_liberty
layout_views::read_layout $::env(LAYOUT_DEF)
set ::env(PLATFORM_DIR) $layout_views::platform
source [file join $flow_dir set_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
cd [file dirname $flow_dir]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]

# Memory powers in W
set memory_power {fakeram7_256x256 6e-3 fakeram_256x128 4e-3 fakeram7_64x256 3e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $memory_power $master]
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
