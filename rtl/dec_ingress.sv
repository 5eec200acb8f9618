// Decoder-side intake of luma beats and vector records
//
// Each port has one input register in front of its crossing FIFO. A beat or
// record is taken only when that register is free or drains into the FIFO in
// the same cycle, and the register is cleared only by the core reset, so a
// decoder reset alone loses nothing that was accepted. After a decoder reset
// one abort entry follows in the luma FIFO, which tells the source ring to
// drop the row in progress.
module dec_ingress (
  input  logic         dec_clk,
  input  logic         dec_rst,
  input  logic         core_rst_dec,

  input  logic         luma_tvalid,
  output logic         luma_tready,
  input  logic [79:0]  luma_tdata,
  input  logic         luma_tlast,
  input  logic [8:0]   luma_tuser,

  input  logic         mv_valid,
  output logic         mv_ready,
  input  logic [127:0] mv_data,

  output logic         luma_wr_en,
  output logic [74:0]  luma_wr_data,
  input  logic         luma_wr_full,

  output logic         record_wr_en,
  output logic [127:0] record_wr_data,
  input  logic         record_wr_full
);

  logic        hold;

  logic        luma_valid;
  logic [79:0] luma_samples;
  logic        luma_last;
  logic        luma_start;
  logic [7:0]  luma_pic;
  logic        abort_pending;
  logic        luma_take;
  logic [10:0] rounded [8];
  logic [63:0] luma_pixels;

  logic         record_valid;
  logic [127:0] record_data;
  logic         record_take;

  assign hold = dec_rst || core_rst_dec;

  // Luma input register
  assign luma_tready = !hold && !abort_pending && (!luma_valid || !luma_wr_full);
  assign luma_take = luma_tvalid && luma_tready;

  always_ff @(posedge dec_clk) begin
    if (core_rst_dec) begin
      luma_valid <= 1'b0;
    end else if (luma_take) begin
      luma_valid <= 1'b1;
    end else if (!luma_wr_full) begin
      luma_valid <= 1'b0;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (luma_take) begin
      luma_samples <= luma_tdata;
      luma_last <= luma_tlast;
      luma_start <= luma_tuser[0];
      luma_pic <= luma_tuser[8:1];
    end
  end

  // Abort marker after a decoder reset
  always_ff @(posedge dec_clk) begin
    if (core_rst_dec) begin
      abort_pending <= 1'b0;
    end else if (dec_rst) begin
      abort_pending <= 1'b1;
    end else if (!luma_valid && !luma_wr_full) begin
      abort_pending <= 1'b0;
    end
  end

  // Rounding to 8 bits
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rounded[k] = {1'b0, luma_samples[10*k +: 10]} + 11'd2;
      luma_pixels[8*k +: 8] = rounded[k][10] ? 8'hff : rounded[k][9:2];
    end
  end

  // Luma FIFO entry: abort, picture, start, last, pixels
  assign luma_wr_en = luma_valid || (abort_pending && !dec_rst);
  assign luma_wr_data = luma_valid ? {1'b0, luma_pic, luma_start, luma_last, luma_pixels} : {1'b1, 74'd0};

  // Record input register
  assign mv_ready = !hold && (!record_valid || !record_wr_full);
  assign record_take = mv_valid && mv_ready;

  always_ff @(posedge dec_clk) begin
    if (core_rst_dec) begin
      record_valid <= 1'b0;
    end else if (record_take) begin
      record_valid <= 1'b1;
    end else if (!record_wr_full) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (record_take) begin
      record_data <= mv_data;
    end
  end

  assign record_wr_en = record_valid;
  assign record_wr_data = record_data;

endmodule
