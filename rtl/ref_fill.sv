// Reference refill from the frame store
//
// Word column c lives in slot c mod 8, which also fixes its column bank
// and the low address bits inside the banks. Each slot records its column,
// block row and the rows requested and loaded, contiguous from the top of
// its band. Requests are chosen in three steps (compute the needs of every
// slot, pick one, send it), residents first, then the column ahead or, near
// the row's end, the next block row's first columns. Responses are taken in
// request order, two beats to a word, and written through a one-word buffer
// that win_sched lets into a free bank. The frame store ports are kept at
// the north pins: refill beats land in a capture register and a short
// queue in front of the tag compare, and requests leave from a two-entry
// output buffer that only fs_req_ready moves.
//
// Ports
//   cfg, cfg_valid  window side's applied configuration (from win_sched)
//   pic_start      one-cycle pulse when win_sched applies a configuration
//   pair, brow     current block pair and block row of the window side
//   rows_present   reference rows present (token_throttle)
//   port_rst       reset copy for the port's valid and ready outputs only
//   scan_en        clock gates pass the clock in shift
//   fs_req_*, fs_t* frame store ports
//   slot_*         slot table: column, slot belongs to brow and is valid,
//                  rows loaded up to slot_loaded_end - 1
//   fill_*         one refill word for the banks; fill_done pulses at
//                  the edge that writes it; fill_urgent after 16 cycles
module ref_fill (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,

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

  import rse_pkg::*;

  localparam int PENDING = 8;
  localparam int PENDING_BITS = $clog2(PENDING);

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

  function automatic logic [ROWW-1:0] min_rows(input logic [ROWW-1:0] a, input logic [ROWW-1:0] b);
    return (a < b) ? a : b;
  endfunction

  typedef enum logic [1:0] {
    FLUSH_SEND,
    FLUSH_WAIT,
    RUN
  } mode_t;

  typedef enum logic [1:0] {
    STEP_COMPUTE,
    STEP_PICK,
    STEP_SEND
  } step_t;

  typedef struct packed {
    logic [2:0] slot;
    logic [ROWW-1:0] row;
    logic [6:0] count;
    logic [TAGW-1:0] tag;
    logic live;
    logic [2:0] phase;
    logic [3:0] group;
  } pending_t;

  mode_t mode;
  step_t step;
  logic draining;
  logic [TAGW-1:0] tag;

  // Slot table
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][COLW-1:0] slot_column;
  logic [SLOTS-1:0][7:0] slot_brow;
  logic [SLOTS-1:0][ROWW-1:0] slot_loaded;
  logic [SLOTS-1:0][ROWW-1:0] slot_requested;

  assign slot_col = slot_column;
  assign slot_loaded_end = slot_loaded;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_current[s] = slot_valid[s] && (slot_brow[s] == brow);
    end
  end

  // Bands of the current and the next block row
  logic [ROWW-1:0] height;
  logic [ROWW-1:0] row_base;
  logic [ROWW-1:0] top_current;
  logic [ROWW-1:0] top_next;
  logic [ROWW-1:0] limit_current;
  logic [ROWW-1:0] limit_next;
  logic has_next;

  assign height = {cfg.height_brows, 4'b0000};
  assign row_base = {brow, 4'b0000};
  assign top_current = (row_base < 12'd40) ? '0 : row_base - 12'd40;
  assign top_next = (row_base < 12'd24) ? '0 : row_base - 12'd24;
  assign limit_current = min_rows(rows_present, min_rows(height, row_base + 12'd56));
  assign limit_next = min_rows(rows_present, min_rows(height, row_base + 12'd72));
  assign has_next = (brow + 8'd1) < cfg.height_brows;

  // Step 1: needs of every slot
  logic [SLOTS-1:0] need_resident;
  logic [SLOTS-1:0] need_other;
  logic [SLOTS-1:0] need_waiting;
  logic [SLOTS-1:0][COLW-1:0] need_col;
  logic [SLOTS-1:0][7:0] need_brow;
  logic [SLOTS-1:0][ROWW-1:0] need_first;
  logic [SLOTS-1:0][6:0] need_count;
  logic [SLOTS-1:0] need_reassign;

  logic [SLOTS-1:0] target_resident;
  logic [SLOTS-1:0] target_other;
  logic [SLOTS-1:0][COLW-1:0] target_col;
  logic [SLOTS-1:0][7:0] target_brow;
  logic [SLOTS-1:0][ROWW-1:0] target_top;
  logic [SLOTS-1:0][ROWW-1:0] target_limit;

  logic [SLOTS-1:0] want_resident;
  logic [SLOTS-1:0] want_other;
  logic [SLOTS-1:0][COLW-1:0] want_col;
  logic [SLOTS-1:0][7:0] want_brow;
  logic [SLOTS-1:0][ROWW-1:0] want_first;
  logic [SLOTS-1:0][ROWW-1:0] want_limit;
  logic [SLOTS-1:0] want_match;
  logic [SLOTS-1:0] want_ok;
  logic [SLOTS-1:0] want_room;
  logic [SLOTS-1:0][6:0] want_count;
  logic [SLOTS-1:0] want_convert;
  logic [SLOTS-1:0][ROWW-1:0] want_top;

  // Column and block row each slot should hold, one cycle behind the pair
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [2:0] distance;
      logic [8:0] column;
      logic in_row;
      logic ahead;
      logic [8:0] wrap_limit;
      logic wrap;
      logic next_row;

      distance = 3'(s) + 3'd3 - pair[2:0];
      column = {2'b00, pair} - 9'd3 + {6'b000000, distance};
      in_row = !column[8] && (column[7:0] < {1'b0, cfg.width_words});
      ahead = (distance == 3'd7) && in_row;
      wrap_limit = {2'b00, pair} + 9'd4 - {2'b00, cfg.width_words};
      wrap = !wrap_limit[8] && (9'(s) <= wrap_limit);
      next_row = !in_row && (s < 4) && (7'(s) < cfg.width_words) && wrap && has_next;

      target_resident[s] = in_row && (distance != 3'd7);
      target_other[s] = ahead || next_row;
      target_col[s] = next_row ? 7'(s) : column[6:0];
      target_brow[s] = next_row ? brow + 8'd1 : brow;
      target_top[s] = next_row ? top_next : top_current;
      target_limit[s] = next_row ? limit_next : limit_current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      want_resident <= '0;
      want_other <= '0;
    end
    else begin
      want_resident <= target_resident;
      want_other <= target_other;
    end
  end

  always_ff @(posedge clk) begin
    want_col <= target_col;
    want_brow <= target_brow;
    want_top <= target_top;
    want_limit <= target_limit;
  end

  // Rows each slot still needs
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic idle;
      logic convert;
      logic from_requested;

      idle = slot_requested[s] == slot_loaded[s];
      want_match[s] = slot_valid[s] && (slot_column[s] == want_col[s]) && (slot_brow[s] == want_brow[s]);
      convert = slot_valid[s] && (slot_column[s] == want_col[s]) && ((slot_brow[s] + 8'd1) == want_brow[s]);
      // Limit comparisons beside the choice of the first row
      from_requested = want_match[s] || (convert && (slot_requested[s] > want_top[s]));
      want_first[s] = from_requested ? slot_requested[s] : want_top[s];
      want_room[s] = from_requested ? (want_limit[s] > slot_requested[s]) : (want_limit[s] > want_top[s]);
      want_count[s] = from_requested ? 7'(want_limit[s] - slot_requested[s]) : 7'(want_limit[s] - want_top[s]);
      want_ok[s] = (want_match[s] || idle) && want_room[s];
      want_convert[s] = (want_resident[s] || want_other[s]) && convert && idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_resident <= '0;
      need_other <= '0;
      need_waiting <= '0;
    end
    else begin
      need_resident <= want_resident & want_ok;
      need_other <= want_other & want_ok;
      need_waiting <= want_resident & want_room & ~want_ok;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      need_col[s] <= want_col[s];
      need_brow[s] <= want_brow[s];
      need_first[s] <= want_first[s];
      need_count[s] <= want_count[s];
      need_reassign[s] <= !want_match[s];
    end
  end

  // Step 2: pick, residents first, lowest slot first. A resident slot that
  // has rows to fetch but still waits for its earlier answer holds back the
  // column ahead and the next block row, so that its rows go out first.
  logic pick_found;
  logic [2:0] pick_index;
  logic other_allowed;

  assign other_allowed = !(|need_waiting);

  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (need_other[s] && other_allowed) begin
        pick_found = 1'b1;
        pick_index = 3'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (need_resident[s]) begin
        pick_found = 1'b1;
        pick_index = 3'(s);
      end
    end
  end

  logic [2:0] pick_slot;
  logic [COLW-1:0] pick_col;
  logic [7:0] pick_brow;
  logic [ROWW-1:0] pick_row;
  logic [6:0] pick_count;
  logic pick_reassign;

  logic pick_send;
  logic request_valid;
  logic request_flush;
  logic [PICW-1:0] request_pic;
  logic [TAGW-1:0] request_tag;

  assign pick_send = (step == STEP_PICK) && run_enable && pick_found && (pending_count != (PENDING_BITS + 1)'(PENDING));

  always_ff @(posedge clk) begin
    if (pick_send) begin
      pick_slot <= pick_index;
      pick_brow <= need_brow[pick_index];
      pick_reassign <= need_reassign[pick_index];
    end
  end

  // Request port registers, 0 while no request is offered
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b1;
      request_flush <= 1'b1;
      request_pic <= '0;
      request_tag <= '0;
      pick_col <= '0;
      pick_row <= '0;
      pick_count <= '0;
    end
    else if (request_accept) begin
      request_valid <= 1'b0;
      request_flush <= 1'b0;
      request_pic <= '0;
      request_tag <= '0;
      pick_col <= '0;
      pick_row <= '0;
      pick_count <= '0;
    end
    else if (pick_send) begin
      request_valid <= 1'b1;
      request_pic <= cfg.ref_pic;
      request_tag <= tag;
      pick_col <= need_col[pick_index];
      pick_row <= need_first[pick_index];
      pick_count <= need_count[pick_index];
    end
  end

  // Bank phase and group of the first row
  logic [1:0] pick_third;
  logic [6:0] pick_row96;
  logic [3:0] pick_group;
  logic [2:0] pick_phase;

  assign pick_third = mod3(pick_row[11:5]);
  assign pick_row96 = {pick_third, pick_row[4:0]};
  assign pick_group = group_of(pick_row96);
  assign pick_phase = 3'(pick_row96 - 7'(pick_group) * 7'd6);

  // Outstanding requests
  pending_t [PENDING-1:0] pending;
  logic [PENDING_BITS-1:0] pending_write;
  logic [PENDING_BITS-1:0] pending_read;
  logic [PENDING_BITS:0] pending_count;
  logic pending_push;
  logic pending_pop;
  pending_t head;
  pending_t pushed;

  assign head = pending[pending_read];

  // Step 3 and the request port
  logic run_enable;
  logic request_accept;

  assign run_enable = (mode == RUN) && cfg_valid && cfg.has_ref && !draining && !pic_start;
  // taken into the output buffer
  logic out_room;

  assign request_accept = request_valid && out_room;
  assign pending_push = request_accept && (mode == RUN);

  // Request output buffer at the north pins, 0 while it holds nothing
  typedef struct packed {
    logic flush;
    logic [PICW-1:0] pic;
    logic [COLW-1:0] col;
    logic [ROWW-1:0] row;
    logic [6:0] count;
    logic [TAGW-1:0] tag;
  } request_t;

  request_t out_incoming;
  request_t out_head;
  request_t out_spare;
  logic out_head_valid;
  logic out_spare_valid;
  logic out_port_open;
  logic out_send;
  logic out_head_free;

  assign out_incoming = '{flush: request_flush, pic: request_pic, col: pick_col, row: pick_row, count: pick_count, tag: request_tag};
  assign out_port_open = !port_rst;
  assign fs_req_valid = out_head_valid && out_port_open;
  assign out_send = fs_req_valid && fs_req_ready;
  assign out_head_free = !out_head_valid || out_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_head_valid <= 1'b0;
      out_spare_valid <= 1'b0;
      out_room <= 1'b0;
      out_head <= '0;
    end
    else begin
      if (out_head_free) begin
        out_head_valid <= out_spare_valid || request_accept;
        if (out_spare_valid) begin
          out_head <= out_spare;
        end
        else if (request_accept) begin
          out_head <= out_incoming;
        end
        else begin
          out_head <= '0;
        end
        out_spare_valid <= out_spare_valid && request_accept;
        out_room <= !(out_spare_valid && request_accept);
      end
      else begin
        out_spare_valid <= out_spare_valid || request_accept;
        out_room <= !(out_spare_valid || request_accept);
      end
    end
  end

  logic out_spare_clk;

  clock_gate u_gate_out_spare (
    .clk(clk),
    .enable(request_accept),
    .test_enable(scan_en),
    .gated_clk(out_spare_clk)
  );

  always_ff @(posedge out_spare_clk) begin
    out_spare <= out_incoming;
  end

  assign fs_req_flush = out_head.flush && out_port_open;
  assign fs_req_pic = out_port_open ? out_head.pic : '0;
  assign fs_req_col = out_port_open ? out_head.col : '0;
  assign fs_req_row = out_port_open ? out_head.row : '0;
  assign fs_req_count = out_port_open ? out_head.count : '0;
  assign fs_req_tag = out_port_open ? out_head.tag : '0;

  always_comb begin
    pushed.slot = pick_slot;
    pushed.row = pick_row;
    pushed.count = pick_count;
    pushed.tag = tag;
    pushed.live = !draining && !pic_start;
    pushed.phase = pick_phase;
    pushed.group = pick_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_COMPUTE;
    end
    else begin
      case (step)
        STEP_COMPUTE: begin
          if (run_enable) begin
            step <= STEP_PICK;
          end
        end
        STEP_PICK: begin
          if (pick_send) begin
            step <= STEP_SEND;
          end
          else begin
            step <= STEP_COMPUTE;
          end
        end
        default: begin
          if (request_accept) begin
            step <= STEP_COMPUTE;
          end
        end
      endcase
    end
  end

  // Response beats
  logic half;
  logic [127:0] low_half;
  logic word_full;
  logic word_live;
  logic [2:0] word_slot;
  logic [ROWW-1:0] word_row;
  logic [4:0] wait_count;
  logic beat_take;
  logic beat_match;
  mode_t mode_next;
  logic half_next;
  logic word_full_next;
  logic word_load;
  logic head_done;

  logic take_room;

  // Refill beat capture at the pins
  typedef struct packed {
    logic [127:0] data;
    logic [TAGW-1:0] tid;
    logic last;
    logic user;
  } beat_t;

  logic capture_valid;
  logic capture_ready;
  beat_t capture_beat;
  logic beat_room;

  assign fs_tready = beat_room && !port_rst;

  always_ff @(posedge clk) begin
    capture_valid <= fs_tvalid;
    capture_beat <= '{data: fs_tdata, tid: fs_tid, last: fs_tlast, user: fs_tuser};
  end

  // Beat queue, oldest in entry 0; one place is kept for the beat in the
  // capture register
  localparam int BEATS = 4;

  beat_t [BEATS-1:0] beat_queue;
  logic [BEATS-1:0] beat_load;
  logic [BEATS-1:0] beat_shift;
  logic [BEATS-1:0] beat_queue_clk;
  logic [2:0] beat_count;
  logic [2:0] beat_count_next;
  logic beat_push;
  logic in_valid;
  beat_t in_beat;

  assign beat_push = capture_valid && capture_ready;
  assign in_valid = beat_count != '0;
  assign in_beat = beat_queue[0];
  assign beat_count_next = beat_count + 3'(beat_push) - 3'(beat_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
      beat_room <= 1'b0;
      beat_count <= '0;
    end
    else begin
      capture_ready <= fs_tready;
      beat_room <= beat_count_next <= 3'(BEATS - 2);
      beat_count <= beat_count_next;
    end
  end

  // An entry loads the captured beat or shifts from the entry above
  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    assign beat_load[i] = beat_push && (3'(i) == (beat_take ? beat_count - 3'd1 : beat_count));
    assign beat_shift[i] = beat_take && (i < BEATS - 1);

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_load[i] || beat_shift[i]),
      .test_enable(scan_en),
      .gated_clk(beat_queue_clk[i])
    );

    if (i < BEATS - 1) begin : g_shift
      always_ff @(posedge beat_queue_clk[i]) begin
        beat_queue[i] <= beat_load[i] ? capture_beat : beat_queue[i+1];
      end
    end
    else begin : g_top
      always_ff @(posedge beat_queue_clk[i]) begin
        beat_queue[i] <= capture_beat;
      end
    end
  end

  assign beat_take = in_valid && take_room;
  assign beat_match = beat_take && (mode == RUN) && !in_beat.user && (pending_count != '0) && (in_beat.tid == head.tag);
  assign word_load = beat_match && half;
  assign head_done = word_load && (head.count == 7'd1);
  assign pending_pop = head_done;

  // The wait for the flush's acknowledge starts when the frame store takes
  // the flush at the port, not when the flush enters the output buffer. Every
  // beat that crossed the pins up to that edge is older than the flush, an
  // acknowledge held from before a core reset too, and is dropped.
  logic flush_sent;
  logic [2:0] stale_count;

  assign flush_sent = out_send && out_head.flush;

  always_comb begin
    mode_next = mode;
    if ((mode == FLUSH_SEND) && flush_sent) begin
      mode_next = FLUSH_WAIT;
    end
    // the flush took tag 0
    if ((mode == FLUSH_WAIT) && beat_take && (stale_count == '0) && in_beat.user && (in_beat.tid == '0)) begin
      mode_next = RUN;
    end
    half_next = beat_match ? !half : half;
    if (word_load) begin
      word_full_next = 1'b1;
    end
    else if (fill_done) begin
      word_full_next = 1'b0;
    end
    else begin
      word_full_next = word_full;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= FLUSH_SEND;
      stale_count <= '0;
      tag <= '0;
      half <= 1'b0;
      word_full <= 1'b0;
      take_room <= 1'b1;
      word_live <= 1'b0;
      wait_count <= '0;
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
      draining <= 1'b0;
    end
    else begin
      if (request_accept) begin
        tag <= tag + 1'b1;
      end
      mode <= mode_next;
      if ((mode == FLUSH_SEND) && flush_sent) begin
        stale_count <= beat_count_next + 3'(fs_tvalid && fs_tready);
      end
      else if (beat_take && (stale_count != '0)) begin
        stale_count <= stale_count - 3'd1;
      end
      half <= half_next;
      word_full <= word_full_next;
      take_room <= (mode_next != RUN) || !half_next || !word_full_next;

      if (word_load) begin
        word_live <= head.live && !pic_start;
        wait_count <= '0;
      end
      else begin
        if (!fill_done && word_full && !wait_count[4]) begin
          wait_count <= wait_count + 5'd1;
        end
        if (pic_start) begin
          word_live <= 1'b0;
        end
      end

      if (pending_push) begin
        pending_write <= pending_write + 1'b1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 1'b1;
      end
      pending_count <= pending_count + (PENDING_BITS + 1)'(pending_push) - (PENDING_BITS + 1)'(pending_pop);

      if (pic_start) begin
        draining <= 1'b1;
      end
      else if ((pending_count == '0) && !word_full && (step != STEP_SEND)) begin
        draining <= 1'b0;
      end
    end
  end

  // Pending entries: the head advances one row per word
  logic [PENDING-1:0] pending_load;
  logic [PENDING-1:0] pending_advance;
  logic [PENDING-1:0] pending_clk;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (pending_load[i]) begin
        pending[i].slot <= pushed.slot;
        pending[i].tag <= pushed.tag;
        pending[i].live <= pushed.live;
        pending[i].group <= pushed.group;
      end
      else begin
        if (pending_advance[i] && (pending[i].phase == 3'd5)) begin
          pending[i].group <= pending[i].group + 4'd1;
        end
        if (pic_start) begin
          pending[i].live <= 1'b0;
        end
      end
    end
  end

  // Row, count and phase change at every word of the entry
  for (genvar i = 0; i < PENDING; i++) begin : g_pending
    assign pending_load[i] = pending_push && (pending_write == PENDING_BITS'(i));
    assign pending_advance[i] = word_load && (pending_read == PENDING_BITS'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(pending_load[i] || pending_advance[i]),
      .test_enable(scan_en),
      .gated_clk(pending_clk[i])
    );

    always_ff @(posedge pending_clk[i]) begin
      if (pending_load[i]) begin
        pending[i].row <= pushed.row;
        pending[i].count <= pushed.count;
        pending[i].phase <= pushed.phase;
      end
      else begin
        pending[i].row <= pending[i].row + 12'd1;
        pending[i].count <= pending[i].count - 7'd1;
        pending[i].phase <= (pending[i].phase == 3'd5) ? 3'd0 : pending[i].phase + 3'd1;
      end
    end
  end

  // Word buffer
  logic low_half_clk;
  logic fill_clk;

  clock_gate u_gate_low_half (
    .clk(clk),
    .enable(!half && beat_match),
    .test_enable(scan_en),
    .gated_clk(low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= in_beat.data;
  end

  clock_gate u_gate_fill (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= {in_beat.data, low_half};
    fill_row_bank <= head.phase;
    fill_col_bank <= head.slot[0];
    fill_addr <= {head.group, head.slot[2:1]};
    word_slot <= head.slot;
    word_row <= head.row;
  end

  assign fill_valid = word_full;
  assign fill_urgent = wait_count[4];

  // Slot table updates
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end
    else if (pic_start) begin
      slot_valid <= '0;
    end
    else if (pending_push && pushed.live) begin
      slot_valid[pick_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_column <= '0;
      slot_brow <= '0;
      slot_loaded <= '0;
      slot_requested <= '0;
    end
    else if (pic_start) begin
      // responses still due are drained before the next request
      slot_requested <= slot_loaded;
    end
    else begin
      // A column that stays moves to the next block row with its rows
      if (run_enable) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (want_convert[s]) begin
            slot_brow[s] <= want_brow[s];
            if (slot_loaded[s] < want_top[s]) begin
              slot_loaded[s] <= want_top[s];
              slot_requested[s] <= want_top[s];
            end
          end
        end
      end
      if (pending_push && pushed.live) begin
        slot_column[pick_slot] <= pick_col;
        slot_brow[pick_slot] <= pick_brow;
        slot_requested[pick_slot] <= pick_row + 12'(pick_count);
        if (pick_reassign) begin
          slot_loaded[pick_slot] <= pick_row;
        end
      end
      if (fill_done && word_live) begin
        slot_loaded[word_slot] <= word_row + 12'd1;
      end
    end
  end

  // Invariants
  last_beat_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) word_load |-> (in_beat.last == (head.count == 7'd1)));
  beat_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_count <= 3'(BEATS));
  pending_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) pending_count <= (PENDING_BITS + 1)'(PENDING));
  no_reassign_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0) pending_push && pushed.live && pick_reassign |-> slot_requested[pick_slot] == slot_loaded[pick_slot]);

endmodule
