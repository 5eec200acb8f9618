// Decoder, sibling, frame store and encoder models for the directed benches
module engine_models
  import rse_pkg::*;
(
  output logic                 clk,
  output logic                 dec_clk,
  input  logic                 rst_n,
  output logic                 scan_en,
  output logic                 test_mode,
  output logic [31:0]          scan_in,

  output logic                 luma_tvalid,
  input  logic                 luma_tready,
  output logic [79:0]          luma_tdata,
  output logic                 luma_tlast,
  output logic [8:0]           luma_tuser,
  output logic                 mv_valid,
  input  logic                 mv_ready,
  output logic [127:0]         mv_data,

  input  logic                 fs_req_valid,
  output logic                 fs_req_ready,
  input  logic                 fs_req_flush,
  input  logic [7:0]           fs_req_pic,
  input  logic [6:0]           fs_req_col,
  input  logic [11:0]          fs_req_row,
  input  logic [6:0]           fs_req_count,
  input  logic [3:0]           fs_req_tag,
  output logic                 fs_tvalid,
  input  logic                 fs_tready,
  output logic [127:0]         fs_tdata,
  output logic [3:0]           fs_tid,
  output logic                 fs_tlast,
  output logic                 fs_tuser,
  output logic                 sib_valid,
  input  logic                 sib_ready,
  output logic [7:0]           sib_pic,
  output logic [11:0]          sib_rows,

  output logic                 enc_req_valid,
  input  logic                 enc_req_ready,
  output logic [11:0]          enc_req_x,
  output logic [11:0]          enc_req_y,
  input  logic                 enc_win_valid,
  output logic                 enc_win_ready,
  input  logic [LANES*256-1:0] enc_win_data,
  input  logic [2:0]           enc_win_rows,
  input  logic                 enc_win_last,
  input  logic                 enc_win_error,
  output logic                 enc_done_valid,
  input  logic                 enc_done_ready,
  input  logic                 enc_src_valid,
  output logic                 enc_src_ready,
  input  logic                 enc_src_last,
  input  logic                 enc_hint_valid,
  output logic                 enc_hint_ready,
  input  logic                 enc_hint_last,
  output logic                 enc_rel_valid,
  input  logic                 enc_rel_ready,
  output logic [7:0]           enc_rel_pic,
  output logic [11:0]          enc_rel_rows
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = (32 + LANES - 1) / LANES;
  localparam int MAX_ERRORS = 10;

  typedef struct {
    int pic;
    int ref_pic;
    bit has_ref;
    int width;
    int height;
  } picture_t;

  typedef struct {
    bit flush;
    int pic;
    int col;
    int row;
    int count;
    int tag;
    longint due;
  } refill_t;

  typedef struct {
    int x;
    int y;
    longint accept_edge;
    int beat;
  } window_t;

  // Settings, written by the bench before the first clock edge
  picture_t pics[$];
  int seed = 1;
  int fs_latency_min = 40;
  int fs_latency_max = 40;
  int fs_req_ready_rate = 100;
  int fs_beat_rate = 100;
  int done_gap_min = 30;
  int done_gap_max = 30;
  longint first_done_edge = 0;
  bit send_requests = 0;
  int win_ready_rate = 100;
  int luma_rate = 100;
  int mv_rate = 100;
  bit sib_progressive = 0;
  int sib_token_pic = 0;
  int sib_token_rows = 0;
  int sib_delay = 8;
  bit hold_request = 0;
  bit hold_token = 0;
  int answer_limit = 3000;
  int watchdog_edges = 8000;
  bit trace = 0;

  task automatic add_picture(input int pic, input int ref_pic, input bit has_ref, input int width, input int height);
    picture_t p;
    p.pic = pic;
    p.ref_pic = ref_pic;
    p.has_ref = has_ref;
    p.width = width;
    p.height = height;
    pics.push_back(p);
  endtask

  // Random numbers
  int unsigned rng_state = 32'h2545_f491;

  function automatic int random_below(input int n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    if (n <= 0)
      return 0;
    return int'(rng_state % n);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Failures
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    string line;
    line = $sformatf("edge %0d: %s", edge_number, message);
    if (errors == 0)
      first_error = line;
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s", line);
  endtask

  // Pixels
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (c * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  function automatic logic [7:0] reference_pixel(input int pic, input int x, input int y);
    return 8'(mix(pic + 300, x, y) >> 8);
  endfunction

  function automatic logic [127:0] refill_beat(input int pic, input int col, input int row, input int half);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++)
      beat[8*i +: 8] = reference_pixel(pic, 32 * col + 16 * half + i, row);
    return beat;
  endfunction

  function automatic logic [LANES*256-1:0] window_beat(input int pic, input int x, input int y, input int k);
    logic [LANES*256-1:0] beat;
    beat = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (k * LANES + lane < 32)
        for (int i = 0; i < 32; i++)
          beat[256*lane + 8*i +: 8] = reference_pixel(pic, x + i, y + k * LANES + lane);
    return beat;
  endfunction

  function automatic int window_rows(input int k);
    return (32 - k * LANES < LANES) ? 32 - k * LANES : LANES;
  endfunction

  function automatic logic [127:0] config_packet(input picture_t p);
    logic [127:0] packet;
    packet = '0;
    packet[7:0] = 8'(p.pic);
    packet[15:8] = 8'(p.ref_pic);
    packet[16] = p.has_ref;
    packet[23:17] = 7'(p.width / 32);
    packet[31:24] = 8'(p.height / 16);
    packet[43:32] = 12'd256;
    packet[51:44] = 8'd1;
    packet[63:52] = 12'd256;
    packet[127] = 1'b1;
    return packet;
  endfunction

  // Clocks; the bench adds +period_ns for clk
  longint edge_number = 0;
  real clk_period_ns = 0.7092;
  int clk_period_ps = 709;

  initial begin
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = rng_state ^ (32'(seed) * 32'h9E3779B1);
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    low_ps = clk_period_ps / 2;
    clk = 0;
    #1;
    // counted here, so that every process at an edge sees its number
    forever begin
      edge_number++;
      clk = 1;
      #((clk_period_ps - low_ps) * 1ps);
      clk = 0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    dec_clk = 0;
    #1.3;
    forever begin
      dec_clk = 1;
      #455ps;
      dec_clk = 0;
      #454ps;
    end
  end

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // Core reset windows: a port may transfer at the first two edges after
  // rst_n falls and again from the third edge after it rises
  int low_edges = 0;
  int high_edges = 0;
  bit models_on = 0;
  bit closed = 0;
  longint last_progress = 0;
  longint release_edge = 0;

  // Resynchronization after a core reset: the engine restarts with the later
  // of the first picture start and the first configuration packet it takes
  bit seeking = 1;
  int first_sop = -1;
  int first_config = -1;
  bit sync_known = 0;
  int sync_index = 0;
  longint sync_edge = 0;

  always @(negedge rst_n) begin
    seeking = 1;
    sync_known = 0;
    first_sop = -1;
    first_config = -1;
  end

  // Decoder streams
  int luma_index = 0;
  int luma_row = 0;
  int luma_beat = 0;
  int mv_index = 0;
  int mv_position = 0;

  function automatic logic [79:0] luma_data(input int pic, input int x, input int y);
    logic [79:0] data;
    for (int k = 0; k < 8; k++)
      data[10*k +: 10] = 10'(mix(pic + 7, x + k, y) >> 4);
    return data;
  endfunction

  // A decoder works at most one picture ahead of the encoder, so that a
  // picture start is still to come after a core reset
  function automatic bit stream_may_go(input int index, input bit at_start);
    return seeking || !at_start || (index <= win_index + 1);
  endfunction

  task automatic found_start();
    if (seeking && (first_sop >= 0) && (first_config >= 0)) begin
      seeking = 0;
      sync_index = (first_sop > first_config) ? first_sop : first_config;
      sync_known = 1;
    end
  endtask

  always @(posedge dec_clk) begin
    bit luma_take;
    bit mv_take;
    luma_take = luma_tvalid && luma_tready;
    mv_take = mv_valid && mv_ready;

    if (luma_take) begin
      if (rst_n && seeking && luma_tuser[0] && (first_sop < 0))
        first_sop = luma_index;
      luma_beat++;
      if (luma_beat == pics[luma_index].width / 8) begin
        luma_beat = 0;
        luma_row++;
        if (luma_row == pics[luma_index].height) begin
          luma_row = 0;
          luma_index++;
        end
      end
    end
    if (mv_take) begin
      if (rst_n && seeking && mv_data[127] && (first_config < 0))
        first_config = mv_index;
      mv_position++;
      if (mv_position > pics[mv_index].height / 8 * pics[mv_index].width / 16) begin
        mv_position = 0;
        mv_index++;
      end
    end
    found_start();

    if (luma_take || !luma_tvalid) begin
      if (models_on && (luma_index < pics.size()) && chance(luma_rate) && stream_may_go(luma_index, (luma_row == 0) && (luma_beat == 0))) begin
        luma_tvalid <= 1;
        luma_tdata <= luma_data(pics[luma_index].pic, 8 * luma_beat, luma_row);
        luma_tlast <= luma_beat == pics[luma_index].width / 8 - 1;
        luma_tuser <= {8'(pics[luma_index].pic), (luma_row == 0) && (luma_beat == 0)};
      end
      else begin
        luma_tvalid <= 0;
        luma_tdata <= '0;
        luma_tlast <= 0;
        luma_tuser <= '0;
      end
    end
    if (mv_take || !mv_valid) begin
      if (models_on && (mv_index < pics.size()) && chance(mv_rate) && stream_may_go(mv_index, mv_position == 0)) begin
        mv_valid <= 1;
        // vector records stay empty, so every block gets the zero vector
        mv_data <= (mv_position == 0) ? config_packet(pics[mv_index]) : '0;
      end
      else begin
        mv_valid <= 0;
        mv_data <= '0;
      end
    end
  end

  initial begin
    luma_tvalid = 0;
    luma_tdata = '0;
    luma_tlast = 0;
    luma_tuser = '0;
    mv_valid = 0;
    mv_data = '0;
    fs_req_ready = 0;
    fs_tvalid = 0;
    fs_tdata = '0;
    fs_tid = '0;
    fs_tlast = 0;
    fs_tuser = 0;
    sib_valid = 0;
    sib_pic = '0;
    sib_rows = '0;
    enc_req_valid = 0;
    enc_req_x = '0;
    enc_req_y = '0;
    enc_win_ready = 0;
    enc_done_valid = 0;
    enc_src_ready = 0;
    enc_hint_ready = 0;
    enc_rel_valid = 0;
    enc_rel_pic = '0;
    enc_rel_rows = '0;
  end

  // Sibling core: one complete token, or a count that grows picture by picture
  int sib_own_pic = 0;
  int sib_own_rows = 0;
  bit sib_started = 0;
  int sib_ref_index = 0;
  longint sib_next_edge = 0;
  longint sib_accept_edge = -1;
  int sib_accept_pic = 0;
  int sib_accept_rows = 0;

  task automatic sibling_offer();
    sib_valid <= 1;
    sib_pic <= 8'(sib_own_pic);
    sib_rows <= 12'(sib_own_rows);
  endtask

  task automatic sibling_step();
    bit take;
    take = sib_valid && sib_ready;
    if (take) begin
      sib_valid <= 0;
      sib_accept_edge = edge_number;
      sib_accept_pic = sib_pic;
      sib_accept_rows = sib_rows;
      last_progress = edge_number;
    end
    if (!models_on)
      return;
    if (!sib_started) begin
      sib_started = 1;
      sib_own_pic = sib_progressive ? pics[0].ref_pic : sib_token_pic;
      sib_own_rows = sib_progressive ? 0 : sib_token_rows;
    end

    // the latest token again after a core reset, held through it or offered later
    if (!rst_n) begin
      if ((low_edges == 3) && hold_token)
        sibling_offer();
      return;
    end
    if (high_edges == 1) begin
      sib_next_edge = edge_number + sib_delay;
      return;
    end
    if ((sib_valid && !take) || (edge_number < sib_next_edge))
      return;
    if (!sib_progressive) begin
      if ((sib_accept_edge < release_edge) && !take)
        sibling_offer();
      return;
    end

    // progressive: a few rows at a time, then the next reference picture
    if ((sib_accept_edge < release_edge) && (sib_own_rows > 0)) begin
      sibling_offer();
    end
    else if (sib_own_rows < reference_height(sib_own_pic)) begin
      sib_own_rows = sib_own_rows + random_range(1, 8);
      if (sib_own_rows > reference_height(sib_own_pic))
        sib_own_rows = reference_height(sib_own_pic);
      sibling_offer();
    end
    else if (next_reference(sib_own_pic) >= 0) begin
      sib_own_pic = next_reference(sib_own_pic);
      sib_own_rows = random_range(1, 8);
      sibling_offer();
    end
    sib_next_edge = edge_number + random_range(10, 60);
  endtask

  function automatic int reference_height(input int ref_pic);
    foreach (pics[i])
      if (pics[i].ref_pic == ref_pic)
        return pics[i].height;
    return 0;
  endfunction

  function automatic int next_reference(input int ref_pic);
    bit found;
    found = 0;
    foreach (pics[i]) begin
      if (found && (pics[i].ref_pic != ref_pic))
        return pics[i].ref_pic;
      if (pics[i].ref_pic == ref_pic)
        found = 1;
    end
    return -1;
  endfunction

  // Frame store: takes requests, answers in order after a latency, two beats
  // a row, and drops what it holds when it takes a flush
  refill_t fs_queue[$];
  int fs_beat = 0;
  longint refills = 0;
  longint refills_since_release = 0;

  task automatic frame_store_step();
    bit beat_take;
    refill_t r;
    int total;
    beat_take = fs_tvalid && fs_tready;
    if (beat_take) begin
      last_progress = edge_number;
      total = fs_queue[0].flush ? 1 : 2 * fs_queue[0].count;
      fs_beat++;
      if (fs_beat == total) begin
        void'(fs_queue.pop_front());
        fs_beat = 0;
      end
    end
    if (fs_req_valid && fs_req_ready) begin
      if (trace)
        $display("edge %0d: refill request flush %0b picture %0d column %0d rows %0d to %0d tag %0d", edge_number,
                 fs_req_flush, fs_req_pic, fs_req_col, fs_req_row, fs_req_row + fs_req_count - 1, fs_req_tag);
      r.flush = fs_req_flush;
      r.pic = fs_req_pic;
      r.col = fs_req_col;
      r.row = fs_req_row;
      r.count = fs_req_count;
      r.tag = fs_req_tag;
      r.due = edge_number + random_range(fs_latency_min, fs_latency_max);
      if (r.flush) begin
        fs_queue.delete();
        fs_beat = 0;
        fs_tvalid <= 0;
        fs_tdata <= '0;
        fs_tid <= '0;
        fs_tlast <= 0;
        fs_tuser <= 0;
        beat_take = 1;
      end
      else begin
        refills++;
        refills_since_release++;
        if (r.count < 1 || r.count > 96)
          fail($sformatf("refill request of %0d rows", r.count));
      end
      fs_queue.push_back(r);
    end
    if (models_on)
      fs_req_ready <= chance(fs_req_ready_rate);

    if (fs_tvalid && !beat_take)
      return;
    if ((fs_queue.size() != 0) && (fs_queue[0].due <= edge_number) && chance(fs_beat_rate)) begin
      r = fs_queue[0];
      fs_tvalid <= 1;
      fs_tid <= 4'(r.tag);
      fs_tuser <= r.flush;
      if (r.flush) begin
        fs_tdata <= '0;
        fs_tlast <= 1;
      end
      else begin
        fs_tdata <= refill_beat(r.pic, r.col, r.row + fs_beat / 2, fs_beat % 2);
        fs_tlast <= fs_beat == 2 * r.count - 1;
      end
    end
    else begin
      fs_tvalid <= 0;
      fs_tdata <= '0;
      fs_tid <= '0;
      fs_tlast <= 0;
      fs_tuser <= 0;
    end
  endtask

  // Encoder: source blocks and released rows
  int src_index = -1;
  int src_brow = 0;
  int src_block = 0;
  int src_beat = 0;
  longint src_blocks = 0;
  int rel_pic = -1;
  int rel_rows = 0;
  bit rel_due = 0;

  task automatic release_rows(input int pic, input int rows);
    rel_pic = pic;
    rel_rows = rows;
    rel_due = 1;
  endtask

  task automatic source_step();
    picture_t p;
    if (enc_src_valid && enc_src_ready) begin
      last_progress = edge_number;
      if ((src_index < 0) || (src_index >= pics.size())) begin
        fail("source beat while no picture is expected");
      end
      else begin
        p = pics[src_index];
        if (enc_src_last != (src_beat == 15))
          fail($sformatf("enc_src_last %0b at beat %0d of block %0d", enc_src_last, src_beat, src_block));
        src_beat++;
        if (src_beat == 16) begin
          src_beat = 0;
          src_blocks++;
          src_block++;
          if (src_block == p.width / 16) begin
            src_block = 0;
            src_brow++;
            release_rows(p.pic, 16 * src_brow);
            if (src_brow == p.height / 16) begin
              src_brow = 0;
              src_index++;
            end
          end
        end
      end
    end
    if (models_on)
      enc_src_ready <= rst_n;

    if (enc_rel_valid && enc_rel_ready)
      enc_rel_valid <= 0;
    else if (enc_rel_valid)
      return;
    if (rst_n && (high_edges >= 3) && rel_due) begin
      rel_due = 0;
      enc_rel_valid <= 1;
      enc_rel_pic <= 8'(rel_pic);
      enc_rel_rows <= 12'(rel_rows);
    end
  endtask

  // Encoder: hints, taken and counted
  int hint_index = -1;
  longint hint_blocks = 0;
  int hint_picture_blocks = 0;

  task automatic hint_step();
    if (enc_hint_valid && enc_hint_ready) begin
      last_progress = edge_number;
      if (enc_hint_last && (hint_index >= 0) && (hint_index < pics.size())) begin
        hint_blocks++;
        hint_picture_blocks++;
        if (hint_picture_blocks == pics[hint_index].width / 16 * pics[hint_index].height / 16) begin
          hint_picture_blocks = 0;
          hint_index++;
        end
      end
    end
    if (models_on)
      enc_hint_ready <= rst_n;
  endtask

  // Encoder: window requests and done tokens. Without requests it sends a
  // done token a gap after the one before; with them it asks one window in
  // the current column and sends the done token after its last beat.
  localparam int ENC_WAIT_SYNC = 0;
  localparam int ENC_REQUEST = 1;
  localparam int ENC_BEATS = 2;
  localparam int ENC_GAP = 3;
  localparam int ENC_DONE = 4;
  localparam int ENC_FINISHED = 5;

  int enc_state = ENC_WAIT_SYNC;
  int win_index = 0;
  int win_brow = 0;
  int win_pair = 0;
  int gap_left = 0;
  longint dones = 0;
  longint windows_served = 0;
  longint window_beats = 0;
  window_t windows[$];
  bit held_request = 0;

  task automatic next_window_step();
    picture_t p;
    if (win_index >= pics.size()) begin
      enc_state = ENC_FINISHED;
    end
    else if (send_requests) begin
      p = pics[win_index];
      enc_req_valid <= 1;
      enc_req_x <= 12'(32 * win_pair);
      enc_req_y <= 12'((16 * win_brow - 8 < 0) ? 0 : (16 * win_brow - 8 > p.height - 32) ? p.height - 32 : 16 * win_brow - 8);
      enc_state = ENC_REQUEST;
    end
    else begin
      gap_left = random_range(done_gap_min, done_gap_max);
      enc_state = ENC_GAP;
    end
  endtask

  task automatic encoder_step();
    window_t w;
    picture_t p;
    int pic;

    // window beats against the head request
    if (enc_win_valid && enc_win_ready) begin
      last_progress = edge_number;
      window_beats++;
      if (windows.size() == 0) begin
        fail("window beat with no request outstanding");
      end
      else begin
        w = windows[0];
        pic = (win_index < pics.size()) ? pics[win_index].ref_pic : -1;
        if (enc_win_error)
          fail($sformatf("error beat for window (%0d, %0d)", w.x, w.y));
        else if (enc_win_data != window_beat(pic, w.x, w.y, w.beat))
          fail($sformatf("beat %0d of window (%0d, %0d) of reference %0d carries wrong rows", w.beat, w.x, w.y, pic));
        if (!enc_win_error && ((enc_win_rows != 3'(window_rows(w.beat))) || (enc_win_last != (w.beat == BEATS - 1))))
          fail($sformatf("beat %0d of window (%0d, %0d): rows %0d last %0b", w.beat, w.x, w.y, enc_win_rows, enc_win_last));
        windows[0].beat++;
        if (enc_win_last || enc_win_error) begin
          void'(windows.pop_front());
          windows_served++;
          if (enc_state == ENC_BEATS) begin
            gap_left = random_range(done_gap_min, done_gap_max);
            enc_state = ENC_GAP;
          end
        end
      end
    end
    if (models_on)
      enc_win_ready <= rst_n && chance(win_ready_rate);

    // requests taken
    if (enc_req_valid && enc_req_ready) begin
      last_progress = edge_number;
      enc_req_valid <= 0;
      w.x = enc_req_x;
      w.y = enc_req_y;
      w.accept_edge = edge_number;
      w.beat = 0;
      windows.push_back(w);
      if (enc_state == ENC_REQUEST)
        enc_state = ENC_BEATS;
    end

    // done tokens move the window side to the next pair
    if (enc_done_valid && enc_done_ready) begin
      last_progress = edge_number;
      enc_done_valid <= 0;
      dones++;
      p = pics[win_index];
      if (trace)
        $display("edge %0d: done token for pair %0d of block row %0d", edge_number, win_pair, win_brow);
      win_pair++;
      if (win_pair == p.width / 32) begin
        win_pair = 0;
        win_brow++;
        if (win_brow == p.height / 16) begin
          win_brow = 0;
          win_index++;
        end
      end
      next_window_step();
    end

    if (!models_on)
      return;

    // reset: drop everything once the ports have closed, and hold the
    // first request of the restart picture through the reset if asked to
    if (!rst_n) begin
      if (low_edges == 3) begin
        windows.delete();
        enc_done_valid <= 0;
        enc_req_valid <= hold_request;
        enc_req_x <= '0;
        enc_req_y <= '0;
        held_request = hold_request;
        enc_state = ENC_WAIT_SYNC;
      end
      return;
    end

    case (enc_state)
      ENC_WAIT_SYNC: begin
        if (sync_known) begin
          win_index = sync_index;
          win_brow = 0;
          win_pair = 0;
          sync_edge = edge_number;
          if (held_request)
            enc_state = (windows.size() != 0) ? ENC_BEATS : ENC_REQUEST;
          else
            next_window_step();
        end
      end
      ENC_GAP: begin
        if ((gap_left > 0) || (edge_number + 1 < first_done_edge)) begin
          gap_left--;
        end
        else begin
          enc_done_valid <= 1;
          enc_state = ENC_DONE;
        end
      end
      default: begin
      end
    endcase
    if ((enc_state == ENC_BEATS) || (enc_state == ENC_REQUEST))
      held_request = 0;

    // every request taken is answered
    if ((windows.size() != 0) && (windows[0].beat == 0) && sync_known &&
        (edge_number - ((windows[0].accept_edge > sync_edge) ? windows[0].accept_edge : sync_edge) == answer_limit)) begin
      fail($sformatf("window (%0d, %0d) taken at edge %0d was not answered within %0d edges%s",
                     windows[0].x, windows[0].y, windows[0].accept_edge, answer_limit,
                     (refills_since_release == 0) ?
                       $sformatf("; no refill was asked since rst_n rose, so the sibling token (%0d, %0d) taken at edge %0d did not count",
                                 sib_accept_pic, sib_accept_rows, sib_accept_edge) : ""));
    end
  endtask

  // Port rules of the reset windows
  task automatic reset_window_step();
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end
    else begin
      if (low_edges > 0) begin
        release_edge = edge_number;
        refills_since_release = 0;
      end
      low_edges = 0;
      high_edges++;
    end
    closed = (!rst_n && (low_edges >= 3)) || (rst_n && (high_edges <= 2));
    if (!rst_n && (low_edges == 3) && !models_on) begin
      models_on = 1;
      last_progress = edge_number;
    end
    if (models_on && closed && (fs_req_valid || fs_tready || sib_ready || enc_req_ready || enc_win_valid ||
                                enc_done_ready || enc_src_valid || enc_hint_valid || enc_rel_ready))
      fail($sformatf("port open %0d edges after rst_n %s: fs_req_valid %0b fs_tready %0b sib_ready %0b enc_req_ready %0b enc_win_valid %0b enc_done_ready %0b enc_src_valid %0b enc_hint_valid %0b enc_rel_ready %0b",
                     rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell", fs_req_valid, fs_tready, sib_ready,
                     enc_req_ready, enc_win_valid, enc_done_ready, enc_src_valid, enc_hint_valid, enc_rel_ready));
    if (models_on && !enc_win_valid && ((enc_win_data != '0) || (enc_win_rows != '0) || enc_win_last || enc_win_error))
      fail("enc_win payload not 0 while enc_win_valid is 0");
  endtask

  // Progress
  bit all_done = 0;

  always @(posedge clk) begin
    reset_window_step();
    if (sync_known && (src_index < 0)) begin
      src_index = sync_index;
      src_brow = 0;
      src_block = 0;
      src_beat = 0;
      hint_index = sync_index;
      hint_picture_blocks = 0;
    end
    if (!rst_n && (low_edges == 3)) begin
      src_index = -1;
      hint_index = -1;
      src_beat = 0;
      rel_due = rel_pic >= 0;
    end
    sibling_step();
    frame_store_step();
    source_step();
    hint_step();
    encoder_step();
    all_done = models_on && (enc_state == ENC_FINISHED) && (src_index >= pics.size()) && (hint_index >= pics.size());
    if (models_on && !all_done && (edge_number - last_progress > watchdog_edges))
      fail($sformatf("watchdog: no transfer for %0d edges (window side picture %0d block row %0d pair %0d, state %0d, source picture %0d block row %0d, hints picture %0d, refills %0d)",
                     watchdog_edges, win_index, win_brow, win_pair, enc_state, src_index, src_brow, hint_index, refills));
  end

  task automatic summary();
    $display("edges %0d, done tokens %0d, windows %0d, source blocks %0d, hint blocks %0d, refill requests %0d",
             edge_number, dones, windows_served, src_blocks, hint_blocks, refills);
  endtask

endmodule
