// Motion hints: up to six candidate vectors for every 16x16 block
//
// A block's four co-located vectors and its left and right neighbours are
// read from the vector store, then passed one a cycle through a scale,
// clamp and duplicate-removal pipeline, with the zero vector as a seventh
// entry that only fills an unused place. The list is then sent one
// candidate a beat with its window origin. R is taken from the latest
// sibling token once for each block, and a block waits while R is below 16.
module hint_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        payload_rst,

  input  logic        hint_cfg_valid,
  input  logic [7:0]  hint_cfg_ref_pic,
  input  logic        hint_cfg_has_ref,
  input  logic [6:0]  hint_cfg_width_words,
  input  logic [7:0]  hint_cfg_height_brows,
  input  logic [11:0] hint_cfg_scale,
  output logic        hint_cfg_take,

  input  logic [7:0]  token_pic,
  input  logic [11:0] token_rows,
  input  logic        token_seen,

  input  logic         brow_ready,
  output logic         brow_done,
  output logic         read_valid,
  output logic [7:0]   read_top_addr,
  output logic [7:0]   read_bottom_addr,
  // Second-list fields stay unused until the final revision
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] read_top_data,
  input  logic [127:0] read_bottom_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        enc_hint_valid,
  input  logic        enc_hint_ready,
  output logic [7:0]  enc_hint_mvx,
  output logic [6:0]  enc_hint_mvy,
  output logic [11:0] enc_hint_x,
  output logic [11:0] enc_hint_y,
  output logic [2:0]  enc_hint_index,
  output logic [5:0]  enc_hint_range,
  output logic        enc_hint_last
);

  localparam int BLOCK1 = rse_pkg::MV8_BITS;
  localparam logic [5:0] RANGE_MAX = 6'(rse_pkg::BAND_BELOW);
  localparam logic [5:0] RANGE_FLOOR = 6'(rse_pkg::RANGE_FLOOR);
  localparam logic [11:0] BAND_ABOVE = 12'(rse_pkg::BAND_ABOVE);
  localparam logic signed [16:0] REACH_X = 17'(rse_pkg::REACH_X);

  typedef enum logic [2:0] {
    IDLE,
    BROW_WAIT,
    BLOCK_START,
    READ,
    SCAN,
    EMIT
  } state_t;

  state_t state;

  // Applied configuration
  logic [7:0]  ref_pic;
  logic        has_ref;
  logic [6:0]  width_words;
  logic [7:0]  height_brows;
  logic [11:0] height_rows;
  logic [11:0] scale;

  // Position
  logic [7:0]  brow;
  logic [7:0]  block;
  logic        last_block;
  logic        last_brow;
  logic [11:0] block_x;
  logic [11:0] block_y;

  // Range pipeline
  logic [11:0] present;
  logic [12:0] rows_below;
  logic [5:0]  range_now;
  logic [1:0]  settle;
  logic [5:0]  range;

  // Window bounds of the block
  logic [6:0]  pair;
  logic [12:0] low_x;
  logic [12:0] high_x;
  logic [12:0] low_y;
  logic [12:0] high_y;
  logic [12:0] band_end;

  // Vector reads
  logic [3:0]  step;
  logic [1:0]  request_tag;
  logic [1:0]  return_tag;

  // Source vectors: four co-located, left, right
  logic        source_ok [6];
  logic [13:0] source_x [6];
  logic [13:0] source_y [6];

  // Candidate pipeline
  logic               s0_valid;
  logic               s0_ok;
  logic signed [13:0] s0_x;
  logic signed [13:0] s0_y;
  logic               s1_valid;
  logic               s1_ok;
  logic signed [17:0] s1_x_part [4];
  logic signed [17:0] s1_y_part [4];
  logic               half_valid;
  logic               half_ok;
  logic signed [21:0] half_x_low;
  logic signed [21:0] half_y_low;
  logic signed [21:0] half_x_high;
  logic signed [21:0] half_y_high;
  logic               sum_valid;
  logic               sum_ok;
  logic signed [26:0] sum_x;
  logic signed [26:0] sum_y;
  logic signed [16:0] whole_x;
  logic signed [16:0] whole_y;
  logic signed [16:0] range_signed;
  logic               s2_valid;
  logic               s2_ok;
  logic signed [7:0]  s2_x;
  logic signed [6:0]  s2_y;
  logic signed [13:0] origin_x;
  logic signed [13:0] origin_y;
  logic [11:0]        window_x;
  logic [11:0]        window_y;
  logic               duplicate;
  logic               append;

  // Candidate list
  logic [7:0]  list_mvx [6];
  logic [6:0]  list_mvy [6];
  logic [11:0] list_x [6];
  logic [11:0] list_y [6];
  logic [2:0]  list_count;
  logic [2:0]  emit_index;

  logic [7:0]  next_mvx;
  logic [6:0]  next_mvy;
  logic [11:0] next_x;
  logic [11:0] next_y;

  // Port registers: output and spare
  localparam int BEAT_BITS = 49;

  logic                 send;
  logic                 send_room;
  logic [BEAT_BITS-1:0] send_beat;
  logic                 out_free;
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare_beat;

  assign last_block = (block == {width_words - 7'd1, 1'b1});
  assign last_brow = (brow == height_brows - 8'd1);
  assign block_x = {block, 4'd0};
  assign block_y = {brow[7:0], 4'd0};
  assign pair = block[7:1];

  // Control
  assign brow_done = (state == EMIT) && send && (emit_index == list_count - 3'd1) && last_block;
  assign hint_cfg_take = (state == IDLE) && hint_cfg_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      brow <= '0;
      block <= '0;
      step <= '0;
      settle <= '0;
      range <= '0;
      ref_pic <= '0;
      has_ref <= 1'b0;
      width_words <= '0;
      height_brows <= '0;
      height_rows <= '0;
      scale <= '0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        IDLE: begin
          if (hint_cfg_valid) begin
            ref_pic <= hint_cfg_ref_pic;
            has_ref <= hint_cfg_has_ref;
            width_words <= hint_cfg_width_words;
            height_brows <= hint_cfg_height_brows;
            height_rows <= {hint_cfg_height_brows, 4'd0};
            scale <= hint_cfg_scale;
            brow <= '0;
            block <= '0;
            settle <= 2'd3;
            state <= BROW_WAIT;
          end
        end
        BROW_WAIT: begin
          if (brow_ready) begin
            state <= BLOCK_START;
          end
        end
        BLOCK_START: begin
          if (settle == 2'd0) begin
            if (!has_ref) begin
              range <= '0;
              step <= '0;
              state <= READ;
            end else if (range_now >= RANGE_FLOOR) begin
              range <= range_now;
              step <= '0;
              state <= READ;
            end
          end
        end
        READ: begin
          step <= step + 4'd1;
          if (step == 4'd5) begin
            step <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          step <= step + 4'd1;
          if (step == 4'd11) begin
            step <= '0;
            state <= EMIT;
          end
        end
        EMIT: begin
          if (send && (emit_index == list_count - 3'd1)) begin
            if (!last_block) begin
              block <= block + 8'd1;
              state <= BLOCK_START;
            end else begin
              block <= '0;
              settle <= 2'd3;
              if (last_brow) begin
                brow <= '0;
                state <= IDLE;
              end else begin
                brow <= brow + 8'd1;
                state <= BROW_WAIT;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Range of the block row from the latest sibling token
  always_ff @(posedge clk) begin
    if (token_seen) begin
      present <= rse_pkg::rows_present(token_pic, token_rows, ref_pic, height_rows);
    end else begin
      present <= '0;
    end
  end

  assign rows_below = {1'b0, present} - {1'b0, block_y} - 13'd16;

  always_ff @(posedge clk) begin
    if (present == height_rows) begin
      range_now <= RANGE_MAX;
    end else if (rows_below[12]) begin
      range_now <= 6'd0;
    end else if (rows_below > {7'd0, RANGE_MAX}) begin
      range_now <= RANGE_MAX;
    end else begin
      range_now <= rows_below[5:0];
    end
  end

  // Window bounds
  assign band_end = {1'b0, block_y} + 13'd16 + {7'd0, range};

  always_ff @(posedge clk) begin
    if (!has_ref) begin
      low_x <= '0;
      high_x <= {1'b0, width_words - 7'd1, 5'd0};
      low_y <= '0;
      high_y <= {1'b0, height_rows} - 13'd32;
    end else begin
      low_x <= (pair >= 7'd3) ? {1'b0, pair - 7'd3, 5'd0} : 13'd0;
      high_x <= ({1'b0, pair} + 8'd4 <= {1'b0, width_words}) ? {1'b0, pair + 7'd3, 5'd0} : {1'b0, width_words - 7'd1, 5'd0};
      low_y <= (block_y >= BAND_ABOVE) ? {1'b0, block_y - BAND_ABOVE} : 13'd0;
      high_y <= ((band_end < {1'b0, height_rows}) ? band_end : {1'b0, height_rows}) - 13'd32;
    end
  end

  // Vector reads: current record in both rows, then left and right records above
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      request_tag <= '0;
      return_tag <= '0;
    end else begin
      read_valid <= (state == READ) && (step < 4'd3);
      request_tag <= ((state == READ) && (step < 4'd3)) ? step[1:0] + 2'd1 : 2'd0;
      return_tag <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_top_addr <= '0;
    end else if (step == 4'd1) begin
      read_top_addr <= block - 8'd1;
    end else if (step == 4'd2) begin
      read_top_addr <= block + 8'd1;
    end else begin
      read_top_addr <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bottom_addr <= '0;
    end else begin
      read_bottom_addr <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (return_tag == 2'd1) begin
      source_ok[0] <= read_top_data[0] && has_ref;
      source_x[0] <= read_top_data[15:2];
      source_y[0] <= read_top_data[29:16];
      source_ok[1] <= read_top_data[BLOCK1] && has_ref;
      source_x[1] <= read_top_data[BLOCK1 + 15:BLOCK1 + 2];
      source_y[1] <= read_top_data[BLOCK1 + 29:BLOCK1 + 16];
      source_ok[2] <= read_bottom_data[0] && has_ref;
      source_x[2] <= read_bottom_data[15:2];
      source_y[2] <= read_bottom_data[29:16];
      source_ok[3] <= read_bottom_data[BLOCK1] && has_ref;
      source_x[3] <= read_bottom_data[BLOCK1 + 15:BLOCK1 + 2];
      source_y[3] <= read_bottom_data[BLOCK1 + 29:BLOCK1 + 16];
    end
    if (return_tag == 2'd2) begin
      source_ok[4] <= read_top_data[BLOCK1] && has_ref && (block != 8'd0);
      source_x[4] <= read_top_data[BLOCK1 + 15:BLOCK1 + 2];
      source_y[4] <= read_top_data[BLOCK1 + 29:BLOCK1 + 16];
    end
    if (return_tag == 2'd3) begin
      source_ok[5] <= read_top_data[0] && has_ref && !last_block;
      source_x[5] <= read_top_data[15:2];
      source_y[5] <= read_top_data[29:16];
    end
  end

  // S0: source select, the zero vector last
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= (state == SCAN) && (step < 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (step < 4'd6) begin
      s0_ok <= source_ok[step[2:0]];
      s0_x <= source_x[step[2:0]];
      s0_y <= source_y[step[2:0]];
    end else begin
      s0_ok <= 1'b1;
      s0_x <= '0;
      s0_y <= '0;
    end
  end

  // S1: scale, as four partial products of three scale bits each
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      half_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      half_valid <= s1_valid;
      sum_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_ok <= s0_ok;
    for (int k = 0; k < 4; k++) begin
      s1_x_part[k] <= s0_x * $signed({1'b0, scale[3*k +: 3]});
      s1_y_part[k] <= s0_y * $signed({1'b0, scale[3*k +: 3]});
    end
  end

  // Pairs of partial products, the rounding constant in the low pair
  always_ff @(posedge clk) begin
    half_ok <= s1_ok;
    half_x_low <= (22'(s1_x_part[1]) <<< 3) + 22'(s1_x_part[0]) + 22'sd512;
    half_y_low <= (22'(s1_y_part[1]) <<< 3) + 22'(s1_y_part[0]) + 22'sd512;
    half_x_high <= (22'(s1_x_part[3]) <<< 3) + 22'(s1_x_part[2]);
    half_y_high <= (22'(s1_y_part[3]) <<< 3) + 22'(s1_y_part[2]);
  end

  // Full product
  always_ff @(posedge clk) begin
    sum_ok <= half_ok;
    sum_x <= (27'(half_x_high) <<< 6) + 27'(half_x_low);
    sum_y <= (27'(half_y_high) <<< 6) + 27'(half_y_low);
  end

  // S2: whole pixels, clamped
  assign whole_x = 17'(sum_x >>> 10);
  assign whole_y = 17'(sum_y >>> 10);
  assign range_signed = $signed({11'd0, range});

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_ok <= sum_ok;
    if (whole_x > REACH_X) begin
      s2_x <= REACH_X[7:0];
    end else if (whole_x < -REACH_X) begin
      s2_x <= -REACH_X[7:0];
    end else begin
      s2_x <= whole_x[7:0];
    end
    if (whole_y > range_signed) begin
      s2_y <= range_signed[6:0];
    end else if (whole_y < -range_signed) begin
      s2_y <= -range_signed[6:0];
    end else begin
      s2_y <= whole_y[6:0];
    end
  end

  // S3: duplicate removal and window origin
  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if ((3'(i) < list_count) && (list_mvx[i] == s2_x) && (list_mvy[i] == s2_y)) begin
        duplicate = 1'b1;
      end
    end
  end

  assign append = s2_valid && s2_ok && !duplicate && (list_count < 3'd6);
  assign origin_x = $signed({2'd0, block_x}) + 14'(s2_x) - 14'sd8;
  assign origin_y = $signed({2'd0, block_y}) + 14'(s2_y) - 14'sd8;

  always_comb begin
    if (origin_x < $signed({1'b0, low_x})) begin
      window_x = low_x[11:0];
    end else if (origin_x > $signed({1'b0, high_x})) begin
      window_x = high_x[11:0];
    end else begin
      window_x = origin_x[11:0];
    end
    if (origin_y < $signed({1'b0, low_y})) begin
      window_y = low_y[11:0];
    end else if (origin_y > $signed({1'b0, high_y})) begin
      window_y = high_y[11:0];
    end else begin
      window_y = origin_y[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count <= '0;
    end else if (state == READ) begin
      list_count <= '0;
    end else if (append) begin
      list_count <= list_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      list_mvx[list_count] <= s2_x;
      list_mvy[list_count] <= s2_y;
      list_x[list_count] <= window_x;
      list_y[list_count] <= window_y;
    end
  end

  // Candidate order
  assign send = (state == EMIT) && send_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_index <= '0;
    end else if (send) begin
      if (emit_index == list_count - 3'd1) begin
        emit_index <= '0;
      end else begin
        emit_index <= emit_index + 3'd1;
      end
    end
  end

  always_comb begin
    next_mvx = list_mvx[0];
    next_mvy = list_mvy[0];
    next_x = list_x[0];
    next_y = list_y[0];
    for (int i = 1; i < 6; i++) begin
      if (emit_index == 3'(i)) begin
        next_mvx = list_mvx[i];
        next_mvy = list_mvy[i];
        next_x = list_x[i];
        next_y = list_y[i];
      end
    end
  end

  assign send_beat = {next_mvx, next_mvy, next_x, next_y, emit_index, range, emit_index == list_count - 3'd1};

  // Output register at the port, with a spare for the beat sent while it is held
  assign send_room = !spare_valid && !port_rst;
  assign out_free = !out_valid || enc_hint_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
      out_beat <= '0;
    end else if (out_free) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_beat <= spare_beat;
      end else if (send) begin
        out_valid <= 1'b1;
        out_beat <= send_beat;
      end else begin
        out_valid <= 1'b0;
        out_beat <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && send) begin
      spare_beat <= send_beat;
    end
  end

  // Nothing offered in reset; the payload is zero without a beat
  assign enc_hint_valid = out_valid && !port_rst;
  assign {enc_hint_mvx, enc_hint_mvy, enc_hint_x, enc_hint_y, enc_hint_index, enc_hint_range, enc_hint_last} = out_beat & {BEAT_BITS{!payload_rst}};

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == EMIT) |-> (list_count != 3'd0));
  assert property (@(posedge clk) disable iff (port_rst !== 1'b0) !(send && spare_valid));

endmodule
