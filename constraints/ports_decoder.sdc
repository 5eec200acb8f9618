# Decoder streams, west edge, on dec_clk
set decoder_inputs [get_ports {luma_tvalid luma_tdata* luma_tlast luma_tuser* mv_valid mv_data*}]
set decoder_outputs [get_ports {luma_tready mv_ready}]
set outside [at_mean_arrival dec_clk]
set_input_delay {*}$outside -min 0 $decoder_inputs
set_input_delay {*}$outside -max 410 $decoder_inputs
set_output_delay {*}$outside -min 0 $decoder_outputs
set_output_delay {*}$outside -max 410 $decoder_outputs
