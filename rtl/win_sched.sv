// Window scheduler and reference bank array
//
// Ports
//   enc_req_*, enc_done_*  encoder ports
//   win_cfg_*      configuration offered by cfg_regs
//   applied_*, pic_start, pair, brow  window side state (to ref_fill,
//                  token_throttle)
//   win_range_ok   R >= 16 for the current block row (token_throttle)
//   slot_*         slot table (ref_fill)
//   fill_*         refill word for the banks (ref_fill)
//   bank_rdata     read data of the twelve banks, to every lane
//   beat_*_a       beat controls of the A stage, to every lane
//   beat_*_p       beat sideband at the P stage, to win_out
//   credit_return  one beat left the output buffer (win_out)
module win_sched (
  input  logic clk,
  input  logic rst,

  // window requests
  input  logic enc_req_valid,
  output logic enc_req_ready,
  input  logic [rse_pkg::XW-1:0] enc_req_x,
  input  logic [rse_pkg::XW-1:0] enc_req_y,

  // block pair done
  input  logic enc_done_valid,
  output logic enc_done_ready,

  // configuration
  input  logic win_cfg_valid,
  input  rse_pkg::cfg_t win_cfg,
  output logic win_cfg_take,

  // window side state
  output rse_pkg::cfg_t applied_cfg,
  output logic applied_valid,
  output logic pic_start,
  output logic [6:0] pair,
  output logic [7:0] brow,

  // readiness inputs
  input  logic win_range_ok,
  input  logic [rse_pkg::SLOTS-1:0][rse_pkg::COLW-1:0] slot_col,
  input  logic [rse_pkg::SLOTS-1:0] slot_current,
  input  logic [rse_pkg::SLOTS-1:0][rse_pkg::ROWW-1:0] slot_loaded_end,

  // refill write
  input  logic fill_valid,
  input  logic [2:0] fill_row_bank,
  input  logic fill_col_bank,
  input  logic [5:0] fill_addr,
  input  logic [255:0] fill_data,
  input  logic fill_urgent,
  output logic fill_done,

  // bank read data
  output logic [5:0][1:0][255:0] bank_rdata,

  // beat controls, A stage
  output logic beat_valid_a,
  output logic [2:0] beat_phase_a,
  output logic [2:0] beat_rows_a,
  output logic beat_zero_a,
  output logic [4:0] beat_offset_a,
  output logic beat_swap_a,

  // beat sideband, P stage
  output logic beat_valid_p,
  output logic [2:0] beat_rows_p,
  output logic beat_last_p,
  output logic beat_error_p,

  // output buffer credits
  input  logic credit_return
);

endmodule
