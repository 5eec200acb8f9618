// Window output buffer
//
// Ports
//   in_*           one beat from the P registers of the lanes and the
//                  beat sideband of win_sched, never refused
//   enc_win_*      window data port
//   credit_return  registered pulse, one for every beat sent
module win_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // beats from the lanes
  input  logic in_valid,
  input  logic [rse_pkg::LANES*256-1:0] in_data,
  input  logic [2:0] in_rows,
  input  logic in_last,
  input  logic in_error,

  // window data port
  output logic enc_win_valid,
  input  logic enc_win_ready,
  output logic [rse_pkg::LANES*256-1:0] enc_win_data,
  output logic [2:0] enc_win_rows,
  output logic enc_win_last,
  output logic enc_win_error,

  // credits to win_sched
  output logic credit_return
);

endmodule
