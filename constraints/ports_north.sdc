# Frame store and sibling core, north edge, on clk
set north_inputs [get_ports {fs_req_ready fs_tvalid fs_tdata* fs_tid* fs_tlast fs_tuser
                             sib_valid sib_pic* sib_rows*}]
set north_outputs [get_ports {fs_req_valid fs_req_flush fs_req_pic* fs_req_col* fs_req_row*
                              fs_req_count* fs_req_tag* fs_tready sib_ready}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $north_inputs
set_input_delay {*}$outside -max 390 $north_inputs
set_output_delay {*}$outside -min 0 $north_outputs
set_output_delay {*}$outside -max 390 $north_outputs
