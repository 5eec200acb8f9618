# Scan and test ports, south edge, on clk
# The budget is a quarter of the shift period in shift. In the other modes these
# ports carry no function, and 100 ps only keeps their paths timed.
if {![info exists test_port_delay]} {
  set test_port_delay 100
}
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max $test_port_delay $test_inputs
set_output_delay {*}$outside -min 0 $test_outputs
set_output_delay {*}$outside -max $test_port_delay $test_outputs
