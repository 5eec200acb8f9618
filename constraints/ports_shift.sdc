# Functional ports during scan shift
# They carry no function while scan_en is 1; a quarter of the shift period keeps
# their paths timed.
set shift_inputs [get_ports {enc_* fs_* sib_*} -filter "direction == input"]
set shift_outputs [get_ports {enc_* fs_* sib_*} -filter "direction == output"]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $shift_inputs
set_input_delay {*}$outside -max 1000 $shift_inputs
set_output_delay {*}$outside -min 0 $shift_outputs
set_output_delay {*}$outside -max 1000 $shift_outputs

set shift_inputs [get_ports {luma_* mv_*} -filter "direction == input"]
set shift_outputs [get_ports {luma_* mv_*} -filter "direction == output"]
set outside [at_mean_arrival dec_clk]
set_input_delay {*}$outside -min 0 $shift_inputs
set_input_delay {*}$outside -max 1000 $shift_inputs
set_output_delay {*}$outside -min 0 $shift_outputs
set_output_delay {*}$outside -max 1000 $shift_outputs
