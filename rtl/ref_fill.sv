// Reference refill from the frame store
//
// Ports
//   cfg, cfg_valid  window side's applied configuration (from win_sched)
//   pic_start      one-cycle pulse when win_sched applies a configuration
//   pair, brow     current block pair and block row of the window side
//   rows_present   reference rows present (token_throttle)
//   fs_req_*, fs_t* frame store ports
//   slot_*         slot table: column, slot belongs to brow and is valid,
//                  rows loaded up to slot_loaded_end - 1
//   fill_*         one refill word for the banks; fill_done pulses at
//                  the edge that writes it; fill_urgent after 16 cycles
module ref_fill (
  input  logic clk,
  input  logic rst,

  // window side state
  input  rse_pkg::cfg_t cfg,
  input  logic cfg_valid,
  input  logic pic_start,
  input  logic [6:0] pair,
  input  logic [7:0] brow,
  input  logic [rse_pkg::ROWW-1:0] rows_present,

  // refill requests
  output logic fs_req_valid,
  input  logic fs_req_ready,
  output logic fs_req_flush,
  output logic [rse_pkg::PICW-1:0] fs_req_pic,
  output logic [rse_pkg::COLW-1:0] fs_req_col,
  output logic [rse_pkg::ROWW-1:0] fs_req_row,
  output logic [6:0] fs_req_count,
  output logic [rse_pkg::TAGW-1:0] fs_req_tag,

  // refill data
  input  logic fs_tvalid,
  output logic fs_tready,
  input  logic [127:0] fs_tdata,
  input  logic [rse_pkg::TAGW-1:0] fs_tid,
  input  logic fs_tlast,
  input  logic fs_tuser,

  // slot table
  output logic [rse_pkg::SLOTS-1:0][rse_pkg::COLW-1:0] slot_col,
  output logic [rse_pkg::SLOTS-1:0] slot_current,
  output logic [rse_pkg::SLOTS-1:0][rse_pkg::ROWW-1:0] slot_loaded_end,

  // bank write
  output logic fill_valid,
  output logic [2:0] fill_row_bank,
  output logic fill_col_bank,
  output logic [5:0] fill_addr,
  output logic [255:0] fill_data,
  output logic fill_urgent,
  input  logic fill_done
);

endmodule
