// Sibling tokens and the window side's vertical range
//
// The sibling port lands in plain capture registers at the north pins, and
// the token registers load from them one cycle later, so the readers see a
// token two edges after the one that accepted it.
//
// Ports
//   port_rst       reset copy for the port's ready only
//   sib_*          sibling port; sib_ready is 1 outside reset
//   token_*        latest accepted token, registered (to hint_unit)
//   win_cfg_*      window side's applied configuration and block row
//   win_rows_*     rows present, range R and R >= 16, combinational from
//                  the registers above
module token_throttle (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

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

  import rse_pkg::*;

  // Capture at the port
  logic capture_valid;
  logic capture_ready;
  logic [PICW-1:0] capture_pic;
  logic [ROWW-1:0] capture_rows;

  assign sib_ready = !port_rst;

  always_ff @(posedge clk) begin
    capture_valid <= sib_valid;
    capture_pic <= sib_pic;
    capture_rows <= sib_rows;
  end

  // The valid capture has no reset, so the accepted bit is kept beside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end
    else begin
      capture_ready <= sib_ready;
    end
  end

  // Latest token
  always_ff @(posedge clk) begin
    if (rst) begin
      token_pic <= '0;
      token_rows <= '0;
      token_seen <= 1'b0;
    end
    else if (capture_valid && capture_ready) begin
      token_pic <= capture_pic;
      token_rows <= capture_rows;
      token_seen <= 1'b1;
    end
  end

  // Rows present for the window side's reference
  logic [ROWW-1:0] height;
  logic reference_known;
  logic [ROWW-1:0] present;

  assign height = {win_cfg.height_brows, 4'b0000};
  assign reference_known = token_seen && win_cfg_valid && win_cfg.has_ref;
  assign present = reference_known ? rows_present(token_pic, token_rows, win_cfg.ref_pic, height) : '0;

  // Copy for the refill unit, one cycle late, and 0 in the cycle after any of
  // its inputs moves
  localparam int PRESENT_INPUT_BITS = 2 * PICW + ROWW + 3 + 8;

  logic [PRESENT_INPUT_BITS-1:0] present_inputs;
  logic [PRESENT_INPUT_BITS-1:0] present_inputs_late;
  logic [ROWW-1:0] present_late;

  assign present_inputs = {token_pic, token_rows, token_seen, win_cfg_valid, win_cfg.has_ref, win_cfg.ref_pic, win_cfg.height_brows};

  always_ff @(posedge clk) begin
    if (rst) begin
      present_inputs_late <= '0;
      present_late <= '0;
    end
    else begin
      present_inputs_late <= present_inputs;
      present_late <= present;
    end
  end

  assign win_rows_present = (present_inputs_late == present_inputs) ? present_late : '0;

  // Range R of the block row
  logic [ROWW:0] below;

  assign below = {1'b0, present} - {1'b0, win_brow, 4'b0000} - 13'd16;

  always_comb begin
    if (present == height) begin
      win_range = 6'd40;
    end
    else if (below[ROWW]) begin
      win_range = '0;
    end
    else if (below > 13'd40) begin
      win_range = 6'd40;
    end
    else begin
      win_range = below[5:0];
    end
  end

  // R >= 16, without the subtraction: all rows, or rows to 16b + 31
  logic [ROWW:0] threshold;
  logic same_picture;
  logic later_picture;

  assign threshold = {1'b0, win_brow + 8'd2, 4'b0000};
  assign same_picture = token_pic == win_cfg.ref_pic;
  assign later_picture = pic_after(token_pic, win_cfg.ref_pic);
  assign win_range_ok = reference_known && (later_picture || (same_picture && ((token_rows >= height) || ({1'b0, token_rows} >= threshold))));

  range_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) win_range_ok == (reference_known && (win_range >= 6'd16)));

endmodule
