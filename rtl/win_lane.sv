// Window lane: row bank select and pixel aligner
//
// The lane samples its beat controls at the A edge, takes the two words of
// its row bank at the X edge (6:1 on 512 bits) and rotates the 64 pixels to
// the window's offset at the P edge. A lane that carries no row of a valid
// beat holds 0 in its P register, and so does every lane between beats.
// The bank select and the rotate amount are kept in one register copy for
// every 64 bits that they steer, to keep their fan-out local.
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

  localparam int COPIES = 8;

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
  logic [COPIES-1:0][5:0] bank_select_x;
  logic [5:0] amount_x;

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

  // rotate amount in pixels: the swap is a rotate by 32
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      bank_select_x[copy] <= bank_select_a;
    end
    amount_x <= {beat_swap_a, beat_offset_a};
  end

  // Crossbar
  logic [511:0] words_x;
  logic [511:0] words;
  logic clk_x;

  always_comb begin
    words_x = '0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      for (int bank = 0; bank < 6; bank++) begin
        words_x[bit_index] = words_x[bit_index] | (bank_select_x[bit_index / 64][bank] && bank_rdata[bank][bit_index / 256][bit_index % 256]);
      end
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
  logic beat_valid_q;
  logic lane_valid_p;
  logic [COPIES-1:0][5:0] amount_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_p <= 1'b0;
      beat_valid_q <= 1'b0;
      lane_valid_p <= 1'b0;
    end
    else begin
      beat_valid_p <= beat_valid_x;
      beat_valid_q <= beat_valid_p;
      lane_valid_p <= lane_valid_x;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      amount_p[copy] <= amount_x;
    end
  end

  // Aligner: rotate right by whole pixels, largest step first
  logic [6:0][511:0] stage;
  logic [255:0] rotated;
  logic clk_p;

  assign stage[0] = words;

  for (genvar step = 0; step < 6; step++) begin : g_step
    for (genvar bit_index = 0; bit_index < 512; bit_index++) begin : g_bit
      assign stage[step + 1][bit_index] = amount_p[bit_index / 64][5 - step] ? stage[step][(bit_index + (256 >> step)) % 512] : stage[step][bit_index];
    end
  end

  assign rotated = stage[6][255:0];

  clock_gate u_gate_p (
    .clk(clk),
    .enable(beat_valid_p || beat_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk(clk_p)
  );

  // cleared in the cycle after a beat, so win_out sees 0 between beats
  always_ff @(posedge clk_p) begin
    row_data <= lane_valid_p ? rotated : '0;
  end

endmodule
