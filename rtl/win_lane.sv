// Window lane: row bank select and pixel aligner
//
// The lane samples its beat controls at the A edge, takes the two words of
// its row bank at the X edge (6:1 on 512 bits) and shifts the 64 pixels to
// the window's offset at the P edge. A lane that carries no row of a valid
// beat holds 0 in its P register.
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

  // Row bank of this lane, one-hot
  logic [3:0] bank_sum;
  logic [2:0] bank_index;
  logic [5:0] bank_select_a;
  logic lane_valid_a;

  assign bank_sum = {1'b0, beat_phase_a} + 4'(INDEX);
  assign bank_index = (bank_sum >= 4'd6) ? 3'(bank_sum - 4'd6) : bank_sum[2:0];
  assign lane_valid_a = beat_valid_a && !beat_zero_a && (3'(INDEX) < beat_rows_a);

  always_comb begin
    bank_select_a = '0;
    bank_select_a[bank_index] = 1'b1;
  end

  // X stage controls
  logic beat_valid_x;
  logic lane_valid_x;
  logic [5:0] bank_select_x;
  logic [4:0] offset_x;
  logic swap_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_x <= 1'b0;
      lane_valid_x <= 1'b0;
    end
    else begin
      beat_valid_x <= beat_valid_a;
      lane_valid_x <= lane_valid_a;
    end
  end

  always_ff @(posedge clk) begin
    bank_select_x <= bank_select_a;
    offset_x <= beat_offset_a;
    swap_x <= beat_swap_a;
  end

  // Crossbar
  logic [511:0] words_x;
  logic [511:0] words;
  logic clk_x;

  always_comb begin
    words_x = '0;
    for (int bank = 0; bank < 6; bank++) begin
      words_x = words_x | ({512{bank_select_x[bank]}} & {bank_rdata[bank][1], bank_rdata[bank][0]});
    end
  end

  clock_gate u_gate_x (
    .clk(clk),
    .enable(lane_valid_x || rst),
    .test_enable(scan_en),
    .gated_clk(clk_x)
  );

  always_ff @(posedge clk_x) begin
    words <= words_x;
  end

  // P stage controls
  logic beat_valid_p;
  logic lane_valid_p;
  logic [4:0] offset_p;
  logic swap_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_p <= 1'b0;
      lane_valid_p <= 1'b0;
    end
    else begin
      beat_valid_p <= beat_valid_x;
      lane_valid_p <= lane_valid_x;
    end
  end

  always_ff @(posedge clk) begin
    offset_p <= offset_x;
    swap_p <= swap_x;
  end

  // Aligner: the left word is the one of the window's first column
  logic [511:0] pixels;
  logic [255:0] shifted;
  logic clk_p;

  assign pixels = swap_p ? {words[255:0], words[511:256]} : words;
  assign shifted = 256'(pixels >> {offset_p, 3'b000});

  clock_gate u_gate_p (
    .clk(clk),
    .enable(beat_valid_p || rst),
    .test_enable(scan_en),
    .gated_clk(clk_p)
  );

  always_ff @(posedge clk_p) begin
    row_data <= lane_valid_p ? shifted : '0;
  end

endmodule
