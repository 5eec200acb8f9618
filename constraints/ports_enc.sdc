# Encoder core, east edge, on clk
set encoder_inputs [get_ports {enc_req_valid enc_req_x* enc_req_y* enc_win_ready enc_done_valid
                               enc_src_ready enc_hint_ready enc_rel_valid enc_rel_pic* enc_rel_rows*}]
set encoder_outputs [get_ports {enc_req_ready enc_win_valid enc_win_data* enc_win_rows* enc_win_last
                                enc_win_error enc_done_ready enc_src_valid enc_src_data* enc_src_last
                                enc_hint_valid enc_hint_mvx* enc_hint_mvy* enc_hint_x* enc_hint_y*
                                enc_hint_index* enc_hint_range* enc_hint_last enc_rel_ready}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $encoder_inputs
set_input_delay {*}$outside -max 285 $encoder_inputs
set_output_delay {*}$outside -min 0 $encoder_outputs
set_output_delay {*}$outside -max 285 $encoder_outputs
