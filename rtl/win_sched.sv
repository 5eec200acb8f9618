// Window scheduler and reference bank array
//
// Requests land in a capture register at the pins and then wait in a
// short queue, with their bank phase, group and columns worked out on the
// way in. The head is judged in one cycle (G) against the configuration,
// the current block pair, the range from token_throttle and the slot table
// from ref_fill. A granted window is sequenced one beat a cycle (A), with
// refill writes taking any bank that the beat leaves free; a write that
// has waited 16 cycles holds the beat back one cycle instead. Each bank's
// enable and address are registered beside the bank (B), so the beat
// controls reach the lanes one edge later and the beat sideband follows
// the lanes' X and P stages to win_out, which returns one credit for
// every beat that leaves.
//
// Ports
//   port_rst       reset copy for the ready outputs only
//   enc_req_*, enc_done_*  encoder ports
//   win_cfg_*      configuration offered by cfg_regs
//   applied_*, pic_start, pair, brow  window side state (to ref_fill,
//                  token_throttle); pic_start is the cycle of win_cfg_take
//   win_range_ok   R >= 16 for the current block row (token_throttle)
//   slot_*         slot table (ref_fill)
//   fill_*         refill word for the banks (ref_fill)
//   bank_rdata     read data of the twelve banks, to every lane
//   beat_*_a       beat controls of the B stage, to every lane
//   beat_*_p       beat sideband at the P stage, to win_out
//   credit_return  one beat left the output buffer (win_out)
module win_sched (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,

  // window requests
  input  logic enc_req_valid,
  output logic enc_req_ready,
  input  logic [rse_pkg::XW-1:0] enc_req_x,
  input  logic [rse_pkg::XW-1:0] enc_req_y,

  // block pair done
  input  logic enc_done_valid,
  output logic enc_done_ready,

  // configuration
  input  logic win_cfg_valid,
  input  rse_pkg::cfg_t win_cfg,
  output logic win_cfg_take,

  // window side state
  output rse_pkg::cfg_t applied_cfg,
  output logic applied_valid,
  output logic pic_start,
  output logic [6:0] pair,
  output logic [7:0] brow,

  // readiness inputs
  input  logic win_range_ok,
  input  logic [rse_pkg::SLOTS-1:0][rse_pkg::COLW-1:0] slot_col,
  input  logic [rse_pkg::SLOTS-1:0] slot_current,
  input  logic [rse_pkg::SLOTS-1:0][rse_pkg::ROWW-1:0] slot_loaded_end,

  // refill write
  input  logic fill_valid,
  input  logic [2:0] fill_row_bank,
  input  logic fill_col_bank,
  input  logic [5:0] fill_addr,
  input  logic [255:0] fill_data,
  input  logic fill_urgent,
  output logic fill_done,

  // bank read data
  output logic [5:0][1:0][255:0] bank_rdata,

  // beat controls, B stage
  output logic beat_valid_a,
  output logic [2:0] beat_phase_a,
  output logic [2:0] beat_rows_a,
  output logic beat_zero_a,
  output logic [4:0] beat_offset_a,
  output logic beat_swap_a,

  // beat sideband, P stage
  output logic beat_valid_p,
  output logic [2:0] beat_rows_p,
  output logic beat_last_p,
  output logic beat_error_p,

  // output buffer credits
  input  logic credit_return
);

  import rse_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  // one beat more for the bank register stage
  localparam int CAPACITY = WIN_BEATS + 7;
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);
  localparam int BEAT_BITS = $clog2(WIN_BEATS + 1);

  // Remainder modulo 3 of a word-row count (4 = 1 mod 3)
  function automatic logic [1:0] mod3(input logic [6:0] value);
    logic [3:0] digits;
    digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]} + {3'b000, value[6]};
    return 2'(digits % 4'd3);
  endfunction

  // Group of six rows, floor(q / 6) for q below 96
  function automatic logic [3:0] group_of(input logic [6:0] row96);
    return 4'((12'(row96) * 12'd43) >> 8);
  endfunction

  // Request capture at the pins
  logic capture_valid;
  logic capture_ready;
  logic [XW-1:0] capture_x;
  logic [XW-1:0] capture_y;

  always_ff @(posedge clk) begin
    capture_valid <= enc_req_valid;
    capture_x <= enc_req_x;
    capture_y <= enc_req_y;
  end

  // Request queue, with each request's columns and first row worked out
  typedef struct packed {
    logic [XW-1:0] x;
    logic [XW-1:0] y;
    logic [COLW-1:0] col0;
    logic [COLW-1:0] col1;
    logic unaligned;
    logic [ROWW:0] row_end;
    logic [2:0] phase;
    logic [3:0] group;
    logic [1:0][1:0] addr_low;
    logic [1:0] col_enable;
  } request_t;

  request_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_shift;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  request_t entering;
  logic [1:0] entering_third;
  logic [6:0] entering_row96;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic [2:0] queue_count_next;
  logic queue_room;

  assign entering_third = mod3(capture_y[11:5]);
  assign entering_row96 = {entering_third, capture_y[4:0]};

  always_comb begin
    entering.x = capture_x;
    entering.y = capture_y;
    entering.col0 = capture_x[XW-1:5];
    entering.unaligned = capture_x[4:0] != 5'd0;
    entering.col1 = entering.col0 + COLW'(entering.unaligned);
    entering.row_end = {1'b0, capture_y} + 13'd32;
    entering.group = group_of(entering_row96);
    entering.phase = 3'(entering_row96 - 7'(entering.group) * 7'd6);
    entering.addr_low = '0;
    entering.col_enable = '0;
    entering.addr_low[entering.col0[0]] = entering.col0[2:1];
    entering.col_enable[entering.col0[0]] = 1'b1;
    if (entering.unaligned) begin
      entering.addr_low[entering.col1[0]] = entering.col1[2:1];
      entering.col_enable[entering.col1[0]] = 1'b1;
    end
  end

  // One place is kept for the request that may sit in the capture register.
  assign enc_req_ready = queue_room && !port_rst;
  assign queue_push = capture_valid && capture_ready;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_room <= 1'b1;
      capture_ready <= 1'b0;
    end
    else begin
      queue_count <= queue_count_next;
      queue_room <= queue_count_next <= 3'(QUEUE_DEPTH - 2);
      capture_ready <= enc_req_ready;
    end
  end

  // An entry loads the entering request or shifts from the entry above
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    assign queue_load[i] = queue_push && (3'(i) == (queue_pop ? queue_count - 3'd1 : queue_count));
    assign queue_shift[i] = queue_pop && (i < QUEUE_DEPTH - 1);

    clock_gate u_gate (
      .clk(clk),
      .enable(queue_load[i] || queue_shift[i]),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge queue_clk[i]) begin
        queue[i] <= queue_load[i] ? entering : queue[i+1];
      end
    end
    else begin : g_top
      always_ff @(posedge queue_clk[i]) begin
        queue[i] <= entering;
      end
    end
  end

  // Picture, block row and pair
  cfg_t cfg_q;
  logic cfg_valid_q;
  logic [6:0] pair_q;
  logic [7:0] brow_q;
  logic pair_at_end;
  logic brow_at_end;
  logic [XW-1:0] x_limit;
  logic [XW-1:0] y_limit;
  logic [COLW-1:0] col_first;
  logic [COLW:0] col_last;
  logic [ROWW-1:0] row_first;
  logic [ROWW-1:0] row_last;

  cfg_t cfg_d;
  logic cfg_valid_d;
  logic [6:0] pair_d;
  logic [7:0] brow_d;
  logic done_accept;
  logic seq_active;
  logic [ROWW:0] band_top_d;

  assign win_cfg_take = !cfg_valid_q && win_cfg_valid && !rst;
  assign pic_start = win_cfg_take;
  logic seq_active_next;
  logic done_room;

  logic done_capture_valid;
  logic done_capture_ready;

  assign enc_done_ready = done_room && !port_rst;
  assign done_accept = done_capture_valid && done_capture_ready;

  always_ff @(posedge clk) begin
    done_capture_valid <= enc_done_valid;
  end

  always_comb begin
    cfg_d = cfg_q;
    cfg_valid_d = cfg_valid_q;
    pair_d = pair_q;
    brow_d = brow_q;
    if (win_cfg_take) begin
      cfg_d = win_cfg;
      cfg_valid_d = 1'b1;
      pair_d = '0;
      brow_d = '0;
    end
    else if (done_accept) begin
      if (pair_at_end) begin
        pair_d = '0;
        if (brow_at_end) begin
          cfg_valid_d = 1'b0;
          brow_d = '0;
        end
        else begin
          brow_d = brow_q + 8'd1;
        end
      end
      else begin
        pair_d = pair_q + 7'd1;
      end
    end
  end

  assign band_top_d = {1'b0, brow_d, 4'b0000} - 13'd40;

  // done is taken while nothing is queued or read, and not in the cycle
  // after a done or a request, which is still in its capture register then
  always_ff @(posedge clk) begin
    if (rst) begin
      done_room <= 1'b0;
      done_capture_ready <= 1'b0;
    end
    else begin
      done_room <= cfg_valid_d && (queue_count_next == '0) && !seq_active_next && !(enc_done_valid && enc_done_ready) && !(enc_req_valid && enc_req_ready);
      done_capture_ready <= enc_done_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_q <= '0;
      cfg_valid_q <= 1'b0;
      pair_q <= '0;
      brow_q <= '0;
      pair_at_end <= 1'b0;
      brow_at_end <= 1'b0;
      x_limit <= '0;
      y_limit <= '0;
      col_first <= '0;
      col_last <= '0;
      row_first <= '0;
      row_last <= '0;
    end
    else begin
      cfg_q <= cfg_d;
      cfg_valid_q <= cfg_valid_d;
      pair_q <= pair_d;
      brow_q <= brow_d;
      // Last pair and block row of the picture, a cycle ahead of their use
      // with a new configuration both counts start at 0
      pair_at_end <= win_cfg_take ? (win_cfg.width_words == 7'd1) : (pair_d == cfg_q.width_words - 7'd1);
      brow_at_end <= win_cfg_take ? (win_cfg.height_brows == 8'd1) : (brow_d == cfg_q.height_brows - 8'd1);
      x_limit <= {cfg_d.width_words - 7'd1, 5'b00000};
      y_limit <= {cfg_d.height_brows - 8'd2, 4'b0000};
      col_first <= (pair_d < 7'd3) ? '0 : pair_d - 7'd3;
      col_last <= {1'b0, pair_d} + 8'd4;
      row_first <= band_top_d[ROWW] ? '0 : band_top_d[ROWW-1:0];
      row_last <= {brow_d, 4'b0000} + 12'd24;
    end
  end

  assign applied_cfg = cfg_q;
  assign applied_valid = cfg_valid_q;
  assign pair = pair_q;
  assign brow = brow_q;

  // G stage: judgement of the queue head
  logic [XW-1:0] head_x;
  logic [XW-1:0] head_y;
  logic head_valid;
  logic [COLW-1:0] col0;
  logic [COLW-1:0] col1;
  logic unaligned;
  logic [ROWW:0] row_end;
  logic request_error;
  logic [SLOTS-1:0] slot_ready0;
  logic [SLOTS-1:0] slot_ready1;
  logic rows_ready;
  logic [CREDIT_BITS-1:0] credits;
  logic credits_window;
  logic credits_error;
  logic seq_free;
  logic grant;
  logic grant_error;

  assign head_x = queue[0].x;
  assign head_y = queue[0].y;
  assign head_valid = queue_count != '0;
  assign col0 = queue[0].col0;
  assign unaligned = queue[0].unaligned;
  assign col1 = queue[0].col1;
  assign row_end = queue[0].row_end;

  always_comb begin
    request_error = 1'b0;
    if (!cfg_q.has_ref) begin
      request_error = 1'b1;
    end
    if ((head_x > x_limit) || (head_y > y_limit)) begin
      request_error = 1'b1;
    end
    if ((col0 < col_first) || ({1'b0, col0} > col_last) || (unaligned && ({1'b0, col0} == col_last))) begin
      request_error = 1'b1;
    end
    if ((head_y < row_first) || (head_y > row_last)) begin
      request_error = 1'b1;
    end
  end

  // rows loaded in both columns
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready0[s] = slot_current[s] && (slot_col[s] == col0) && ({1'b0, slot_loaded_end[s]} >= row_end);
      slot_ready1[s] = slot_current[s] && (slot_col[s] == col1) && ({1'b0, slot_loaded_end[s]} >= row_end);
    end
  end

  assign rows_ready = slot_ready0[col0[2:0]] && slot_ready1[col1[2:0]];

  assign credits_window = credits >= CREDIT_BITS'(WIN_BEATS);
  assign credits_error = credits != '0;

  // grant; the queue moves in the next cycle, which is not judged
  logic judge;
  logic issue_last;
  logic pop_pending;

  assign judge = head_valid && cfg_valid_q && seq_free && !pop_pending;
  assign grant_error = judge && request_error && credits_error;
  assign grant = grant_error || (judge && !request_error && win_range_ok && rows_ready && credits_window);
  assign queue_pop = pop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_pending <= 1'b0;
    end
    else begin
      pop_pending <= grant;
    end
  end

  // Each outcome's count ahead of the grant, which then only selects
  logic [CREDIT_BITS-1:0] credits_returned;
  logic [CREDIT_BITS-1:0] credits_after_window;
  logic [CREDIT_BITS-1:0] credits_after_error;

  assign credits_returned = credits + CREDIT_BITS'(credit_return);
  assign credits_after_window = credits_returned - CREDIT_BITS'(WIN_BEATS);
  assign credits_after_error = credits_returned - CREDIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CAPACITY);
    end
    else if (grant_error) begin
      credits <= credits_after_error;
    end
    else if (grant) begin
      credits <= credits_after_window;
    end
    else begin
      credits <= credits_returned;
    end
  end

  // A stage: beat sequencer
  logic seq_error;
  logic [BEAT_BITS-1:0] seq_beats;
  logic [5:0] seq_rows;
  logic [2:0] seq_phase;
  logic [3:0] seq_group;
  logic [4:0] seq_offset;
  logic seq_swap;
  logic [1:0][1:0] seq_addr_low;
  logic [1:0] seq_col_enable;
  logic [2:0] rows_beat;
  logic [5:0] read_row;
  logic [5:0][3:0] read_group;
  logic [5:0][1:0] read_want;
  logic conflict;
  logic stall;
  logic issue;
  logic [3:0] phase_sum;

  assign rows_beat = (seq_rows >= 6'(LANES)) ? 3'(LANES) : seq_rows[2:0];

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      logic [2:0] offset;
      offset = (3'(bank) >= seq_phase) ? 3'(bank) - seq_phase : 3'(bank) + 3'd6 - seq_phase;
      read_row[bank] = seq_active && !seq_error && (offset < rows_beat);
      read_group[bank] = (3'(bank) >= seq_phase) ? seq_group : seq_group + 4'd1;
      for (int column = 0; column < 2; column++) begin
        read_want[bank][column] = read_row[bank] && seq_col_enable[column];
      end
    end
  end

  always_comb begin
    conflict = 1'b0;
    for (int bank = 0; bank < 6; bank++) begin
      if (fill_row_bank == 3'(bank)) begin
        conflict = read_want[bank][fill_col_bank];
      end
    end
  end
  assign stall = fill_valid && fill_urgent && conflict;
  assign issue = seq_active && !stall;
  assign issue_last = issue && (seq_beats == BEAT_BITS'(1));
  assign seq_free = !seq_active || issue_last;
  assign fill_done = fill_valid && !(conflict && issue);
  assign phase_sum = {1'b0, seq_phase} + 4'(LANES);

  assign seq_active_next = grant || (seq_active && !issue_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
    end
    else begin
      seq_active <= seq_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      seq_error <= grant_error;
      seq_beats <= grant_error ? BEAT_BITS'(1) : BEAT_BITS'(WIN_BEATS);
      seq_rows <= 6'd32;
      seq_phase <= queue[0].phase;
      seq_group <= queue[0].group;
      seq_offset <= head_x[4:0];
      seq_swap <= col0[0];
      seq_addr_low <= queue[0].addr_low;
      seq_col_enable <= queue[0].col_enable;
    end
    else if (issue) begin
      seq_beats <= seq_beats - BEAT_BITS'(1);
      seq_rows <= seq_rows - 6'(rows_beat);
      if (phase_sum >= 4'd6) begin
        seq_phase <= 3'(phase_sum - 4'd6);
        seq_group <= seq_group + 4'd1;
      end
      else begin
        seq_phase <= phase_sum[2:0];
      end
    end
  end

  // B stage: beat controls for the lanes, beside the bank registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_a <= 1'b0;
    end
    else begin
      beat_valid_a <= issue;
    end
  end

  always_ff @(posedge clk) begin
    beat_phase_a <= seq_phase;
    beat_rows_a <= rows_beat;
    beat_zero_a <= seq_error;
    beat_offset_a <= seq_offset;
    beat_swap_a <= seq_swap;
  end

  // Beat sideband through the B, X and P stages
  logic [3:0] side_valid;
  logic [3:0][2:0] side_rows;
  logic [3:0] side_last;
  logic [3:0] side_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= '0;
    end
    else begin
      side_valid <= {side_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    side_rows <= {side_rows[2:0], (seq_error ? 3'd0 : rows_beat)};
    side_last <= {side_last[2:0], (seq_beats == BEAT_BITS'(1))};
    side_error <= {side_error[2:0], seq_error};
  end

  assign beat_valid_p = side_valid[3];
  assign beat_rows_p = side_rows[3];
  assign beat_last_p = side_last[3];
  assign beat_error_p = side_error[3];

  // Refill word, one edge behind its bank decision
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= fill_data;
  end

  // Reference banks: row bank y mod 6, column bank (x / 32) mod 2
  for (genvar bank = 0; bank < 6; bank++) begin : g_row_bank
    for (genvar column = 0; column < 2; column++) begin : g_col_bank
      logic fill_here;
      logic write_here;
      logic read_here;
      logic bank_enable;
      logic bank_write;
      logic [5:0] bank_address;

      // The write and its address follow from this bank's own read and the
      // urgency, not from the beat's stall, and a read held by a stall
      // elsewhere still reads. Both keep issue off the address path.
      assign fill_here = fill_valid && (fill_row_bank == 3'(bank)) && (fill_col_bank == 1'(column));
      assign write_here = fill_here && (!read_want[bank][column] || fill_urgent);
      assign read_here = read_want[bank][column];

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_enable <= 1'b0;
          bank_write <= 1'b0;
        end
        else begin
          bank_enable <= read_here || write_here;
          bank_write <= write_here;
        end
      end

      always_ff @(posedge clk) begin
        bank_address <= write_here ? fill_addr : {read_group[bank], seq_addr_low[column]};
      end

      sram_64x256 u_bank (
        .clk(clk),
        .test_enable(scan_en),
        .ce(bank_enable),
        .we(bank_write),
        .addr(bank_address),
        .wdata(write_data),
        .rdata(bank_rdata[bank][column])
      );
    end
  end

  // Invariants
  write_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) g_row_bank[0].g_col_bank[0].fill_here |-> (g_row_bank[0].g_col_bank[0].write_here == fill_done));
  pair_end_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_at_end == (pair_q == cfg_q.width_words - 7'd1));
  brow_end_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) brow_at_end == (brow_q == cfg_q.height_brows - 8'd1));
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_BITS'(CAPACITY));
  done_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) done_room |-> (cfg_valid_q && (queue_count == '0) && !seq_active));
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 3'(QUEUE_DEPTH));
  window_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) grant && !grant_error |-> credits >= CREDIT_BITS'(WIN_BEATS));

endmodule
