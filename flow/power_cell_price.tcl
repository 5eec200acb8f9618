# Delay and power of the clock tree's candidate cells at SS, by load (env OUT)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir layout_views.tcl]
layout_views::read_lefs
layout_views::read_corner_liberty SS

# Each cell drives a copy of itself and then the load, from a like stage
set cells {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx4f BUFx3}
set loads {1.5 8 14 22 30}
set netlist [file join $::env(OUT) cell_price.v]
set verilog [open $netlist w]
set ports {"  input in"}
foreach cell $cells {
  foreach load $loads {
    lappend ports "  output out_${cell}_[string map {. _} $load]"
  }
}
puts $verilog "module cell_price (\n[join $ports ,\n]\n);"
foreach cell $cells {
  foreach load $loads {
    set tag ${cell}_[string map {. _} $load]
    puts $verilog "  wire first_$tag, second_$tag;"
    puts $verilog "  ${cell}_ASAP7_75t_SL first_cell_$tag (.A(in), .Y(first_$tag));"
    puts $verilog "  ${cell}_ASAP7_75t_SL second_cell_$tag (.A(first_$tag), .Y(second_$tag));"
    puts $verilog "  ${cell}_ASAP7_75t_SL stage_$tag (.A(second_$tag), .Y(out_$tag));"
  }
}
puts $verilog "endmodule"
close $verilog

read_verilog $netlist
link_design cell_price
create_clock -name clk -period 709.2 [get_ports in]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports in]
set_timing_derate -late 1.05 -cell_delay
foreach cell $cells {
  foreach load $loads {
    set tag ${cell}_[string map {. _} $load]
    set_load 1.5 [get_nets first_$tag]
    set_load 1.5 [get_nets second_$tag]
    set_load $load [get_ports out_$tag]
  }
}
report_worst_slack -max

set out [open [file join $::env(OUT) cell_price.tsv] w]
puts $out "cell\tload_ff\tdelay_ps\tslew_ps\tinternal_uw\tswitching_uw\tleakage_uw\ttotal_uw"
foreach cell $cells {
  foreach load $loads {
    set tag ${cell}_[string map {. _} $load]
    set delay [expr {[get_property [get_pins stage_$tag/Y] arrival_max_rise] - [get_property [get_pins stage_$tag/A] arrival_max_rise]}]
    set slew [get_property [get_pins stage_$tag/Y] slew_max_rise]
    sta::redirect_string_begin
    report_power -instances [get_cells stage_$tag]
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+stage_} $text -> internal switching leakage total]} {
      puts "power_cell_price: FAIL no power for stage_$tag"
      exit 1
    }
    puts $out [join [list $cell $load [format %.1f $delay] [format %.1f $slew] \
      {*}[lmap watts [list $internal $switching $leakage $total] {format %.2f [expr {$watts * 1e6}]}]] \t]
  }
}
close $out
puts "power_cell_price: wrote [file join $::env(OUT) cell_price.tsv]"
