# Memory clock arrival through a gate in place of each memory buffer, at SS (env MEMORIES, OUT)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir layout_views.tcl]
layout_views::read_lefs
layout_views::read_corner_liberty SS

# One driver a macro, each into its pin's load as measured
set file [open $::env(MEMORIES)]
set header [split [gets $file] \t]
set rows {}
while {[gets $file line] >= 0} {
  set row [dict create]
  foreach name $header value [split $line \t] {
    dict set row $name $value
  }
  lappend rows $row
}
close $file

set cells {BUFx16f_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set netlist [file join $::env(OUT) gate_price.v]
set verilog [open $netlist w]
puts $verilog "module gate_price ("
set ports {}
set index 0
foreach row $rows {
  foreach cell $cells {
    lappend ports "  input in_${index}_$cell" "  input en_${index}_$cell" "  output out_${index}_$cell"
  }
  incr index
}
puts $verilog "[join $ports ,\n]\n);"
set index 0
foreach row $rows {
  foreach cell $cells {
    if {[string match BUF* $cell]} {
      puts $verilog "  $cell d_${index}_$cell (.A(in_${index}_$cell), .Y(out_${index}_$cell));"
    } else {
      puts $verilog "  $cell d_${index}_$cell (.CLK(in_${index}_$cell), .ENA(en_${index}_$cell), .SE(en_${index}_$cell), .GCLK(out_${index}_$cell));"
    }
  }
  incr index
}
puts $verilog "endmodule"
close $verilog

read_verilog $netlist
link_design gate_price
set_timing_derate -late 1.05 -cell_delay
create_clock -name clk -period 709.2
set index 0
foreach row $rows {
  foreach cell $cells {
    set_input_transition [dict get $row input_slew_ps] [get_ports in_${index}_$cell]
    set_load [dict get $row load_ff] [get_ports out_${index}_$cell]
    set_input_delay 0 -clock clk [get_ports in_${index}_$cell]
    set_output_delay 0 -clock clk [get_ports out_${index}_$cell]
  }
  incr index
}

report_worst_slack -max

# Arrival at the pin: the driver's input, the cell at that slew and load,
# then the wire as measured behind today's buffer
set out [open [file join $::env(OUT) gate_price.tsv] w]
puts $out "macro\ttoday_ps\tbuffer_check_ps\tgate_ps\tgate_x4_ps\tgate_cell_ps\tgate_slew_ps\tprice_ps"
set index 0
foreach row $rows {
  set wire [expr {[dict get $row pin_arrival_ps] - [dict get $row output_arrival_ps]}]
  set figures {}
  foreach cell $cells {
    set output [get_pins d_${index}_$cell/[expr {[string match BUF* $cell] ? "Y" : "GCLK"}]]
    set delay [get_property $output arrival_max_rise]
    lappend figures [expr {[dict get $row input_arrival_ps] + $delay + $wire}]
    if {$cell eq "ICGx8DC_ASAP7_75t_SL"} {
      set gate_delay $delay
      set gate_slew [get_property $output slew_max_rise]
    }
  }
  # Today's arrival moved by the difference between the gate and the
  # buffer as computed here, which takes the whole wire as a lumped load
  lassign $figures buffer gate
  set price [expr {[dict get $row pin_arrival_ps] + $gate - $buffer}]
  puts $out [join [list [dict get $row macro] [dict get $row pin_arrival_ps] \
    {*}[lmap figure $figures {format %.1f $figure}] [format %.1f $gate_delay] [format %.1f $gate_slew] [format %.1f $price]] \t]
  incr index
}
close $out
puts "power_gate_price: wrote [file join $::env(OUT) gate_price.tsv]"
