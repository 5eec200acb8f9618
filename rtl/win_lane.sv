// Window lane: row bank select and pixel aligner
//
// Ports
//   bank_rdata     read data of all banks, [row bank][column bank]
//   beat_*_a       beat controls of the A stage (combinational from
//                  win_sched's registers, sampled here at the A edge)
//   row_data       P register, one aligned row of 32 pixels; 0 when the
//                  lane carries no row of a valid beat
module win_lane #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // bank read data
  input  logic [5:0][1:0][255:0] bank_rdata,

  // beat controls, A stage
  input  logic beat_valid_a,
  input  logic [2:0] beat_phase_a,
  input  logic [2:0] beat_rows_a,
  input  logic beat_zero_a,
  input  logic [4:0] beat_offset_a,
  input  logic beat_swap_a,

  // aligned row, P stage
  output logic [255:0] row_data
);

endmodule
