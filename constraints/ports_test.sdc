# Scan and test ports, south edge
# The budget is a quarter of the shift period in shift. In the other modes these
# ports carry no function, and 100 ps only keeps their paths timed.
# Scan chains 0 to 2 hold the dec_clk registers (the stitch puts them there)
# and are timed on that clock; the other chains, scan_en and test_mode on clk.
if {![info exists test_port_delay]} {
  set test_port_delay 100
}
set core_inputs {scan_en test_mode}
set core_outputs {}
set decoder_inputs {}
set decoder_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain < 3} {
    lappend decoder_inputs "scan_in\[$chain\]"
    lappend decoder_outputs "scan_out\[$chain\]"
  } else {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
  }
}

foreach {clock inputs outputs} [list clk $core_inputs $core_outputs dec_clk $decoder_inputs $decoder_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_input_delay {*}$outside -max $test_port_delay [get_ports $inputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
  set_output_delay {*}$outside -max $test_port_delay [get_ports $outputs]
}
