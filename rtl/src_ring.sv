// Source ring: decoded luma rows in nine SRAMs, served as 16x16 blocks
//
// Luma beats are packed four to a 32-pixel word and written into a ring of
// 19 rows of 120 words. The slot advances with every committed row and
// carries across pictures, so a row's word address is its row base (slot
// times 120) plus its word index, split over the macros in order. A row is
// committed at its last beat and freed by the encoder's released-row tokens.
// Blocks are read in raster order once their block row is committed, and
// the decoder's writes win the shared macro port.
module src_ring (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic               payload_rst,
  input  logic               scan_en,

  input  logic               luma_empty,
  input  logic [74:0]        luma_data,
  output logic               luma_read,

  input  logic               sync_valid,
  input  logic [7:0]         sync_pic,
  output logic               sync_match,
  output logic               sync_drop,

  input  logic               src_cfg_valid,
  input  logic [6:0]         src_cfg_width_words,
  input  logic [7:0]         src_cfg_height_brows,
  output logic               src_cfg_take,

  input  logic               enc_rel_valid,
  output logic               enc_rel_ready,
  input  logic [7:0]         enc_rel_pic,
  input  logic [11:0]        enc_rel_rows,

  output logic               enc_src_valid,
  input  logic               enc_src_ready,
  output logic [127:0]       enc_src_data,
  output logic               enc_src_last
);

  localparam int MACROS = 9;
  localparam logic [11:0] ROW_WORDS = 12'(rse_pkg::WORDS_PER_ROW);
  localparam logic [11:0] LAST_ROW_BASE = 12'((rse_pkg::RING_ROWS - 1) * rse_pkg::WORDS_PER_ROW);
  localparam logic [15:0] RING_ROWS = 16'(rse_pkg::RING_ROWS);
  localparam int QUEUE_DEPTH = 6;

  // Beat register in front of the packer
  logic        beat_valid;
  logic [63:0] beat_pixels;
  logic        beat_last;
  logic        beat_start;
  logic [7:0]  beat_pic;
  logic        beat_abort;
  logic        beat_consume;
  logic        beat_clk;

  // Picture matching after reset
  logic synced;
  logic sync_hold;

  // Write position
  logic [1:0]   beat_index;
  logic         row_open;
  logic         row_start_seen;
  logic [7:0]   row_pic;
  logic [11:0]  row_base;
  logic [11:0]  row_base_next;
  logic [11:0]  write_addr;
  logic [191:0] word_buffer;
  logic [2:0]   word_clk;
  logic [15:0]  write_seq;
  logic [15:0]  freed_seq;
  logic [15:0]  used_rows;
  logic         commit_seen;
  logic         row_free;
  logic         rewind;
  logic         pack;
  logic         write_now;
  logic         commit;

  // Pictures with rows in the ring
  logic        cur_valid;
  logic [7:0]  cur_pic;
  logic [15:0] cur_base;
  logic        prev_valid;
  logic [7:0]  prev_pic;
  logic [15:0] prev_base;

  // Released rows
  logic        rel_valid;
  logic [7:0]  rel_pic;
  logic [11:0] rel_rows;
  logic        target_found;
  logic        target_all;
  logic [15:0] target_base;
  logic [15:0] target_limit;
  logic        match_valid;
  logic        match_all;
  logic [15:0] match_base;
  logic [15:0] match_limit;
  logic [11:0] match_rows;
  logic        span_valid;
  logic        span_all;
  logic [15:0] span_sum;
  logic [15:0] span_gap;
  logic [15:0] span_limit;
  logic [11:0] span_rows;
  logic [15:0] span_ahead;
  logic        target_valid;
  logic [15:0] target_seq;
  logic [15:0] freed_step;

  // Block reads
  logic        read_active;
  logic [6:0]  read_width_words;
  logic [7:0]  read_height_brows;
  logic [7:0]  read_brow;
  logic [7:0]  read_block;
  logic [3:0]  read_beat;
  logic [15:0] brow_seq;
  logic [11:0] brow_addr;
  logic [11:0] row_addr;
  logic [11:0] row_addr_next;
  logic [11:0] read_addr;
  logic [11:0] read_addr_next;
  logic        row_wraps;
  logic [11:0] next_column;
  logic        brow_ready;
  logic        brow_move;
  logic        brow_moved;
  logic [15:0] brow_filled;
  logic        read_now;
  logic [2:0]  credit_used;
  logic        last_beat;
  logic        last_block;

  // Macro port and read return
  logic [MACROS-1:0] ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [255:0]      ram_wdata;
  logic              ram_wdata_clk;
  logic [255:0]      ram_rdata [MACROS];
  logic              issue_valid;
  logic [3:0]        issue_macro;
  logic              issue_half;
  logic              issue_last;
  logic              return_valid;
  logic [3:0]        return_macro;
  logic              return_half;
  logic              return_last;
  logic [MACROS-1:0] capture_enable;
  logic [MACROS-1:0] capture_clk;
  logic [127:0]      capture_data [MACROS];
  logic              capture_valid;
  logic [3:0]        capture_macro;
  logic              capture_last;
  logic [127:0]      capture_word;

  // Output queue
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [2:0]   queue_count;
  logic         send;
  logic         send_room;
  logic [127:0] head_data;
  logic         head_last;

  // Port registers
  logic         out_free;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         spare_valid;
  logic         spare_last;
  logic [127:0] spare_data;

  // Beat register
  assign luma_read = !luma_empty && (!beat_valid || beat_consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (luma_read) begin
      beat_valid <= 1'b1;
    end else if (beat_consume) begin
      beat_valid <= 1'b0;
    end
  end

  clock_gate u_gate_beat (
    .clk(clk),
    .enable(luma_read),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_pixels <= luma_data[63:0];
    beat_last <= luma_data[64];
    beat_start <= luma_data[65];
    beat_pic <= luma_data[73:66];
    beat_abort <= luma_data[74];
  end

  // Matching the first picture with the configuration stream
  assign sync_hold = beat_valid && !synced && !beat_abort && beat_start;
  assign sync_match = sync_hold && sync_valid && (sync_pic == beat_pic);
  assign sync_drop = sync_hold && sync_valid && rse_pkg::pic_after(beat_pic, sync_pic);

  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
    end else if (sync_match) begin
      synced <= 1'b1;
    end
  end

  // Packer decisions
  always_comb begin
    beat_consume = 1'b0;
    rewind = 1'b0;
    pack = 1'b0;
    if (beat_valid) begin
      if (!synced) begin
        beat_consume = beat_abort || !beat_start || (sync_valid && (sync_pic != beat_pic) && !rse_pkg::pic_after(beat_pic, sync_pic));
      end else if (beat_abort) begin
        beat_consume = 1'b1;
        rewind = 1'b1;
      end else if (beat_start && row_open) begin
        rewind = 1'b1;
      end else if (row_open || row_free) begin
        beat_consume = 1'b1;
        pack = 1'b1;
      end
    end
  end

  assign write_now = pack && ((beat_index == 2'd3) || beat_last);
  assign commit = pack && beat_last;
  assign row_base_next = (row_base >= LAST_ROW_BASE) ? 12'd0 : row_base + ROW_WORDS;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      row_open <= 1'b0;
      row_start_seen <= 1'b0;
      row_pic <= '0;
      row_base <= '0;
      write_addr <= '0;
      write_seq <= '0;
    end else if (rewind) begin
      beat_index <= '0;
      row_open <= 1'b0;
      row_start_seen <= 1'b0;
      write_addr <= row_base;
    end else if (commit) begin
      beat_index <= '0;
      row_open <= 1'b0;
      row_start_seen <= 1'b0;
      row_base <= row_base_next;
      write_addr <= row_base_next;
      write_seq <= write_seq + 16'd1;
    end else if (pack) begin
      beat_index <= beat_index + 2'd1;
      row_open <= 1'b1;
      if (beat_start) begin
        row_start_seen <= 1'b1;
        row_pic <= beat_pic;
      end
      if (write_now) begin
        write_addr <= write_addr + 12'd1;
      end
    end
  end

  // Fixed slices; one reading of a variable part-select here lost beats 1 and 2
  for (genvar part = 0; part < 3; part++) begin : g_word
    clock_gate u_gate (
      .clk(clk),
      .enable(pack && (beat_index == 2'(part))),
      .test_enable(scan_en),
      .gated_clk(word_clk[part])
    );

    always_ff @(posedge word_clk[part]) begin
      word_buffer[64*part +: 64] <= beat_pixels;
    end
  end

  // A row starts only into a released slot. The occupancy is registered
  // before the compare, so the flag stays low for two cycles after a commit.
  always_ff @(posedge clk) begin
    used_rows <= write_seq - freed_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_seen <= 1'b0;
      row_free <= 1'b0;
    end else begin
      commit_seen <= commit;
      row_free <= !commit && !commit_seen && (used_rows < RING_ROWS);
    end
  end

  // Picture bookkeeping at the commit of a picture's first row
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_pic <= '0;
      cur_base <= '0;
      prev_valid <= 1'b0;
      prev_pic <= '0;
      prev_base <= '0;
    end else if (commit && (row_start_seen || beat_start)) begin
      prev_valid <= cur_valid;
      prev_pic <= cur_pic;
      prev_base <= cur_base;
      cur_valid <= 1'b1;
      cur_pic <= beat_start ? beat_pic : row_pic;
      cur_base <= write_seq;
    end
  end

  // Released rows, registered at the port
  assign enc_rel_ready = !port_rst;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= enc_rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_pic <= enc_rel_pic;
    rel_rows <= enc_rel_rows;
  end

  // Released rows as a row count of the ring
  always_comb begin
    target_found = 1'b0;
    target_all = 1'b0;
    target_base = cur_base;
    target_limit = write_seq;
    if (prev_valid && (rel_pic == prev_pic)) begin
      target_found = 1'b1;
      target_base = prev_base;
      target_limit = cur_base;
    end else if (cur_valid && (rel_pic == cur_pic)) begin
      target_found = 1'b1;
    end else if (cur_valid && rse_pkg::pic_after(rel_pic, cur_pic)) begin
      target_found = 1'b1;
      target_all = 1'b1;
    end
  end

  // Three steps: picture match, sum and span, clamp to the picture
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      span_valid <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      match_valid <= rel_valid && target_found;
      span_valid <= match_valid;
      target_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_all <= target_all;
    match_base <= target_base;
    match_limit <= target_limit;
    match_rows <= rel_rows;
  end

  always_ff @(posedge clk) begin
    span_all <= match_all;
    span_sum <= match_base + {4'd0, match_rows};
    span_gap <= match_limit - match_base;
    span_limit <= match_limit;
    span_rows <= match_rows;
  end

  assign span_ahead = {4'd0, span_rows} - span_gap;

  always_ff @(posedge clk) begin
    if (span_all || (span_ahead != 16'd0 && !span_ahead[15])) begin
      target_seq <= span_limit;
    end else begin
      target_seq <= span_sum;
    end
  end

  assign freed_step = target_seq - freed_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_seq <= '0;
    end else if (target_valid && (freed_step != 16'd0) && !freed_step[15]) begin
      freed_seq <= target_seq;
    end
  end

  // Configuration for the next picture
  assign src_cfg_take = !read_active && src_cfg_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_width_words <= '0;
      read_height_brows <= '0;
    end else if (src_cfg_take) begin
      read_width_words <= src_cfg_width_words;
      read_height_brows <= src_cfg_height_brows;
    end
  end

  // Block row readiness; low for two cycles after the block row moves
  assign brow_move = read_now && last_beat && last_block;

  always_ff @(posedge clk) begin
    brow_filled <= write_seq - brow_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      brow_moved <= 1'b0;
      brow_ready <= 1'b0;
    end else begin
      brow_moved <= brow_move;
      brow_ready <= !brow_move && !brow_moved && (brow_filled >= 16'd16) && !brow_filled[15];
    end
  end

  // Block read sequence
  assign last_beat = (read_beat == 4'd15);
  assign last_block = (read_block == {read_width_words - 7'd1, 1'b1});
  assign read_now = read_active && brow_ready && !write_now && (credit_used < 3'(QUEUE_DEPTH));
  assign row_wraps = (row_addr >= LAST_ROW_BASE);
  assign row_addr_next = row_wraps ? row_addr - LAST_ROW_BASE : row_addr + ROW_WORDS;
  assign read_addr_next = row_wraps ? read_addr - LAST_ROW_BASE : read_addr + ROW_WORDS;
  assign next_column = {5'd0, read_block[7:1]} + {11'd0, read_block[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_brow <= '0;
      read_block <= '0;
      read_beat <= '0;
      brow_seq <= '0;
      brow_addr <= '0;
      row_addr <= '0;
      read_addr <= '0;
    end else if (src_cfg_take) begin
      read_active <= 1'b1;
      read_brow <= '0;
      read_block <= '0;
      read_beat <= '0;
    end else if (read_now) begin
      if (!last_beat) begin
        read_beat <= read_beat + 4'd1;
        row_addr <= row_addr_next;
        read_addr <= read_addr_next;
      end else if (!last_block) begin
        read_beat <= '0;
        read_block <= read_block + 8'd1;
        row_addr <= brow_addr;
        read_addr <= brow_addr + next_column;
      end else begin
        read_beat <= '0;
        read_block <= '0;
        brow_seq <= brow_seq + 16'd16;
        brow_addr <= row_addr_next;
        row_addr <= row_addr_next;
        read_addr <= row_addr_next;
        if (read_brow == read_height_brows - 8'd1) begin
          read_active <= 1'b0;
          read_brow <= '0;
        end else begin
          read_brow <= read_brow + 8'd1;
        end
      end
    end
  end

  // Macro port: decoder writes first
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        ram_ce[m] <= (write_now && (write_addr[11:8] == 4'(m))) || (read_now && (read_addr[11:8] == 4'(m)));
      end
      ram_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= write_now ? write_addr[7:0] : read_addr[7:0];
  end

  clock_gate u_gate_ram_wdata (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(ram_wdata_clk)
  );

  always_ff @(posedge ram_wdata_clk) begin
    ram_wdata <= {beat_pixels, word_buffer};
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_ring
    sram_256x256 u_ring (
      .clk(clk),
      .test_enable(scan_en),
      .ce(ram_ce[m]),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata[m])
    );
  end

  // Read return, two cycles behind the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      return_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= read_now;
      return_valid <= issue_valid;
      capture_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_macro <= read_addr[11:8];
    issue_half <= read_block[0];
    issue_last <= last_beat;
    return_macro <= issue_macro;
    return_half <= issue_half;
    return_last <= issue_last;
  end

  // Capture beside each macro, so the nine-way select starts from registers
  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    assign capture_enable[m] = return_valid && (return_macro == 4'(m));

    clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable[m] | rst),
      .test_enable(scan_en),
      .gated_clk(capture_clk[m])
    );

    logic [127:0] held;

    always_ff @(posedge capture_clk[m]) begin
      held <= return_half ? ram_rdata[m][255:128] : ram_rdata[m][127:0];
    end

    assign capture_data[m] = held;
  end

  always_ff @(posedge clk) begin
    capture_macro <= return_macro;
    capture_last <= return_last;
  end

  always_comb begin
    capture_word = capture_data[0];
    for (int m = 1; m < MACROS; m++) begin
      if (capture_macro == 4'(m)) begin
        capture_word = capture_data[m];
      end
    end
  end

  // Output queue, with room for every read in flight
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    clock_gate u_gate (
      .clk(clk),
      .enable(capture_valid && (queue_write == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      queue_data[i] <= capture_word;
      queue_last[i] <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credit_used <= '0;
    end else begin
      if (capture_valid) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (send) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + 3'(capture_valid) - 3'(send);
      credit_used <= credit_used + 3'(read_now) - 3'(send);
    end
  end

  always_comb begin
    head_data = queue_data[0];
    head_last = queue_last[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        head_data = queue_data[i];
        head_last = queue_last[i];
      end
    end
  end

  // Output register at the port, with a spare for the beat sent while it is held
  assign send = (queue_count != 3'd0) && send_room;
  assign send_room = !spare_valid && !port_rst;
  assign out_free = !out_valid || enc_src_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else if (out_free) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_last <= spare_last;
        out_data <= spare_data;
      end else if (send) begin
        out_valid <= 1'b1;
        out_last <= head_last;
        out_data <= head_data;
      end else begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
        out_data <= '0;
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
      spare_last <= head_last;
      spare_data <= head_data;
    end
  end

  // Nothing offered in reset; the payload is zero without a beat
  assign enc_src_valid = out_valid && !port_rst;
  assign enc_src_data = out_data & {128{!payload_rst}};
  assign enc_src_last = out_last && !port_rst;

  // Ring occupancy and queue bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (write_seq - freed_seq) <= RING_ROWS);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= credit_used);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture_valid && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (port_rst !== 1'b0) !(send && spare_valid));

endmodule
