// Self-checking testbench of the row-synchronization engine
module rse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_model_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam real DEC_PERIOD_NS = 0.909;
  localparam real RESET_MIN_NS = 14.6;

  // Pair sequencer states
  localparam int PAIR_IDLE = 0;
  localparam int PAIR_HINTS = 1;
  localparam int PAIR_WINDOWS = 2;
  localparam int PAIR_DONE = 3;
  localparam int PAIR_MEASURE_WAIT = 4;
  localparam int PAIR_MEASURE_LATENCY = 5;
  localparam int PAIR_MEASURE_BURST = 6;
  localparam int PAIR_FINISHED = 7;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic dec_clk = 0;
  logic dec_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic luma_tvalid = 0;
  logic luma_tready;
  logic [79:0] luma_tdata = '0;
  logic luma_tlast = 0;
  logic [8:0] luma_tuser = '0;
  logic mv_valid = 0;
  logic mv_ready;
  logic [127:0] mv_data = '0;
  logic fs_req_valid;
  logic fs_req_ready = 0;
  logic fs_req_flush;
  logic [7:0] fs_req_pic;
  logic [6:0] fs_req_col;
  logic [11:0] fs_req_row;
  logic [6:0] fs_req_count;
  logic [3:0] fs_req_tag;
  logic fs_tvalid = 0;
  logic fs_tready;
  logic [127:0] fs_tdata = '0;
  logic [3:0] fs_tid = '0;
  logic fs_tlast = 0;
  logic fs_tuser = 0;
  logic sib_valid = 0;
  logic sib_ready;
  logic [7:0] sib_pic = '0;
  logic [11:0] sib_rows = '0;
  logic enc_req_valid = 0;
  logic enc_req_ready;
  logic [11:0] enc_req_x = '0;
  logic [11:0] enc_req_y = '0;
  logic enc_win_valid;
  logic enc_win_ready = 0;
  logic [LANES*256-1:0] enc_win_data;
  logic [2:0] enc_win_rows;
  logic enc_win_last;
  logic enc_win_error;
  logic enc_done_valid = 0;
  logic enc_done_ready;
  logic enc_src_valid;
  logic enc_src_ready = 0;
  logic [127:0] enc_src_data;
  logic enc_src_last;
  logic enc_hint_valid;
  logic enc_hint_ready = 0;
  logic [7:0] enc_hint_mvx;
  logic [6:0] enc_hint_mvy;
  logic [11:0] enc_hint_x;
  logic [11:0] enc_hint_y;
  logic [2:0] enc_hint_index;
  logic [5:0] enc_hint_range;
  logic enc_hint_last;
  logic enc_rel_valid = 0;
  logic enc_rel_ready;
  logic [7:0] enc_rel_pic = '0;
  logic [11:0] enc_rel_rows = '0;

  rse dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_clk(dec_clk),
    .dec_rst_n(dec_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .luma_tvalid(luma_tvalid),
    .luma_tready(luma_tready),
    .luma_tdata(luma_tdata),
    .luma_tlast(luma_tlast),
    .luma_tuser(luma_tuser),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .fs_req_valid(fs_req_valid),
    .fs_req_ready(fs_req_ready),
    .fs_req_flush(fs_req_flush),
    .fs_req_pic(fs_req_pic),
    .fs_req_col(fs_req_col),
    .fs_req_row(fs_req_row),
    .fs_req_count(fs_req_count),
    .fs_req_tag(fs_req_tag),
    .fs_tvalid(fs_tvalid),
    .fs_tready(fs_tready),
    .fs_tdata(fs_tdata),
    .fs_tid(fs_tid),
    .fs_tlast(fs_tlast),
    .fs_tuser(fs_tuser),
    .sib_valid(sib_valid),
    .sib_ready(sib_ready),
    .sib_pic(sib_pic),
    .sib_rows(sib_rows),
    .enc_req_valid(enc_req_valid),
    .enc_req_ready(enc_req_ready),
    .enc_req_x(enc_req_x),
    .enc_req_y(enc_req_y),
    .enc_win_valid(enc_win_valid),
    .enc_win_ready(enc_win_ready),
    .enc_win_data(enc_win_data),
    .enc_win_rows(enc_win_rows),
    .enc_win_last(enc_win_last),
    .enc_win_error(enc_win_error),
    .enc_done_valid(enc_done_valid),
    .enc_done_ready(enc_done_ready),
    .enc_src_valid(enc_src_valid),
    .enc_src_ready(enc_src_ready),
    .enc_src_data(enc_src_data),
    .enc_src_last(enc_src_last),
    .enc_hint_valid(enc_hint_valid),
    .enc_hint_ready(enc_hint_ready),
    .enc_hint_mvx(enc_hint_mvx),
    .enc_hint_mvy(enc_hint_mvy),
    .enc_hint_x(enc_hint_x),
    .enc_hint_y(enc_hint_y),
    .enc_hint_index(enc_hint_index),
    .enc_hint_range(enc_hint_range),
    .enc_hint_last(enc_hint_last),
    .enc_rel_valid(enc_rel_valid),
    .enc_rel_ready(enc_rel_ready),
    .enc_rel_pic(enc_rel_pic),
    .enc_rel_rows(enc_rel_rows)
  );

  // Records kept by the models
  typedef struct {
    int seq;
    int block_row;
    int block;
    int range;
    hint_list_t hints;
  } block_hints_t;

  typedef struct {
    int seq;
    int block_row;
    int pair;
    int x;
    int y;
    verdict_t verdict;
    longint accept_cycle;
    bit measure;
    bit burst;
    bit late_rows;
    int turn;
  } request_t;

  typedef struct {
    bit flush;
    int pic;
    int column;
    int row;
    int count;
    int tag;
    int epoch;
    longint ready_cycle;
  } refill_t;

  typedef struct {
    int pic;
    int rows;
  } token_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.7092;
  int clk_period_ps = 709;
  picture_t pics[$];
  int last_seq = 0;
  int luma_rate = 90;
  int mv_rate = 80;
  int src_ready_rate = 80;
  int hint_ready_rate = 70;
  int win_ready_rate = 85;
  int req_rate = 85;
  int fs_req_ready_rate = 75;
  int fs_data_rate = 85;
  int fs_latency_min = 4;
  int fs_latency_max = 30;
  int fs_stale_rate = 2;
  int sib_margin = 96;
  int sib_step = 8;
  int sib_interval = 3;
  bit sib_full = 0;
  bit sib_follow_pair = 0;
  int hint_request_rate = 100;
  int directed_per_pair = 2;
  int directed_edges = 0;
  int band_bottom_rate = 0;
  bit luma_hold = 0;
  int mv_hold_seq = -1;
  int luma_hold_seq = -1;
  int release_later_seq = -1;
  int measure_seq = -1;
  int measure_block_row = 0;
  int measure_pair = 0;
  bit require_range_cover = 0;
  int turn_pairs = 0;
  bit require_turns = 0;
  int trail_seq = -1;
  int trail_rows = 0;
  int skip_rows = 0;
  bit scenario_done = 0;
  bit trace = 0;

  // Random numbers (xorshift, one stream for the whole bench)
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int n);
    if (n <= 0)
      return 0;
    return int'(random32() % n);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Failure reporting
  int errors = 0;
  bit finishing = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Clocks
  real dec_phase_ns = 0.0;

  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    period_ps = clk_period_ps;
    low_ps = period_ps / 2;
    #1;
    forever begin
      clk = 1;
      #((period_ps - low_ps) * 1ps);
      clk = 0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    #1;
    #(dec_phase_ns);
    forever begin
      dec_clk = 1;
      #455ps;
      dec_clk = 0;
      #454ps;
    end
  end

  // Cycle counts and reset tracking
  longint cycle = 0;
  longint last_progress = 0;
  bit models_on = 0;
  bit checks_on = 0;
  int core_resets = 0;
  int dec_resets = 0;
  int core_low_clk = 0;
  int core_high_clk = 1000;
  int core_low_dec = 0;
  int core_high_dec = 1000;
  int dec_low_dec = 0;
  int dec_high_dec = 1000;
  bit core_rise_clk = 0;
  bit core_rise_dec = 0;
  bit dec_rise_dec = 0;
  bit closed_clk = 0;
  bit closed_dec = 0;

  // Stream positions after a core reset
  int luma_first_sop = -1;
  int mv_first_config = -1;
  bit synced = 0;
  int sync_seq = 0;

  // Decoder luma
  int luma_seq = 0;
  int luma_row = 0;
  int luma_beat_index = 0;
  bit luma_finished = 0;
  longint luma_beats = 0;

  // Decoder records
  int mv_seq = 0;
  int mv_index = 0;
  bit mv_finished = 0;
  longint mv_records = 0;

  // Sibling
  bit sib_started = 0;
  int sib_own_pic = 0;
  int sib_own_rows = 0;
  bit sib_known = 0;
  int sib_pic_accepted = 0;
  int sib_rows_accepted = 0;
  longint sib_last_offer = 0;
  longint sib_changed_cycle = 0;

  // Frame store
  refill_t fs_queue[$];
  int fs_beat = 0;
  bit fs_stale_beat = 0;
  bit fs_expect_flush = 0;
  bit fs_flush_pending = 0;
  bit fs_checking = 0;
  int fs_epoch = 0;
  int fs_next_tag = 0;
  longint fs_idle_since = 0;
  longint fs_requests = 0;
  longint fs_stale_sent = 0;
  longint fs_flush_cycle = 0;
  longint fs_flush_take_cycle = 0;
  longint fs_dropped = 0;
  longint fs_acks_sent = 0;
  longint fs_old_acks_sent = 0;
  longint fs_old_acks_at_reset = 0;
  int fs_refills_since_flush = 0;
  int fs_flush_wait_max = 24;
  bit fs_withdraw = 0;
  bit fs_order_failed = 0;
  bit fs_keep_on_flush = 0;
  bit fs_hold_ack = 0;
  bit fs_hold_data = 0;
  bit fs_req_block = 0;

  // Encoder: source blocks
  int src_seq = 0;
  int src_row = 0;
  int src_block = 0;
  int src_beat = 0;
  longint src_blocks = 0;
  token_t release_queue[$];
  token_t release_latest;
  bit release_known = 0;

  // Encoder: hints
  int hint_seq = 0;
  int hint_row = 0;
  int hint_block = 0;
  int hint_beat = 0;
  int hint_range = 0;
  hint_list_t hint_expected;
  block_hints_t hint_queue[$];
  int hint_row_present = -1;
  int hint_prev_row_present = -1;
  int hint_present_history[$];
  longint hint_range_exact = 0;
  longint hint_beats = 0;
  longint hints_at_floor = 0;
  longint hints_at_full = 0;
  longint hints_at_edge = 0;

  // Encoder: windows
  int pair_state = PAIR_IDLE;
  int pair_seq = 0;
  int pair_row = 0;
  int pair_index = 0;
  request_t request_queue[$];
  request_t window_queue[$];
  int window_beat_index = 0;
  bit window_first_seen = 0;
  longint windows_served = 0;
  longint windows_error = 0;
  longint windows_late = 0;
  longint pairs_done = 0;
  bit measured = 0;
  int measure_count = 0;
  int first_row_max = -1;
  longint burst_first = -1;
  longint burst_last = -1;
  int burst_windows = 0;
  real window_cycles = 0.0;
  int turn_seen[int];
  longint turn_windows = 0;
  bit trail_cap = 1;
  bit trail_started = 0;
  bit trail_reached = 0;
  int trail_refills = 0;
  bit window_ready_override = 0;
  longint last_request_cycle = -10;
  longint fs_beats_after_reset = 0;

  // Rows present for a reference picture, as far as the engine can know
  function automatic int present_rows(input int ref_pic, input int height);
    return reference_rows(sib_pic_accepted, sib_rows_accepted, sib_known, ref_pic, height);
  endfunction

  // Positions of every encoder model once both streams are found again
  function automatic bit try_sync();
    if (synced)
      return 1;
    if ((luma_first_sop < 0) || (mv_first_config < 0))
      return 0;
    sync_seq = max2(luma_first_sop, mv_first_config);
    src_seq = sync_seq;
    src_row = 0;
    src_block = 0;
    src_beat = 0;
    hint_seq = sync_seq;
    hint_row = 0;
    hint_block = 0;
    hint_beat = 0;
    hint_row_present = -1;
    hint_prev_row_present = -1;
    hint_present_history.delete();
    pair_seq = sync_seq;
    pair_row = 0;
    pair_index = 0;
    pair_state = (sync_seq > last_seq) ? PAIR_FINISHED : PAIR_HINTS;
    synced = 1;
    if (trace)
      $display("%0.3f ns: restarted at sequence %0d (luma %0d, records %0d)", $realtime, sync_seq, luma_first_sop,
               mv_first_config);
    return 1;
  endfunction

  // Reset windows and port checks, core clock
  task automatic core_monitor();
    core_rise_clk = 0;
    if (!rst_n) begin
      core_low_clk++;
      core_high_clk = 0;
    end
    else begin
      if (core_low_clk > 0)
        core_rise_clk = 1;
      core_low_clk = 0;
      core_high_clk++;
    end
    closed_clk = (!rst_n && (core_low_clk >= 3)) || (rst_n && (core_high_clk <= 2));
    if (!checks_on)
      return;

    if (closed_clk) begin
      if (fs_req_valid || fs_tready || sib_ready || enc_req_ready || enc_win_valid || enc_done_ready ||
          enc_src_valid || enc_hint_valid || enc_rel_ready)
        fail($sformatf("core port handshake active during reset: fs_req_valid %0b fs_tready %0b sib_ready %0b enc_req_ready %0b enc_win_valid %0b enc_done_ready %0b enc_src_valid %0b enc_hint_valid %0b enc_rel_ready %0b",
                       fs_req_valid, fs_tready, sib_ready, enc_req_ready, enc_win_valid, enc_done_ready,
                       enc_src_valid, enc_hint_valid, enc_rel_ready));
    end
    else if (rst_n && (core_high_clk >= 3)) begin
      if (!sib_ready)
        fail("sib_ready is 0 outside reset");
      if (!enc_rel_ready)
        fail("enc_rel_ready is 0 outside reset");
    end

    if (!fs_req_valid && ((fs_req_flush != 0) || (fs_req_pic != 0) || (fs_req_col != 0) ||
                          (fs_req_row != 0) || (fs_req_count != 0) || (fs_req_tag != 0)))
      fail("fs_req payload not 0 while fs_req_valid is 0");
    if (!enc_win_valid && ((enc_win_data != 0) || (enc_win_rows != 0) || enc_win_last || enc_win_error))
      fail("enc_win payload not 0 while enc_win_valid is 0");
    if (!enc_src_valid && ((enc_src_data != 0) || enc_src_last))
      fail("enc_src payload not 0 while enc_src_valid is 0");
    if (!enc_hint_valid && ((enc_hint_mvx != 0) || (enc_hint_mvy != 0) || (enc_hint_x != 0) ||
                            (enc_hint_y != 0) || (enc_hint_index != 0) || (enc_hint_range != 0) ||
                            enc_hint_last))
      fail("enc_hint payload not 0 while enc_hint_valid is 0");
  endtask

  // Held outputs: a sender keeps valid and payload until the transfer
  logic held_fs_req = 0;
  logic [38:0] held_fs_req_payload = '0;
  logic held_win = 0;
  logic [LANES*256+4:0] held_win_payload = '0;
  logic held_src = 0;
  logic [128:0] held_src_payload = '0;
  logic held_hint = 0;
  logic [59:0] held_hint_payload = '0;

  task automatic hold_monitor();
    logic [38:0] fs_payload;
    logic [LANES*256+4:0] win_payload;
    logic [128:0] src_payload;
    logic [59:0] hint_payload;
    bit skip;
    fs_payload = {fs_req_flush, fs_req_pic, fs_req_col, fs_req_row, fs_req_count, fs_req_tag};
    win_payload = {enc_win_data, enc_win_rows, enc_win_last, enc_win_error};
    src_payload = {enc_src_data, enc_src_last};
    hint_payload = {enc_hint_mvx, enc_hint_mvy, enc_hint_x, enc_hint_y, enc_hint_index, enc_hint_range, enc_hint_last};
    skip = !checks_on || !rst_n || (core_high_clk <= 3);
    if (!skip) begin
      if (held_fs_req && (!fs_req_valid || (fs_payload != held_fs_req_payload)))
        fail("fs_req changed before its transfer");
      if (held_win && (!enc_win_valid || (win_payload != held_win_payload)))
        fail("enc_win changed before its transfer");
      if (held_src && (!enc_src_valid || (src_payload != held_src_payload)))
        fail("enc_src changed before its transfer");
      if (held_hint && (!enc_hint_valid || (hint_payload != held_hint_payload)))
        fail("enc_hint changed before its transfer");
    end
    held_fs_req = fs_req_valid && !fs_req_ready;
    held_fs_req_payload = fs_payload;
    held_win = enc_win_valid && !enc_win_ready;
    held_win_payload = win_payload;
    held_src = enc_src_valid && !enc_src_ready;
    held_src_payload = src_payload;
    held_hint = enc_hint_valid && !enc_hint_ready;
    held_hint_payload = hint_payload;
  endtask

  // Reset windows and port checks, decoder clock
  task automatic dec_monitor();
    core_rise_dec = 0;
    dec_rise_dec = 0;
    if (!rst_n) begin
      core_low_dec++;
      core_high_dec = 0;
    end
    else begin
      if (core_low_dec > 0)
        core_rise_dec = 1;
      core_low_dec = 0;
      core_high_dec++;
    end
    if (!dec_rst_n) begin
      dec_low_dec++;
      dec_high_dec = 0;
    end
    else begin
      if (dec_low_dec > 0)
        dec_rise_dec = 1;
      dec_low_dec = 0;
      dec_high_dec++;
    end
    closed_dec = (!rst_n && (core_low_dec >= 3)) || (rst_n && (core_high_dec <= 2)) ||
                 (!dec_rst_n && (dec_low_dec >= 3)) || (dec_rst_n && (dec_high_dec <= 2));
    if (checks_on && closed_dec && (luma_tready || mv_ready))
      fail($sformatf("decoder port ready during reset: luma_tready %0b mv_ready %0b", luma_tready, mv_ready));
  endtask

  // Decoder luma stream
  task automatic luma_step();
    bit transfer;
    picture_t p;
    transfer = luma_tvalid && luma_tready;
    if (transfer && !luma_finished) begin
      p = pics[luma_seq];
      last_progress = cycle;
      luma_beats++;
      if (luma_tuser[0] && rst_n && (luma_first_sop < 0))
        luma_first_sop = luma_seq;
      if (trace && luma_tuser[0])
        $display("%0.3f ns: luma start of picture %0d (sequence %0d)", $realtime, p.pic, luma_seq);
      if (luma_beat_index == p.width / 8 - 1) begin
        luma_beat_index = 0;
        if (luma_row == p.height - 1) begin
          luma_row = 0;
          if (luma_seq == last_seq)
            luma_finished = 1;
          else
            luma_seq++;
        end
        else begin
          luma_row++;
        end
      end
      else begin
        luma_beat_index++;
      end
    end

    // a decoder reset drops the row in progress
    if (dec_rise_dec)
      luma_beat_index = 0;

    if (!models_on || luma_finished) begin
      luma_tvalid <= 0;
      luma_tdata <= 80'(random32());
      luma_tlast <= 0;
      luma_tuser <= '0;
      return;
    end
    if (luma_tvalid && !transfer && !dec_rise_dec)
      return;
    if (luma_hold || ((luma_seq == luma_hold_seq) && (luma_row == 0) && (luma_beat_index == 0)) ||
        !chance(luma_rate)) begin
      luma_tvalid <= 0;
      luma_tdata <= {random32(), random32(), random32()};
      luma_tlast <= random32() & 1;
      luma_tuser <= 9'(random32());
      return;
    end
    p = pics[luma_seq];
    luma_tvalid <= 1;
    luma_tdata <= luma_beat(p.pic, 8 * luma_beat_index, luma_row);
    luma_tlast <= (luma_beat_index == p.width / 8 - 1);
    if ((luma_row == 0) && (luma_beat_index == 0))
      luma_tuser <= {8'(p.pic), 1'b1};
    else
      luma_tuser <= {8'(random32()), 1'b0};
  endtask

  // Decoder record stream: a configuration packet, then the vector rows
  task automatic mv_step();
    bit transfer;
    picture_t p;
    int records;
    int per_row;
    transfer = mv_valid && mv_ready;
    if (transfer && !mv_finished) begin
      p = pics[mv_seq];
      last_progress = cycle;
      mv_records++;
      if ((mv_index == 0) && rst_n && (mv_first_config < 0))
        mv_first_config = mv_seq;
      if (trace && (mv_index == 0))
        $display("%0.3f ns: configuration of picture %0d (sequence %0d)", $realtime, p.pic, mv_seq);
      records = (p.height / 8) * (p.width / 16);
      if (mv_index == records) begin
        mv_index = 0;
        if (mv_seq == last_seq)
          mv_finished = 1;
        else
          mv_seq++;
      end
      else begin
        mv_index++;
      end
    end

    if (!models_on || mv_finished) begin
      mv_valid <= 0;
      mv_data <= '0;
      return;
    end
    if (mv_valid && !transfer)
      return;
    if (((mv_seq == mv_hold_seq) && (mv_index == 0)) || !chance(mv_rate)) begin
      mv_valid <= 0;
      mv_data <= {random32(), random32(), random32(), random32()};
      return;
    end
    p = pics[mv_seq];
    per_row = p.width / 16;
    mv_valid <= 1;
    if (mv_index == 0)
      mv_data <= config_packet(p);
    else
      mv_data <= vector_record(p.pic, (mv_index - 1) % per_row, (mv_index - 1) / per_row);
  endtask

  // Sibling core: reports rows of the reference that the hint side needs next
  task automatic sibling_step();
    bit transfer;
    int front_seq;
    int front_row;
    int target_pic;
    int target_rows;
    int height;
    transfer = sib_valid && sib_ready;
    if (transfer) begin
      if (!sib_known || (sib_pic_accepted != sib_pic) || (sib_rows_accepted != sib_rows))
        sib_changed_cycle = cycle;
      sib_known = 1;
      sib_pic_accepted = sib_pic;
      sib_rows_accepted = sib_rows;
    end
    if (!models_on)
      return;
    if (core_rise_clk && sib_started) begin
      // offer the latest token again
      sib_valid <= 1;
      sib_pic <= 8'(sib_own_pic);
      sib_rows <= 12'(sib_own_rows);
      return;
    end
    if (sib_valid && !transfer)
      return;
    sib_valid <= 0;

    front_seq = synced ? min2(hint_seq, last_seq) : min2(sync_seq, last_seq);
    front_row = (synced && (hint_seq <= last_seq)) ? hint_row : 0;
    if (sib_follow_pair && synced && (pair_seq <= last_seq)) begin
      front_seq = pair_seq;
      front_row = pair_row;
    end
    if (!pics[front_seq].has_ref)
      front_row = 0;
    while ((front_seq < last_seq) && !pics[front_seq].has_ref)
      front_seq++;
    if (!pics[front_seq].has_ref)
      return;
    height = pics[front_seq].height;
    target_pic = pics[front_seq].ref_pic;
    if (sib_started && picture_after(sib_own_pic, target_pic))
      return;
    target_rows = sib_full ? height : min2(height, 16 * front_row + sib_margin);
    if ((front_seq == trail_seq) && trail_cap)
      target_rows = min2(target_rows, trail_rows);
    if (cycle - sib_last_offer < sib_interval)
      return;
    if (!sib_started || (sib_own_pic != target_pic)) begin
      sib_started = 1;
      sib_own_pic = target_pic;
      sib_own_rows = min2(target_rows, sib_step);
    end
    else if (sib_own_rows < target_rows) begin
      sib_own_rows = min2(target_rows, sib_own_rows + sib_step);
    end
    else begin
      return;
    end
    sib_last_offer = cycle;
    sib_valid <= 1;
    sib_pic <= 8'(sib_own_pic);
    sib_rows <= 12'(sib_own_rows);
  endtask

  // Widest picture that reads a given reference
  function automatic int reference_columns(input int ref_pic);
    int columns;
    columns = 0;
    foreach (pics[i])
      if (pics[i].has_ref && ((pics[i].ref_pic & 255) == ref_pic))
        columns = max2(columns, pics[i].width / 32);
    return columns;
  endfunction

  function automatic int reference_height(input int ref_pic);
    foreach (pics[i])
      if (pics[i].has_ref && ((pics[i].ref_pic & 255) == ref_pic))
        return pics[i].height;
    return 0;
  endfunction

  // Frame store: in-order responses, tags, flush acknowledge, stale beats.
  // Taking a flush drops every response still held, the beat on offer
  // included, and from then on only that flush's acknowledge is offered.
  task automatic frame_store_step();
    refill_t request;
    bit transfer;
    bit flush_answered;
    int present;
    int tag;

    // data
    flush_answered = 0;
    transfer = fs_tvalid && fs_tready;
    if (transfer) begin
      if (fs_stale_beat) begin
        fs_stale_beat = 0;
      end
      else begin
        if (fs_queue[0].epoch != fs_epoch)
          fs_beats_after_reset++;
        if (fs_queue[0].flush)
          fs_acks_sent++;
        if (trace && fs_queue[0].flush)
          $display("%0.3f ns: flush acknowledge sent (tag %0d, %s)", $realtime, fs_queue[0].tag,
                   (fs_queue[0].epoch == fs_epoch) ? "this reset" : "an earlier reset");
        if (fs_queue[0].flush && (fs_queue[0].epoch != fs_epoch))
          fs_old_acks_sent++;
        fs_beat++;
        if (fs_queue[0].flush || (fs_beat == 2 * fs_queue[0].count)) begin
          if (fs_queue[0].flush && (fs_queue[0].epoch == fs_epoch))
            flush_answered = 1;
          void'(fs_queue.pop_front());
          fs_beat = 0;
        end
      end
    end

    // requests
    if (fs_req_valid && fs_req_ready) begin
      request.flush = fs_req_flush;
      request.pic = fs_req_pic;
      request.column = fs_req_col;
      request.row = fs_req_row;
      request.count = fs_req_count;
      request.tag = fs_req_tag;
      request.epoch = fs_epoch;
      request.ready_cycle = cycle + fs_latency_min + random_below(fs_latency_max - fs_latency_min + 1);
      fs_requests++;
      if (trace)
        $display("%0.3f ns: %s request taken, tag %0d column %0d rows %0d to %0d", $realtime,
                 fs_req_flush ? "flush" : "refill", fs_req_tag, fs_req_col, fs_req_row, fs_req_row + fs_req_count - 1);
      if (fs_checking) begin
        if (fs_expect_flush) begin
          if (!fs_req_flush || (fs_req_pic != 0) || (fs_req_col != 0) || (fs_req_row != 0) || (fs_req_count != 0) ||
              (fs_req_tag != 0))
            fail($sformatf("first request after reset is not a flush with tag 0: flush %0b pic %0d col %0d row %0d count %0d tag %0d",
                           fs_req_flush, fs_req_pic, fs_req_col, fs_req_row, fs_req_count, fs_req_tag));
          fs_expect_flush = 0;
          fs_flush_pending = 1;
          fs_flush_cycle = cycle;
          fs_next_tag = (fs_req_tag + 1) & 15;
        end
        else begin
          if (fs_flush_pending && !fs_order_failed) begin
            fs_order_failed = 1;
            fail($sformatf("refill request (tag %0d, column %0d, rows %0d to %0d) taken at cycle %0d, before the acknowledge of the flush taken at cycle %0d; %0d acknowledges of flushes from before the last core reset were sent since that reset",
                           fs_req_tag, fs_req_col, fs_req_row, fs_req_row + fs_req_count - 1, cycle, fs_flush_cycle,
                           fs_old_acks_sent - fs_old_acks_at_reset));
          end
          if (fs_req_tag != fs_next_tag)
            fail($sformatf("refill tag %0d, expected %0d", fs_req_tag, fs_next_tag));
          fs_next_tag = (fs_req_tag + 1) & 15;
          if (fs_req_flush) begin
            fail("flush request outside a reset");
          end
          else begin
            present = present_rows(fs_req_pic, reference_height(fs_req_pic));
            if (reference_columns(fs_req_pic) == 0)
              fail($sformatf("refill of picture %0d, which no picture uses", fs_req_pic));
            else if (fs_req_col >= reference_columns(fs_req_pic))
              fail($sformatf("refill of column %0d outside the picture", fs_req_col));
            if ((fs_req_count < 1) || (fs_req_count > 96))
              fail($sformatf("refill count %0d", fs_req_count));
            if (fs_req_row + fs_req_count > present)
              fail($sformatf("refill of rows %0d to %0d of picture %0d with %0d rows reported",
                             fs_req_row, fs_req_row + fs_req_count - 1, fs_req_pic, present));
          end
        end
      end
      if (fs_req_flush && !fs_keep_on_flush) begin
        fs_dropped += fs_queue.size();
        fs_queue.delete();
        fs_beat = 0;
        fs_withdraw = 1;
      end
      if (!fs_req_flush && (trail_seq >= 0) && (fs_req_pic == pics[trail_seq].ref_pic))
        trail_refills++;
      if (!fs_req_flush)
        fs_refills_since_flush++;
      else
        fs_refills_since_flush = 0;
      fs_queue.push_back(request);
    end
    if (flush_answered)
      fs_flush_pending = 0;
    if (fs_queue.size() != 0)
      fs_idle_since = cycle;

    // the flush after a core reset waits a little, so that older answers still arrive
    fs_req_ready <= models_on && !fs_req_block && (!fs_expect_flush || (cycle >= fs_flush_take_cycle)) &&
                    chance(fs_req_ready_rate);
    if (fs_tvalid && !transfer && !fs_withdraw)
      return;
    fs_withdraw = 0;
    if (!models_on) begin
      fs_tvalid <= 0;
      return;
    end
    if (!fs_flush_pending && chance(fs_stale_rate)) begin
      // a beat with a tag that no awaited request has
      tag = (fs_queue.size() != 0) ? fs_queue[0].tag : fs_next_tag;
      tag = (tag + 1 + random_below(14)) & 15;
      fs_stale_beat = 1;
      fs_stale_sent++;
      fs_tvalid <= 1;
      fs_tdata <= {random32(), random32(), random32(), random32()};
      fs_tid <= 4'(tag);
      fs_tlast <= random32() & 1;
      fs_tuser <= 0;
      return;
    end
    fs_stale_beat = 0;
    if ((fs_queue.size() == 0) || (cycle < fs_queue[0].ready_cycle) || !chance(fs_data_rate) ||
        (fs_queue[0].flush && fs_hold_ack) || (!fs_queue[0].flush && fs_hold_data)) begin
      fs_tvalid <= 0;
      fs_tdata <= {random32(), random32(), random32(), random32()};
      fs_tid <= 4'(random32());
      fs_tlast <= random32() & 1;
      fs_tuser <= random32() & 1;
      return;
    end
    request = fs_queue[0];
    fs_tvalid <= 1;
    fs_tid <= 4'(request.tag);
    if (request.flush) begin
      fs_tdata <= '0;
      fs_tlast <= 1;
      fs_tuser <= 1;
    end
    else begin
      fs_tdata <= refill_beat(request.pic, request.column, request.row + fs_beat / 2, fs_beat % 2);
      fs_tlast <= (fs_beat == 2 * request.count - 1);
      fs_tuser <= 0;
    end
  endtask

  // Encoder: source blocks and released rows
  task automatic source_step();
    picture_t p;
    logic [127:0] expected;
    token_t token;
    if (enc_src_valid && enc_src_ready && models_on) begin
      last_progress = cycle;
      if (!try_sync()) begin
        fail("source block before both streams restarted");
      end
      else if (src_seq > last_seq) begin
        fail("source block after the last picture");
      end
      else begin
        p = pics[src_seq];
        if ((src_block == 0) && (src_beat == 0) && !luma_finished &&
            ((luma_seq < src_seq) || ((luma_seq == src_seq) && (luma_row < 16 * src_row + 16))))
          fail($sformatf("source block row %0d of picture %0d served before its 16 rows were taken", src_row, p.pic));
        if ((src_block == 0) && (src_beat == 0) && (src_row == 0) &&
            ((mv_seq < src_seq) || ((mv_seq == src_seq) && (mv_index == 0) && !mv_finished)))
          fail($sformatf("source blocks of picture %0d before its configuration was taken", p.pic));
        expected = source_beat(p.pic, src_block, src_row, src_beat);
        if ((enc_src_data != expected) || (enc_src_last != (src_beat == 15)))
          fail($sformatf("source beat picture %0d block row %0d block %0d beat %0d: data %h last %0b, expected %h last %0b",
                         p.pic, src_row, src_block, src_beat, enc_src_data, enc_src_last, expected, src_beat == 15));
        if (src_beat == 15) begin
          src_beat = 0;
          src_blocks++;
          if (src_block == p.width / 16 - 1) begin
            src_block = 0;
            token.pic = p.pic;
            token.rows = 16 * (src_row + 1);
            // a later picture's token releases the whole picture
            if ((src_row == p.height / 16 - 1) && ((src_seq == release_later_seq) || chance(50))) begin
              token.pic = (p.pic + 1) & 255;
              token.rows = 0;
            end
            release_queue.push_back(token);
            if (src_row == p.height / 16 - 1) begin
              src_row = 0;
              src_seq++;
            end
            else begin
              src_row++;
            end
          end
          else begin
            src_block++;
          end
        end
        else begin
          src_beat++;
        end
      end
    end
    enc_src_ready <= models_on && chance(src_ready_rate);

    // released rows
    if (enc_rel_valid && enc_rel_ready) begin
      release_latest.pic = enc_rel_pic;
      release_latest.rows = enc_rel_rows;
      release_known = 1;
      if (release_queue.size() != 0)
        void'(release_queue.pop_front());
    end
    if (core_rise_clk && (release_queue.size() == 0) && release_known)
      release_queue.push_back(release_latest);
    if (!models_on)
      return;
    if (release_queue.size() != 0) begin
      enc_rel_valid <= 1;
      enc_rel_pic <= 8'(release_queue[0].pic);
      enc_rel_rows <= 12'(release_queue[0].rows);
    end
    else begin
      enc_rel_valid <= 0;
      enc_rel_pic <= 8'(random32());
      enc_rel_rows <= 12'(random32());
    end
  endtask

  // Encoder: hints, checked against the model at the range that the engine reports
  task automatic hint_step();
    picture_t p;
    block_hints_t entry;
    int present;
    int range_now;
    int mvx;
    int mvy;
    if (enc_hint_valid && enc_hint_ready && models_on) begin
      last_progress = cycle;
      hint_beats++;
      if (!try_sync()) begin
        fail("hint before both streams restarted");
      end
      else if (hint_seq > last_seq) begin
        fail("hint after the last picture");
      end
      else begin
        p = pics[hint_seq];
        if ((hint_block == 0) && (hint_beat == 0) && !mv_finished &&
            ((mv_seq < hint_seq) || ((mv_seq == hint_seq) && (mv_index <= (2 * hint_row + 2) * (p.width / 16)))))
          fail($sformatf("hints of block row %0d of picture %0d before its records were taken", hint_row, p.pic));
        if (hint_beat == 0) begin
          hint_range = enc_hint_range;
          present = p.has_ref ? present_rows(p.ref_pic, p.height) : 0;
          if (hint_block == 0) begin
            hint_prev_row_present = (hint_row > 0) ? hint_row_present : -1;
            hint_row_present = present;
          end
          if (p.has_ref) begin
            range_now = vertical_range(present, p.height, hint_row);
            // rows present eight blocks earlier bound the range from below
            hint_present_history.push_back(present);
            if (hint_present_history.size() > 9)
              void'(hint_present_history.pop_front());
            if ((hint_present_history.size() == 9) &&
                (hint_range < vertical_range(hint_present_history[0], p.height, hint_row)))
              fail($sformatf("hint range %0d for picture %0d block row %0d, rows present eight blocks earlier %0d give %0d",
                             hint_range, p.pic, hint_row, hint_present_history[0],
                             vertical_range(hint_present_history[0], p.height, hint_row)));
            if ((hint_present_history.size() == 9) && (hint_present_history[0] == present))
              hint_range_exact++;
            if ((hint_range < RANGE_FLOOR) || (hint_range > range_now))
              fail($sformatf("hint range %0d for picture %0d block row %0d, rows present %0d allow %0d",
                             hint_range, p.pic, hint_row, present, range_now));
            else if ((hint_prev_row_present >= 0) && (present == hint_prev_row_present) && (hint_range != range_now))
              fail($sformatf("hint range %0d for picture %0d block row %0d, expected %0d", hint_range, p.pic,
                             hint_row, range_now));
            if (hint_range == RANGE_FLOOR)
              hints_at_floor++;
            if (hint_range == BAND_BELOW)
              hints_at_full++;
            hint_expected = block_hints(p, hint_row, hint_block, hint_range);
          end
          else begin
            if (hint_range != 0)
              fail($sformatf("hint range %0d in a picture without reference", hint_range));
            hint_expected = block_hints(p, hint_row, hint_block, 0);
          end
        end
        mvx = int'($signed(enc_hint_mvx));
        mvy = int'($signed(enc_hint_mvy));
        if (hint_beat >= hint_expected.size()) begin
          fail($sformatf("extra hint for picture %0d block row %0d block %0d", p.pic, hint_row, hint_block));
        end
        else begin
          if ((mvx != hint_expected[hint_beat].mvx) || (mvy != hint_expected[hint_beat].mvy) ||
              (enc_hint_x != hint_expected[hint_beat].x) || (enc_hint_y != hint_expected[hint_beat].y) ||
              (enc_hint_index != hint_beat) || (enc_hint_range != hint_range) ||
              (enc_hint_last != (hint_beat == hint_expected.size() - 1)))
            fail($sformatf("hint picture %0d block row %0d block %0d candidate %0d at R %0d: mv (%0d, %0d) window (%0d, %0d) index %0d range %0d last %0b, expected mv (%0d, %0d) window (%0d, %0d) last %0b",
                           p.pic, hint_row, hint_block, hint_beat, hint_range, mvx, mvy, enc_hint_x, enc_hint_y,
                           enc_hint_index, enc_hint_range, enc_hint_last, hint_expected[hint_beat].mvx,
                           hint_expected[hint_beat].mvy, hint_expected[hint_beat].x, hint_expected[hint_beat].y,
                           hint_beat == hint_expected.size() - 1));
          if (p.has_ref && (hint_range > 0) && ((mvy == hint_range) || (mvy == -hint_range)))
            hints_at_edge++;
        end
        if (enc_hint_last) begin
          if (hint_beat + 1 < hint_expected.size())
            fail($sformatf("hint list of picture %0d block row %0d block %0d ends after %0d of %0d candidates",
                           p.pic, hint_row, hint_block, hint_beat + 1, hint_expected.size()));
          entry.seq = hint_seq;
          entry.block_row = hint_row;
          entry.block = hint_block;
          entry.range = hint_range;
          entry.hints = hint_expected;
          hint_queue.push_back(entry);
          hint_beat = 0;
          if (hint_block == p.width / 16 - 1) begin
            hint_block = 0;
            if (hint_row == p.height / 16 - 1) begin
              hint_row = 0;
              hint_seq++;
              hint_row_present = -1;
              hint_prev_row_present = -1;
              hint_present_history.delete();
            end
            else begin
              hint_row++;
            end
          end
          else begin
            hint_block++;
          end
        end
        else begin
          hint_beat++;
        end
      end
    end
    enc_hint_ready <= models_on && chance(hint_ready_rate);
  endtask

  // Whether a block's hints come before a given block
  function automatic bit block_before(input block_hints_t entry, input int seq, input int block_row, input int block);
    if (entry.seq != seq)
      return entry.seq < seq;
    if (entry.block_row != block_row)
      return entry.block_row < block_row;
    return entry.block < block;
  endfunction

  // Request for the current pair
  function automatic request_t make_request(input int x, input int y);
    request_t r;
    r.seq = pair_seq;
    r.block_row = pair_row;
    r.pair = pair_index;
    r.x = x & 4095;
    r.y = y & 4095;
    r.verdict = judge_request(pics[pair_seq], pair_index, pair_row, r.x, r.y);
    r.accept_cycle = 0;
    r.measure = 0;
    r.burst = 0;
    r.late_rows = 0;
    r.turn = 0;
    return r;
  endfunction

  // A window inside the resident columns and the band of the current pair
  function automatic request_t resident_request();
    picture_t p;
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    p = pics[pair_seq];
    x_low = max2(0, 32 * (pair_index - 3));
    x_high = min2(p.width, 32 * (pair_index + 4)) - 32;
    y_low = max2(0, 16 * pair_row - BAND_ABOVE);
    y_high = min2(p.height, 16 * pair_row + 16 + BAND_BELOW) - 32;
    return make_request(x_low + random_below(x_high - x_low + 1), y_low + random_below(y_high - y_low + 1));
  endfunction

  // Directed requests around the edges of the columns, the band and the picture
  function automatic request_t directed_request();
    picture_t p;
    int x;
    int y;
    int Y;
    int kind;
    request_t r;
    p = pics[pair_seq];
    r = resident_request();
    x = r.x;
    y = r.y;
    Y = 16 * pair_row;
    kind = random_below(directed_edges ? 14 : 10);
    if (chance(band_bottom_rate))
      kind = 7;
    case (kind)
      0: x = 32 * (pair_index - 3) - 1 - random_below(8);
      1: x = 32 * (pair_index + 4) + 1 + random_below(31);
      2: x = 32 * (pair_index + 4);
      3: x = 32 * (pair_index + 5) + random_below(64);
      4: y = Y - BAND_ABOVE - 1 - random_below(4);
      5: y = Y + 16 + BAND_BELOW - 32 + 1 + random_below(4);
      6: y = Y - BAND_ABOVE;
      7: y = Y + 16 + BAND_BELOW - 32;
      8: begin
        x = random_below(p.width + 64);
        y = random_below(p.height + 64);
      end
      9: x = 32 * (pair_index + 3) + random_below(33);
      10: x = p.width - 32;
      11: x = p.width - 31 + random_below(4);
      12: y = p.height - 32;
      default: y = p.height - 31 + random_below(4);
    endcase
    if (x < 0)
      x = random_below(8);
    if (y < 0)
      y = random_below(8);
    return make_request(x, y);
  endfunction

  // Hints of the current pair into requests, with directed ones among them
  task automatic queue_pair_requests(input block_hints_t first, input block_hints_t second);
    request_t r;
    for (int n = 0; n < 2; n++) begin
      block_hints_t b;
      b = (n == 0) ? first : second;
      foreach (b.hints[k]) begin
        if (chance(hint_request_rate)) begin
          r = make_request(b.hints[k].x, b.hints[k].y);
          if (pics[pair_seq].has_ref && (r.verdict != WINDOW_SERVED))
            fail($sformatf("model: hinted window (%0d, %0d) is not served", r.x, r.y));
          request_queue.push_back(r);
        end
      end
    end
    for (int n = 0; n < directed_per_pair; n++)
      request_queue.push_back(directed_request());
    if (turn_pairs > 0)
      queue_turn_requests();
  endtask

  // Near both ends of a block row: one window across each two adjacent
  // columns held, and one across the last column and the column ahead
  task automatic queue_turn_requests();
    picture_t p;
    request_t r;
    int columns;
    int kind;
    int y_low;
    int y_high;
    p = pics[pair_seq];
    columns = p.width / 32;
    kind = 0;
    if ((pair_index >= columns - turn_pairs) && (pair_row < p.height / 16 - 1))
      kind = 1;
    if ((pair_index < turn_pairs) && (pair_row > 0))
      kind = 2;
    if (kind == 0)
      return;
    y_low = max2(0, 16 * pair_row - BAND_ABOVE);
    y_high = min2(p.height, 16 * pair_row + 16 + BAND_BELOW) - 32;
    for (int c = max2(0, pair_index - 3); c <= pair_index + 3; c++) begin
      r = make_request(32 * c + 1 + random_below(31), y_low + random_below(y_high - y_low + 1));
      r.turn = kind;
      request_queue.push_back(r);
    end
  endtask

  // Measured requests go alone, and the pair's own wait until they are done
  function automatic bit request_allowed();
    case (pair_state)
      PAIR_MEASURE_WAIT: return 0;
      PAIR_MEASURE_LATENCY: return request_queue[0].measure;
      PAIR_MEASURE_BURST: return request_queue[0].burst;
      default: return chance(req_rate);
    endcase
  endfunction

  // Encoder: pair sequencer, requests, window beats and done tokens
  task automatic window_step();
    block_hints_t first;
    block_hints_t second;
    request_t r;
    window_beat_t expected;
    picture_t p;
    int present;
    bit transfer;
    int latency;

    // window beats
    if (enc_win_valid && (window_queue.size() != 0) && (window_beat_index == 0) && !window_first_seen) begin
      window_first_seen = 1;
      if (window_queue[0].measure) begin
        latency = int'(cycle - 1 - window_queue[0].accept_cycle);
        first_row_max = max2(first_row_max, latency);
      end
    end
    if (enc_win_valid && enc_win_ready && models_on) begin
      last_progress = cycle;
      if (window_queue.size() == 0) begin
        fail("window beat without a request");
      end
      else begin
        r = window_queue[0];
        p = pics[r.seq];
        if (r.verdict == WINDOW_ERROR) begin
          if (!enc_win_error || !enc_win_last || (enc_win_rows != 0) || (enc_win_data != 0))
            fail($sformatf("request (%0d, %0d) at pair %0d block row %0d of picture %0d: error %0b last %0b rows %0d, expected an error beat",
                           r.x, r.y, r.pair, r.block_row, p.pic, enc_win_error, enc_win_last, enc_win_rows));
          windows_error++;
          void'(window_queue.pop_front());
          window_beat_index = 0;
          window_first_seen = 0;
        end
        else begin
          if (window_beat_index == 0) begin
            present = present_rows(p.ref_pic, p.height);
            if ((present < p.height) && (r.y + 32 > present))
              fail($sformatf("window (%0d, %0d) served with %0d rows present", r.x, r.y, present));
            if (vertical_range(present, p.height, r.block_row) < RANGE_FLOOR)
              fail($sformatf("window (%0d, %0d) served while R is below the floor", r.x, r.y));
            if (r.burst) begin
              if (burst_first < 0)
                burst_first = cycle;
            end
          end
          expected = window_beat(p.ref_pic, r.x, r.y, window_beat_index);
          if (enc_win_error || (enc_win_data != expected.data) || (enc_win_rows != expected.rows) ||
              (enc_win_last != expected.last))
            fail($sformatf("window (%0d, %0d) at pair %0d block row %0d of picture %0d beat %0d: error %0b rows %0d last %0b%s, expected rows %0d last %0b",
                           r.x, r.y, r.pair, r.block_row, p.pic, window_beat_index, enc_win_error, enc_win_rows,
                           enc_win_last, (enc_win_data != expected.data) ? " data differs" : "", expected.rows,
                           expected.last));
          if (expected.last || enc_win_last) begin
            windows_served++;
            if ((r.turn != 0) && (r.x % 32 != 0)) begin
              turn_windows++;
              turn_seen[r.seq] = turn_seen.exists(r.seq) ? (turn_seen[r.seq] | r.turn) : r.turn;
            end
            if (r.late_rows)
              windows_late++;
            if (r.burst) begin
              burst_last = cycle;
              burst_windows++;
            end
            void'(window_queue.pop_front());
            window_beat_index = 0;
            window_first_seen = 0;
          end
          else begin
            window_beat_index++;
          end
        end
      end
    end
    enc_win_ready <= models_on && (window_ready_override || chance(win_ready_rate));

    // requests
    transfer = enc_req_valid && enc_req_ready;
    if (transfer && (request_queue.size() == 0)) begin
      fail("request taken that the encoder did not offer");
    end
    else if (transfer) begin
      r = request_queue.pop_front();
      r.accept_cycle = cycle;
      p = pics[r.seq];
      r.late_rows = p.has_ref && (r.verdict == WINDOW_SERVED) &&
                    (present_rows(p.ref_pic, p.height) < min2(p.height, r.y + 32));
      window_queue.push_back(r);
    end

    // done tokens
    if (enc_done_ready && rst_n && checks_on && (cycle == last_request_cycle + 1))
      fail("enc_done_ready is 1 in the cycle after a request was taken");
    if (transfer)
      last_request_cycle = cycle;
    if (enc_done_valid && enc_done_ready) begin
      pairs_done++;
      last_progress = cycle;
      p = pics[pair_seq];
      if (pair_index == p.width / 32 - 1) begin
        pair_index = 0;
        if (pair_row == p.height / 16 - 1) begin
          pair_row = 0;
          pair_seq++;
        end
        else begin
          pair_row++;
        end
      end
      else begin
        pair_index++;
      end
      pair_state = (pair_seq > last_seq) ? PAIR_FINISHED : PAIR_HINTS;
      if ((pair_seq == trail_seq) && (pair_row == skip_rows) && (pair_index == 0)) begin
        p = pics[pair_seq];
        present = present_rows(p.ref_pic, p.height);
        if (present < 16 * skip_rows - BAND_ABOVE)
          trail_reached = 1;
        else
          fail($sformatf("window side entered block row %0d with %0d reference rows present, not fewer than the top of its band",
                         skip_rows, present));
        $display("window side at block row %0d of picture %0d with %0d reference rows present at %0.3f ns", skip_rows,
                 p.pic, present, $realtime);
        trail_cap = 0;
      end
    end

    if (models_on && synced) begin
      case (pair_state)
        PAIR_HINTS: begin
          // hints of pairs that were passed without them
          while ((hint_queue.size() != 0) && block_before(hint_queue[0], pair_seq, pair_row, 2 * pair_index))
            void'(hint_queue.pop_front());
          // Done tokens need no hints, so the encoder can pass the first block
          // rows of this picture and lead the reference by a whole band
          if ((pair_seq == trail_seq) && (pair_row < skip_rows)) begin
            p = pics[pair_seq];
            if (!trail_started && (present_rows(p.ref_pic, p.height) >= trail_rows) &&
                (trail_refills >= min2(p.width / 32, 5)) && (fs_queue.size() == 0) && (cycle - fs_idle_since > 100))
              trail_started = 1;
            if (trail_started)
              pair_state = PAIR_DONE;
          end
          else if (hint_queue.size() >= 2) begin
            first = hint_queue.pop_front();
            second = hint_queue.pop_front();
            if ((first.seq != pair_seq) || (first.block_row != pair_row) || (first.block != 2 * pair_index) ||
                (second.seq != pair_seq) || (second.block_row != pair_row) || (second.block != 2 * pair_index + 1))
              fail("hint blocks out of step with the encoder's pairs");
            if ((pair_seq == measure_seq) && (pair_row == measure_block_row) && (pair_index == measure_pair) &&
                !measured) begin
              measured = 1;
              sib_full = 1;
              pair_state = PAIR_MEASURE_WAIT;
            end
            else begin
              pair_state = PAIR_WINDOWS;
            end
            queue_pair_requests(first, second);
          end
        end
        PAIR_MEASURE_WAIT: begin
          // hold the pair's requests back until nothing contends
          p = pics[pair_seq];
          if ((window_queue.size() == 0) && !enc_req_valid && !transfer &&
              (present_rows(p.ref_pic, p.height) == p.height) && (cycle - fs_idle_since > 400) &&
              (cycle - sib_changed_cycle > 400)) begin
            window_ready_override = 1;
            measure_count = 0;
            pair_state = PAIR_MEASURE_LATENCY;
          end
        end
        PAIR_MEASURE_LATENCY: begin
          if ((window_queue.size() == 0) && !enc_req_valid && !transfer) begin
            if (measure_count == 8) begin
              for (int n = 0; n < 64; n++) begin
                r = resident_request();
                r.burst = 1;
                request_queue.push_front(r);
              end
              pair_state = PAIR_MEASURE_BURST;
            end
            else begin
              r = resident_request();
              r.measure = 1;
              request_queue.push_front(r);
              measure_count++;
            end
          end
        end
        PAIR_MEASURE_BURST: begin
          if (burst_windows == 64) begin
            window_cycles = real'(burst_last - burst_first + 1) / 64.0;
            window_ready_override = 0;
            sib_full = 0;
            pair_state = PAIR_WINDOWS;
          end
        end
        PAIR_WINDOWS: begin
          if ((request_queue.size() == 0) && (window_queue.size() == 0) && !enc_req_valid && !transfer) begin
            pair_state = PAIR_DONE;
          end
        end
        default: begin
        end
      endcase
    end

    // request and done ports
    if (!models_on || !synced) begin
      enc_req_valid <= 0;
      enc_req_x <= 12'(random32());
      enc_req_y <= 12'(random32());
      enc_done_valid <= 0;
      return;
    end
    enc_done_valid <= (pair_state == PAIR_DONE) && !(enc_done_valid && enc_done_ready);
    if (enc_req_valid && !transfer)
      return;
    if ((request_queue.size() != 0) && request_allowed()) begin
      enc_req_valid <= 1;
      enc_req_x <= 12'(request_queue[0].x);
      enc_req_y <= 12'(request_queue[0].y);
    end
    else begin
      enc_req_valid <= 0;
      enc_req_x <= 12'(random32());
      enc_req_y <= 12'(random32());
    end
  endtask

  // Everything that a core reset loses on the encoder side
  task automatic encoder_reset();
    synced = 0;
    request_queue.delete();
    window_queue.delete();
    hint_queue.delete();
    window_beat_index = 0;
    window_first_seen = 0;
    src_beat = 0;
    hint_beat = 0;
    pair_state = PAIR_IDLE;
    enc_req_valid <= 0;
    enc_done_valid <= 0;
    fs_expect_flush = 1;
    fs_flush_pending = 0;
    fs_checking = 1;
    fs_epoch++;
    fs_old_acks_at_reset = fs_old_acks_sent;
    fs_order_failed = 0;
    fs_flush_take_cycle = cycle + random_below(fs_flush_wait_max + 1);
  endtask

  always @(posedge clk) begin
    cycle++;
    core_monitor();
    hold_monitor();
    if (core_rise_clk && models_on)
      encoder_reset();
    if (!rst_n && (core_low_clk == 3))
      fs_checking = 0;
    sibling_step();
    frame_store_step();
    source_step();
    hint_step();
    window_step();
    if (models_on && !finishing && (cycle - last_progress > WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no progress for %0d cycles (luma picture %0d row %0d, records picture %0d index %0d, source picture %0d row %0d, hints picture %0d row %0d, pair picture %0d row %0d pair %0d state %0d, windows waiting %0d, requests queued %0d, refills queued %0d, synced %0b, restart luma %0d records %0d, luma_tready %0b mv_ready %0b)",
                     WATCHDOG_CYCLES, luma_seq, luma_row, mv_seq, mv_index, src_seq, src_row, hint_seq, hint_row,
                     pair_seq, pair_row, pair_index, pair_state, window_queue.size(), request_queue.size(),
                     fs_queue.size(), synced, luma_first_sop, mv_first_config, luma_tready, mv_ready));
      finish_run();
    end
  end

  always @(posedge dec_clk) begin
    dec_monitor();
    luma_step();
    mv_step();
  end

  // Run settings
  function automatic picture_t make_picture(input int seq, input int width, input int height, input bit has_ref,
                                            input int distance, input int scale);
    picture_t p;
    p.pic = (seq + 17 * seed) & 255;
    p.ref_pic = (p.pic - distance) & 255;
    p.has_ref = has_ref;
    p.width = width;
    p.height = height;
    p.scale_l0 = scale;
    p.dist_l0 = distance;
    p.scale_l1 = 4095 - scale;
    p.dist_l1 = distance + 1;
    return p;
  endfunction

  task automatic add_pictures(input int count, input int width, input int height);
    for (int i = 0; i < count; i++)
      pics.push_back(make_picture(pics.size(), width, height, 1, 1, 256));
  endtask

  task automatic configure();
    int n;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 7);
    if (rng_state == 0)
      rng_state = 1;
    dec_phase_ns = real'(random_below(909)) / 1000.0;
    case (test_name)
      "workload": begin
        add_pictures(4, 256, 96);
        directed_per_pair = 1;
        measure_seq = 1;
        measure_block_row = 2;
        measure_pair = 3;
      end
      "edges": begin
        pics.push_back(make_picture(0, 64, 32, 1, 1, 256));
        pics.push_back(make_picture(1, 64, 32, 1, 1, 4095));
        pics.push_back(make_picture(2, 3840, 32, 1, 1, 256));
        pics.push_back(make_picture(3, 64, 32, 1, 1, 0));
        directed_per_pair = 3;
        directed_edges = 1;
        hint_request_rate = 60;
      end
      "errors": begin
        pics.push_back(make_picture(0, 256, 64, 0, 1, 256));
        pics.push_back(make_picture(1, 256, 64, 1, 1, 256));
        pics.push_back(make_picture(2, 256, 64, 0, 1, 256));
        pics.push_back(make_picture(3, 256, 64, 1, 2, 512));
        directed_per_pair = 8;
        hint_request_rate = 50;
        fs_stale_rate = 25;
      end
      "full_height": begin
        pics.push_back(make_picture(0, 64, 2160, 1, 1, 256));
        pics.push_back(make_picture(1, 64, 2160, 1, 1, 320));
        sib_margin = 64;
        directed_per_pair = 1;
        hint_request_rate = 40;
        luma_rate = 100;
        mv_rate = 100;
        src_ready_rate = 100;
        hint_ready_rate = 100;
        win_ready_rate = 100;
        req_rate = 100;
        fs_req_ready_rate = 100;
        fs_data_rate = 100;
        fs_latency_max = 8;
        fs_stale_rate = 0;
      end
      "range": begin
        add_pictures(4, 128, 128);
        sib_step = 4;
        directed_per_pair = 3;
        band_bottom_rate = 40;
        win_ready_rate = 95;
        hint_ready_rate = 90;
        require_range_cover = 1;
      end
      "row_turn": begin
        // widths that are not a multiple of 256, each picture with its own
        // distance, and a narrow picture whose reference trails the window side
        pics.push_back(make_picture(0, 1920, 32, 1, 1, 256));
        pics.push_back(make_picture(1, 1920, 32, 1, 2, 512));
        pics.push_back(make_picture(2, 1440, 32, 1, 1, 128));
        pics.push_back(make_picture(3, 1440, 32, 1, 3, 768));
        pics.push_back(make_picture(4, 224, 128, 1, 1, 200));
        hint_ready_rate = 40;
        hint_request_rate = 50;
        directed_per_pair = 0;
        turn_pairs = 4;
        require_turns = 1;
        trail_seq = 4;
        trail_rows = 40;
        skip_rows = 6;
      end
      "core_reset": begin
        add_pictures(20, 128, 64);
        fs_latency_max = 60;
        fs_flush_wait_max = 150;
      end
      "dec_reset": begin
        add_pictures(10, 128, 64);
      end
      "release": begin
        // seed 15 numbers the first picture 255, so picture 0 follows it
        add_pictures(6, 64, 32);
      end
      "both_reset": begin
        add_pictures(90, 64, 32);
        directed_per_pair = 1;
      end
      "flush_reset": begin
        add_pictures(24, 128, 64);
        fs_latency_max = 60;
      end
      "stress": begin
        for (int i = 0; i < 8; i++)
          pics.push_back(make_picture(i, 64 * (1 + random_below(4)), 64, (i % 3) != 2, 1 + random_below(3),
                                      64 + random_below(700)));
        luma_rate = 40;
        mv_rate = 30;
        src_ready_rate = 35;
        hint_ready_rate = 30;
        win_ready_rate = 40;
        req_rate = 40;
        fs_req_ready_rate = 30;
        fs_data_rate = 40;
        fs_latency_max = 90;
        fs_stale_rate = 10;
        sib_step = 2;
        sib_interval = 9;
        directed_per_pair = 4;
        directed_edges = 1;
      end
      default: begin
        $display("unknown test %s", test_name);
        fail("unknown test");
        add_pictures(1, 64, 32);
      end
    endcase
    // stimulus changes that the checks must notice
    fs_keep_on_flush = $test$plusargs("fs_keep_on_flush");
    void'($value$plusargs("turn_pairs=%d", turn_pairs));
    void'($value$plusargs("trail_rows=%d", trail_rows));
    last_seq = pics.size() - 1;
    n = 0;
    foreach (pics[i])
      n += pics[i].width * pics[i].height / 256;
    $display("test %s seed %0d: %0d pictures, %0d blocks, clk %0.4f ns, dec_clk %0.3f ns, lanes %0d",
             test_name, seed, pics.size(), n, clk_period_ns, DEC_PERIOD_NS, LANES);
  endtask

  // Resets
  task automatic assert_core(input real length_ns);
    rst_n = 0;
    luma_first_sop = -1;
    mv_first_config = -1;
    core_resets++;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic assert_dec(input real length_ns);
    dec_rst_n = 0;
    dec_resets++;
    #(length_ns);
    dec_rst_n = 1;
  endtask

  task automatic assert_both(input real length_ns, input real skew_ns);
    rst_n = 0;
    luma_first_sop = -1;
    mv_first_config = -1;
    core_resets++;
    #(skew_ns);
    dec_rst_n = 0;
    dec_resets++;
    #(length_ns);
    rst_n = 1;
    #(skew_ns);
    dec_rst_n = 1;
  endtask

  // A point between two core clock edges, clear of both
  task automatic between_clk_edges();
    @(posedge clk);
    #((20 + random_below(clk_period_ps - 40)) * 1ps);
  endtask

  task automatic between_dec_edges();
    @(posedge dec_clk);
    #((20 + random_below(869)) * 1ps);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until the engine serves the picture that it restarted with
  task automatic wait_recovered(input int blocks);
    longint target;
    while (!synced)
      @(posedge clk);
    target = src_blocks + blocks;
    while ((src_blocks < target) && !finished())
      @(posedge clk);
  endtask

  function automatic bit finished();
    return (src_seq > last_seq) && (hint_seq > last_seq) && (pair_state == PAIR_FINISHED) && synced;
  endfunction

  // Core reset alone: in mid-refill, in mid-row, with a refill outstanding,
  // between a first luma beat and its configuration, and just before a commit edge
  task automatic core_reset_run();
    int s;
    wait_recovered(20);
    while (!((fs_queue.size() != 0) && (fs_beat > 0) && !fs_queue[0].flush))
      @(posedge clk);
    between_clk_edges();
    $display("core reset in mid-refill at %0.3f ns", $realtime);
    assert_core(RESET_MIN_NS);
    wait_recovered(20);

    while (!((luma_beat_index == pics[luma_seq].width / 16) && (luma_row % 16 == 7)))
      @(posedge dec_clk);
    between_dec_edges();
    $display("core reset in mid-row at %0.3f ns", $realtime);
    assert_core(RESET_MIN_NS + 3.0);
    wait_recovered(20);

    fs_latency_min = 80;
    fs_latency_max = 120;
    while (!((fs_queue.size() != 0) && (fs_beat == 0) && !fs_queue[0].flush))
      @(posedge clk);
    between_clk_edges();
    $display("core reset with a refill outstanding at %0.3f ns", $realtime);
    assert_core(RESET_MIN_NS);
    fs_latency_min = 4;
    fs_latency_max = 60;
    wait_recovered(20);

    s = max2(luma_seq, mv_seq) + 1;
    mv_hold_seq = s;
    while (!((luma_seq == s) && (luma_row == 2) && (mv_seq == s) && (mv_index == 0)))
      @(posedge dec_clk);
    between_dec_edges();
    $display("core reset between the first luma beat of picture %0d and its configuration at %0.3f ns", pics[s].pic, $realtime);
    assert_core(RESET_MIN_NS);
    mv_hold_seq = -1;
    wait_recovered(20);

    // just before an edge that takes a refill beat
    forever begin
      @(posedge clk);
      #1ps;
      if (fs_tvalid && fs_tready && fs_tlast && !fs_stale_beat)
        break;
    end
    #((clk_period_ps - 16) * 1ps);
    $display("core reset just before a refill commit edge at %0.3f ns", $realtime);
    assert_core(RESET_MIN_NS);
    wait_recovered(20);
  endtask

  task automatic wait_flush_taken();
    while (!fs_expect_flush)
      @(posedge clk);
    while (fs_expect_flush)
      @(posedge clk);
  endtask

  // Core resets in quick succession while the frame store holds back its
  // answers: a second reset while the engine waits for the flush acknowledge,
  // and a third after its first refill request
  task automatic back_to_back_run();
    wait_recovered(20);

    // first reset, with refill answers held
    fs_hold_data = 1;
    while (!((fs_queue.size() != 0) && !fs_queue[0].flush))
      @(posedge clk);
    wait_clk(10);
    fs_hold_ack = 1;
    dropping_reset("core reset with a refill answer held", "the flush after the first reset found no refill answer to drop");
    wait_clk(40);
    if ((fs_queue.size() != 1) || !fs_queue[0].flush || !fs_flush_pending)
      fail("the frame store does not hold the flush acknowledge alone before the second reset");

    // second reset while the engine waits for that acknowledge
    dropping_reset("second core reset with the flush acknowledge held",
                   "the flush after the second reset did not drop the earlier acknowledge");
    fs_hold_ack = 0;
    while (!((fs_refills_since_flush != 0) && !fs_flush_pending))
      @(posedge clk);
    wait_clk(10);

    // third reset after the first refill request
    dropping_reset("third core reset with the first refill answer held",
                   "the flush after the third reset found no refill answer to drop");
    fs_hold_data = 0;
    wait_recovered(20);

    // An acknowledge held for the flush before a reset may still be sent
    // until the frame store takes the new flush, and must not end it
    fs_hold_ack = 1;
    holding_reset("core reset with the flush acknowledge to be held");
    early_acknowledge("core reset, the earlier acknowledge sent before the new flush is taken");
    fs_req_block = 0;
    wait_flush_taken();

    // its own acknowledge comes late, once the engine could ask for refills
    while (!synced)
      @(posedge clk);
    wait_clk(300);
    fs_hold_ack = 0;
    wait_recovered(20);

    // Answers to refill requests from before a reset, sent while the new
    // flush waits on the request port: first all of them before the flush is
    // taken, then only some, so that the flush is taken with beats still in
    // the engine's input. The engine must drop every one and may ask for no
    // refill until its own acknowledge, which is held past the restart.
    released_answers_reset("core reset with refill answers held, all sent before the new flush is taken", 1);
    released_answers_reset("core reset with refill answers held, the new flush taken while they are sent", 0);
    wait_recovered(20);

    // An earlier acknowledge that crosses the pins one edge before the new
    // flush is taken is still inside the engine when its wait begins
    fs_hold_ack = 1;
    holding_reset("core reset with the flush acknowledge to be held");
    acknowledge_at_take("core reset, the earlier acknowledge sent one edge before the new flush is taken");
    wait_recovered(40);
  endtask

  // A core reset whose flush waits on the request port until the edge after
  // the one that carries the acknowledge held for the flush before
  task automatic acknowledge_at_take(input string what);
    longint acks;
    longint ack_cycle;
    int ready_rate;
    blocked_reset(what);
    wait_clk(20);

    // the request port opens as the acknowledge is offered, so the frame
    // store's ready rises just after the edge that takes the acknowledge
    acks = fs_acks_sent;
    ready_rate = fs_req_ready_rate;
    fs_req_ready_rate = 100;
    @(posedge clk);
    #1ps;
    fs_hold_ack = 0;
    forever begin
      @(posedge clk);
      #1ps;
      if (fs_tvalid && fs_tuser)
        break;
    end
    fs_req_block = 0;
    fs_hold_ack = 1;
    while (fs_acks_sent == acks)
      @(posedge clk);
    ack_cycle = cycle;
    wait_flush_taken();
    fs_req_ready_rate = ready_rate;
    $display("acknowledge of the earlier flush sent at cycle %0d, the new flush taken at cycle %0d", ack_cycle,
             fs_flush_cycle);
    if (fs_flush_cycle - ack_cycle != 1)
      fail($sformatf("the earlier acknowledge crossed at cycle %0d, not one edge before the flush taken at cycle %0d",
                     ack_cycle, fs_flush_cycle));

    late_acknowledge();
  endtask

  // A core reset while the frame store holds answers to refill requests,
  // which it sends while the new flush waits on the request port
  task automatic released_answers_reset(input string what, input bit all_sent);
    longint beats;
    longint dropped;
    int held;
    fs_hold_data = 1;
    while (!((fs_queue.size() != 0) && !fs_queue[0].flush))
      @(posedge clk);
    wait_clk(30);
    fs_hold_ack = 1;
    blocked_reset(what);
    held = fs_queue.size();
    beats = fs_beats_after_reset;
    fs_hold_data = 0;
    if (all_sent) begin
      while ((fs_queue.size() != 0) && !fs_queue[0].flush)
        @(posedge clk);
      wait_clk(20);
    end
    else begin
      while ((fs_beats_after_reset < beats + 3) && fs_expect_flush)
        @(posedge clk);
    end
    $display("%0d refill beats from before the reset sent by cycle %0d, %0d answers held, the new flush waiting on the request port",
             fs_beats_after_reset - beats, cycle, held);
    if (fs_beats_after_reset == beats)
      fail("no answer held from before the reset was sent while the new flush waited");
    if (!fs_expect_flush)
      fail("the frame store took the flush before the held answers were sent");
    dropped = fs_dropped;
    fs_req_block = 0;
    wait_flush_taken();
    if (!all_sent && (fs_dropped == dropped))
      fail("the new flush was taken with no held answer left to drop");

    late_acknowledge();
    wait_recovered(20);
  endtask

  // A core reset whose flush waits on the request port
  task automatic blocked_reset(input string what);
    fs_req_block = 1;
    between_clk_edges();
    $display("%s at %0.3f ns", what, $realtime);
    assert_core(RESET_MIN_NS);
    while (!(fs_req_valid && fs_req_flush))
      @(posedge clk);
  endtask

  // The flush's own acknowledge, held until the engine could ask for refills
  task automatic late_acknowledge();
    while (!synced)
      @(posedge clk);
    wait_clk(300);
    fs_hold_ack = 0;
  endtask

  // A core reset after which the frame store takes the flush and holds its acknowledge
  task automatic holding_reset(input string what);
    between_clk_edges();
    $display("%s at %0.3f ns", what, $realtime);
    assert_core(RESET_MIN_NS);
    wait_flush_taken();
    wait_clk(40);
  endtask

  // A core reset whose flush waits on the request port while the frame store
  // sends the acknowledge that it holds for the flush before
  task automatic early_acknowledge(input string what);
    longint acks;
    blocked_reset(what);
    acks = fs_acks_sent;
    fs_hold_ack = 0;
    while (fs_acks_sent == acks)
      @(posedge clk);
    $display("acknowledge of the earlier flush sent at cycle %0d, the new flush waiting on the request port", cycle);
    fs_hold_ack = 1;
    wait_clk(20);
    if (!fs_expect_flush)
      fail("the frame store took the flush before the earlier acknowledge was sent");
  endtask

  // A core reset whose flush must find something held to drop
  task automatic dropping_reset(input string what, input string nothing_dropped);
    longint dropped;
    dropped = fs_dropped;
    between_clk_edges();
    $display("%s at %0.3f ns", what, $realtime);
    assert_core(RESET_MIN_NS);
    wait_flush_taken();
    if (fs_dropped == dropped)
      fail(nothing_dropped);
  endtask

  // Decoder reset alone: in mid-row, with beats in the crossing, with the last
  // beats of a row in flight, and just before the edge that takes a row's last beat
  task automatic dec_reset_run();
    wait_recovered(12);
    test_mode_run();
    while (!((luma_beat_index == 5) && (luma_row % 16 == 3)))
      @(posedge dec_clk);
    between_dec_edges();
    $display("decoder reset in mid-row at %0.3f ns", $realtime);
    assert_dec(RESET_MIN_NS);
    wait_recovered(12);

    forever begin
      @(posedge dec_clk);
      if (luma_tvalid && luma_tready && (luma_beat_index >= 3))
        break;
    end
    #30ps;
    $display("decoder reset with beats in the crossing at %0.3f ns", $realtime);
    assert_dec(RESET_MIN_NS);
    wait_recovered(12);

    forever begin
      @(posedge dec_clk);
      if (luma_tvalid && luma_tready && luma_tlast)
        break;
    end
    #25ps;
    $display("decoder reset with the last beats of a row in flight at %0.3f ns", $realtime);
    assert_dec(RESET_MIN_NS);
    wait_recovered(12);

    forever begin
      @(posedge dec_clk);
      #1ps;
      if (luma_tvalid && luma_tready && luma_tlast)
        break;
    end
    #894ps;
    $display("decoder reset just before the edge that takes a last beat at %0.3f ns", $realtime);
    assert_dec(RESET_MIN_NS);
    wait_recovered(12);

    forever begin
      @(posedge dec_clk);
      #1ps;
      if (mv_valid && mv_ready)
        break;
    end
    #890ps;
    $display("decoder reset just before the edge that takes a record at %0.3f ns", $realtime);
    assert_dec(RESET_MIN_NS);
    wait_recovered(12);
  endtask

  // Test mode: traffic with both reset inputs high, then each reset acting at
  // once. The mode is left while the reset input is still low, so the release
  // goes through the synchronizers as in functional operation.
  task automatic test_mode_run();
    longint luma_before;
    longint mv_before;
    longint core_before;
    between_dec_edges();
    test_mode = 1;
    $display("test mode with both resets high from %0.3f ns", $realtime);
    luma_before = luma_beats;
    mv_before = mv_records;
    core_before = src_blocks + hint_beats;
    wait_clk(800);
    if ((luma_beats == luma_before) && (mv_records == mv_before))
      fail("no luma beat or record taken in test mode with both resets high");
    if (src_blocks + hint_beats == core_before)
      fail("no source block or hint in test mode with both resets high");

    between_dec_edges();
    $display("decoder reset in test mode at %0.3f ns", $realtime);
    dec_rst_n = 0;
    dec_resets++;
    #1ps;
    if (luma_tready || mv_ready)
      fail($sformatf("decoder port ready before any edge of a decoder reset in test mode: luma_tready %0b mv_ready %0b",
                     luma_tready, mv_ready));
    #(RESET_MIN_NS);
    test_mode = 0;
    #1ns;
    dec_rst_n = 1;
    wait_recovered(12);

    between_clk_edges();
    test_mode = 1;
    wait_clk(200);
    between_clk_edges();
    $display("core reset in test mode at %0.3f ns", $realtime);
    rst_n = 0;
    luma_first_sop = -1;
    mv_first_config = -1;
    core_resets++;
    #1ps;
    if (fs_req_valid || fs_tready || sib_ready || enc_req_ready || enc_win_valid || enc_done_ready ||
        enc_src_valid || enc_hint_valid || enc_rel_ready || luma_tready || mv_ready)
      fail($sformatf("port handshake active before any edge of a core reset in test mode: fs_req_valid %0b fs_tready %0b sib_ready %0b enc_req_ready %0b enc_win_valid %0b enc_done_ready %0b enc_src_valid %0b enc_hint_valid %0b enc_rel_ready %0b luma_tready %0b mv_ready %0b",
                     fs_req_valid, fs_tready, sib_ready, enc_req_ready, enc_win_valid, enc_done_ready,
                     enc_src_valid, enc_hint_valid, enc_rel_ready, luma_tready, mv_ready));
    #(RESET_MIN_NS);
    test_mode = 0;
    #1ns;
    rst_n = 1;
    wait_recovered(12);
  endtask

  // A picture released whole by the next picture's token before any of its
  // successor's rows arrive: at picture 0 after picture 255, the first
  // picture since reset, and at 128 committed rows
  task automatic release_run();
    int boundaries[2];
    int s;
    longint start;
    boundaries[0] = 1;
    boundaries[1] = 4;
    foreach (boundaries[i]) begin
      s = boundaries[i];
      luma_hold_seq = s;
      release_later_seq = s - 1;
      while (!((src_seq >= s) && (release_queue.size() == 0) && release_known &&
               (release_latest.pic == pics[s].pic)))
        @(posedge clk);
      wait_clk(100);
      $display("picture %0d released by a token of picture %0d, its luma held until %0.3f ns", pics[s - 1].pic,
               pics[s].pic, $realtime);
      luma_hold_seq = -1;
      release_later_seq = -1;
      start = cycle;
      while ((luma_seq == s) && !luma_finished && (cycle - start < 4000))
        @(posedge clk);
      if (luma_seq == s)
        fail($sformatf("luma of picture %0d not taken after picture %0d was released", pics[s].pic,
                       pics[s - 1].pic));
    end
  endtask

  // Both resets at the minimum length, stepped through a luma beat's crossing
  task automatic both_reset_run();
    for (int step = 0; step < 12; step++) begin
      wait_recovered(6);
      forever begin
        @(posedge dec_clk);
        if (luma_tvalid && luma_tready)
          break;
      end
      #((5 + step * 380) * 1ps);
      $display("both resets %0d ps after a luma beat was taken, at %0.3f ns", 5 + step * 380, $realtime);
      assert_both(RESET_MIN_NS, 0.0);
    end
    wait_recovered(6);
  endtask

  // Each reset between edges while every channel has a transfer pending
  task automatic reset_pending_run();
    for (int kind = 0; kind < 6; kind++) begin
      wait_recovered(16);
      src_ready_rate = 0;
      hint_ready_rate = 0;
      win_ready_rate = 0;
      wait_clk(60);
      if (kind % 3 == 0) begin
        between_clk_edges();
        $display("core reset with transfers pending at %0.3f ns", $realtime);
        assert_core(RESET_MIN_NS);
      end
      else if (kind % 3 == 1) begin
        between_dec_edges();
        $display("decoder reset with transfers pending at %0.3f ns", $realtime);
        src_ready_rate = 80;
        hint_ready_rate = 70;
        win_ready_rate = 85;
        assert_dec(RESET_MIN_NS);
      end
      else begin
        between_clk_edges();
        $display("both resets with transfers pending at %0.3f ns", $realtime);
        assert_both(RESET_MIN_NS, real'(random_below(900)) / 1000.0);
      end
      src_ready_rate = 80;
      hint_ready_rate = 70;
      win_ready_rate = 85;
    end
  endtask

  // Reference lagging to the floor and back: R = 40 short of the last row,
  // R = 16, then a sibling that reports each block row's band late
  task automatic range_run();
    int row;
    sib_margin = 56;
    while (!((hint_seq == 1) && synced))
      @(posedge clk);
    $display("range held at the floor from %0.3f ns", $realtime);
    sib_margin = 32;
    while (!(hint_seq == 2))
      @(posedge clk);
    $display("reference lagging behind the encoder from %0.3f ns", $realtime);
    sib_follow_pair = 1;
    sib_margin = 48;
    while (pair_seq < 2)
      @(posedge clk);
    while (pair_seq == 2) begin
      row = pair_row;
      sib_margin = 48;
      wait_clk(400);
      sib_margin = 56;
      while ((pair_seq == 2) && (pair_row == row))
        @(posedge clk);
    end
    $display("reference back at full range from %0.3f ns", $realtime);
    sib_follow_pair = 0;
    sib_margin = 96;
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("luma beats %0d, records %0d, source blocks %0d, hint beats %0d, pairs %0d, windows served %0d, error %0d, late %0d, refills %0d, stale beats %0d, core resets %0d, decoder resets %0d",
             luma_beats, mv_records, src_blocks, hint_beats, pairs_done, windows_served, windows_error,
             windows_late, fs_requests, fs_stale_sent, core_resets, dec_resets);
    $display("hints at R = 16: %0d, at R = 40: %0d, at the range edge: %0d; ranges fixed exactly: %0d; refill beats from before a reset: %0d",
             hints_at_floor, hints_at_full, hints_at_edge, hint_range_exact, fs_beats_after_reset);
    $display("responses dropped by a flush: %0d, flush acknowledges sent: %0d, of them after a later reset: %0d; windows across a row turn: %0d",
             fs_dropped, fs_acks_sent, fs_old_acks_sent, turn_windows);
    if (measure_seq >= 0) begin
      if (!measured || (burst_windows < 64) || (first_row_max < 0)) begin
        fail("workload measurement did not run");
      end
      else begin
        $display("FIGURE first_row_cycles %0d", first_row_max);
        $display("FIGURE window_cycles %0.3f", window_cycles);
        $display("FIGURE lanes %0d", LANES);
        if (first_row_max > 7)
          fail($sformatf("first row after %0d cycles, limit 7", first_row_max));
        if (window_cycles > real'(WIN_BEATS))
          fail($sformatf("%0.3f cycles a window back to back, expected %0d", window_cycles, WIN_BEATS));
      end
    end
    if ((errors == 0) && require_range_cover) begin
      if ((hints_at_floor == 0) || (hints_at_full == 0) || (hints_at_edge == 0) || (windows_late == 0))
        fail("range run did not reach R = 16, R = 40, a candidate at the range edge and a late window");
    end
    if (require_turns)
      foreach (pics[i])
        if ((pics[i].height > 16) && (!turn_seen.exists(i) || (turn_seen[i] != 3)))
          fail($sformatf("no window across two columns at both sides of a block-row turn of picture %0d (%0d wide)",
                         pics[i].pic, pics[i].width));
    if ((trail_seq >= 0) && !trail_reached)
      fail("the window side never led the reference by a whole band");
    if ((errors == 0) && !scenario_done)
      fail("the run ended before its resets were all applied");
    if ((errors == 0) && (windows_served == 0))
      fail("no window was served");
    $display("cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Run
  bit run_started = 0;

  // The design's assertions judge state only once reset has acted
  initial begin
    $assertoff;
    configure();
    if (!$test$plusargs("reset_at_zero"))
      #((3 + random_below(5)) * 1ns);
    rst_n = 0;
    dec_rst_n = 0;
    core_resets++;
    dec_resets++;
    #(RESET_MIN_NS / 2.0);
    models_on = 1;
    checks_on = 1;
    last_progress = cycle;
    $asserton;
    #(RESET_MIN_NS / 2.0);
    rst_n = 1;
    dec_rst_n = 1;
    run_started = 1;
    case (test_name)
      "core_reset": core_reset_run();
      "dec_reset": dec_reset_run();
      "both_reset": begin
        both_reset_run();
        reset_pending_run();
      end
      "flush_reset": back_to_back_run();
      "range": range_run();
      "release": release_run();
      default: begin
      end
    endcase
    scenario_done = 1;
  end

  initial begin
    wait (run_started);
    while (!finished() && (errors < MAX_ERRORS))
      @(posedge clk);
    finish_run();
  end

endmodule
