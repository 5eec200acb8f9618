// Sibling tokens and the window side's vertical range
//
// Ports
//   sib_*          sibling port; sib_ready is 1 outside reset
//   token_*        latest accepted token, registered (to hint_unit)
//   win_cfg_*      window side's applied configuration and block row
//   win_rows_*     rows present, range R and R >= 16, combinational from
//                  the registers above
module token_throttle (
  input  logic clk,
  input  logic rst,

  // sibling port
  input  logic sib_valid,
  output logic sib_ready,
  input  logic [rse_pkg::PICW-1:0] sib_pic,
  input  logic [rse_pkg::ROWW-1:0] sib_rows,

  // latest token
  output logic [rse_pkg::PICW-1:0] token_pic,
  output logic [rse_pkg::ROWW-1:0] token_rows,
  output logic token_seen,

  // window side
  input  logic win_cfg_valid,
  input  rse_pkg::cfg_t win_cfg,
  input  logic [7:0] win_brow,
  output logic [rse_pkg::ROWW-1:0] win_rows_present,
  output logic [5:0] win_range,
  output logic win_range_ok
);

endmodule
