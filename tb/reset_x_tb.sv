// Four-state reset test of the control outputs
// Nothing is initialized: every register and memory word starts unknown.
module tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF = 355;
  localparam int DEC_HALF = 455;
  localparam int DEC_PERIOD = 2 * DEC_HALF;
  // The interface's minimum reset length, 16 decoder cycles
  localparam int RESET_LENGTH = 16 * DEC_PERIOD;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 2500;
  localparam int MAX_MESSAGES = 20;

  // Test picture: 64 by 32, reference picture 0, all rows reported
  localparam int WIDTH = 64;
  localparam int HEIGHT = 32;
  localparam int PIC = 1;
  localparam int REF_PIC = 0;
  localparam int LUMA_BEATS = HEIGHT * WIDTH / 8;
  localparam int ROW_BEATS = WIDTH / 8;
  localparam int RECORDS = 1 + (HEIGHT / 8) * (WIDTH / 16);
  localparam int BROWS = HEIGHT / 16;
  localparam int PAIRS = WIDTH / 32;
  localparam int SRC_BROW_BEATS = (WIDTH / 16) * 16;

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
  logic [rse_pkg::LANES*256-1:0] enc_win_data;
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

  rse dut (.*);

  // Edges of each clock so far, and the edge counts at reset changes
  int core_edges = 0;
  int dec_edges = 0;
  int core_fall_at_core = -1;
  int core_rise_at_core = -1;
  int core_fall_at_dec = -1;
  int core_rise_at_dec = -1;
  int dec_fall_at_dec = -1;
  int dec_rise_at_dec = -1;
  int core_defined_from = -1;
  int dec_defined_from = -1;

  int checks = 0;
  int failures = 0;
  bit traffic = 0;
  string run_case;

  // In a netlist with its scan chains, scan_out carries the last register of
  // each chain, which the function leaves without reset
  bit stitched = $test$plusargs("stitched");

  // Failures past the first few are only counted
  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_MESSAGES)
      $error("%0t: %s", $time, message);
  endtask

  task automatic expect_known(input string name, input logic [1279:0] value, input int width);
    logic [1279:0] mask;
    mask = (width >= 1280) ? '1 : ((1280'd1 << width) - 1);
    checks++;
    assert (!$isunknown(value & mask)) else fail($sformatf("%s is unknown (%0h)", name, value & mask));
  endtask

  task automatic expect_zero(input string name, input logic [1279:0] value, input int width);
    logic [1279:0] mask;
    mask = (width >= 1280) ? '1 : ((1280'd1 << width) - 1);
    checks++;
    assert ((value & mask) === '0) else fail($sformatf("%s is %0h, not 0", name, value & mask));
  endtask

  // A port is closed from the third edge after its reset falls to the second
  // edge after it rises
  function automatic bit closed(input int edge_number, input int fall_at, input int rise_at);
    if (fall_at < 0)
      return 0;
    if (edge_number < fall_at + 3)
      return 0;
    return (rise_at < fall_at) || (edge_number <= rise_at + 2);
  endfunction

  // Outputs as they stand just before a rising edge of clk
  task automatic check_core(input int edge_number);
    bit in_reset;
    if (core_defined_from < 0 || edge_number < core_defined_from)
      return;
    in_reset = closed(edge_number, core_fall_at_core, core_rise_at_core);
    expect_known("fs_req_valid", fs_req_valid, 1);
    expect_known("fs_req_flush", fs_req_flush, 1);
    expect_known("fs_tready", fs_tready, 1);
    expect_known("sib_ready", sib_ready, 1);
    expect_known("enc_req_ready", enc_req_ready, 1);
    expect_known("enc_win_valid", enc_win_valid, 1);
    expect_known("enc_done_ready", enc_done_ready, 1);
    expect_known("enc_src_valid", enc_src_valid, 1);
    expect_known("enc_hint_valid", enc_hint_valid, 1);
    expect_known("enc_rel_ready", enc_rel_ready, 1);
    if (!stitched)
      expect_zero("scan_out", scan_out, 32);
    if (in_reset) begin
      expect_zero("fs_req_valid in reset", fs_req_valid, 1);
      expect_zero("fs_tready in reset", fs_tready, 1);
      expect_zero("sib_ready in reset", sib_ready, 1);
      expect_zero("enc_req_ready in reset", enc_req_ready, 1);
      expect_zero("enc_win_valid in reset", enc_win_valid, 1);
      expect_zero("enc_done_ready in reset", enc_done_ready, 1);
      expect_zero("enc_src_valid in reset", enc_src_valid, 1);
      expect_zero("enc_hint_valid in reset", enc_hint_valid, 1);
      expect_zero("enc_rel_ready in reset", enc_rel_ready, 1);
    end
    // Payloads: known, and 0 without their valid
    if (fs_req_valid !== 1'b1) begin
      expect_zero("fs_req_flush without fs_req_valid", fs_req_flush, 1);
      expect_zero("fs_req_pic without fs_req_valid", fs_req_pic, 8);
      expect_zero("fs_req_col without fs_req_valid", fs_req_col, 7);
      expect_zero("fs_req_row without fs_req_valid", fs_req_row, 12);
      expect_zero("fs_req_count without fs_req_valid", fs_req_count, 7);
      expect_zero("fs_req_tag without fs_req_valid", fs_req_tag, 4);
    end else begin
      expect_known("fs_req_pic", fs_req_pic, 8);
      expect_known("fs_req_col", fs_req_col, 7);
      expect_known("fs_req_row", fs_req_row, 12);
      expect_known("fs_req_count", fs_req_count, 7);
      expect_known("fs_req_tag", fs_req_tag, 4);
    end
    if (enc_win_valid !== 1'b1) begin
      expect_zero("enc_win_data without enc_win_valid", enc_win_data, $bits(enc_win_data));
      expect_zero("enc_win_rows without enc_win_valid", enc_win_rows, 3);
      expect_zero("enc_win_last without enc_win_valid", enc_win_last, 1);
      expect_zero("enc_win_error without enc_win_valid", enc_win_error, 1);
    end else begin
      expect_known("enc_win_data", enc_win_data, $bits(enc_win_data));
      expect_known("enc_win_rows", enc_win_rows, 3);
      expect_known("enc_win_last", enc_win_last, 1);
      expect_known("enc_win_error", enc_win_error, 1);
    end
    if (enc_src_valid !== 1'b1) begin
      expect_zero("enc_src_data without enc_src_valid", enc_src_data, 128);
      expect_zero("enc_src_last without enc_src_valid", enc_src_last, 1);
    end else begin
      expect_known("enc_src_data", enc_src_data, 128);
      expect_known("enc_src_last", enc_src_last, 1);
    end
    if (enc_hint_valid !== 1'b1) begin
      expect_zero("enc_hint_mvx without enc_hint_valid", enc_hint_mvx, 8);
      expect_zero("enc_hint_mvy without enc_hint_valid", enc_hint_mvy, 7);
      expect_zero("enc_hint_x without enc_hint_valid", enc_hint_x, 12);
      expect_zero("enc_hint_y without enc_hint_valid", enc_hint_y, 12);
      expect_zero("enc_hint_index without enc_hint_valid", enc_hint_index, 3);
      expect_zero("enc_hint_range without enc_hint_valid", enc_hint_range, 6);
      expect_zero("enc_hint_last without enc_hint_valid", enc_hint_last, 1);
    end else begin
      expect_known("enc_hint_mvx", enc_hint_mvx, 8);
      expect_known("enc_hint_mvy", enc_hint_mvy, 7);
      expect_known("enc_hint_x", enc_hint_x, 12);
      expect_known("enc_hint_y", enc_hint_y, 12);
      expect_known("enc_hint_index", enc_hint_index, 3);
      expect_known("enc_hint_range", enc_hint_range, 6);
      expect_known("enc_hint_last", enc_hint_last, 1);
    end
  endtask

  // Outputs as they stand just before a rising edge of dec_clk
  task automatic check_dec(input int edge_number);
    bit in_reset;
    in_reset = closed(edge_number, core_fall_at_dec, core_rise_at_dec)
        || closed(edge_number, dec_fall_at_dec, dec_rise_at_dec);
    if (in_reset) begin
      expect_zero("luma_tready in reset", luma_tready, 1);
      expect_zero("mv_ready in reset", mv_ready, 1);
    end else if (dec_defined_from >= 0 && edge_number >= dec_defined_from) begin
      expect_known("luma_tready", luma_tready, 1);
      expect_known("mv_ready", mv_ready, 1);
    end
  endtask

  // Traffic state
  int luma_index = 0;
  int record_index = 0;
  int src_beats = 0;
  int hints = 0;
  int windows = 0;
  int window_beats = 0;
  int dones = 0;
  int released_brows = 0;
  int released_rows = 0;
  int flushes = 0;
  int refills = 0;
  bit sib_sent = 0;
  bit window_open = 0;
  int fs_queue_tag[$];
  int fs_queue_beats[$];
  bit fs_queue_flush[$];
  int fs_beat = 0;

  // Handshakes seen before the current edge
  struct {
    bit flush;
    int tag;
    int count;
  } fs_req_taken;
  bit luma_fire;
  bit mv_fire;
  bit fs_req_fire;
  bit fs_fire;
  bit sib_fire;
  bit req_fire;
  bit win_fire;
  bit win_last_fire;
  bit done_fire;
  bit src_fire;
  bit hint_fire;
  bit rel_fire;

  function automatic logic [127:0] config_packet();
    logic [127:0] packet;
    packet = '0;
    packet[127] = 1'b1;
    packet[7:0] = 8'(PIC);
    packet[15:8] = 8'(REF_PIC);
    packet[16] = 1'b1;
    packet[23:17] = 7'(WIDTH / 32);
    packet[31:24] = 8'(HEIGHT / 16);
    packet[43:32] = 12'd256;
    packet[51:44] = 8'd1;
    return packet;
  endfunction

  // Decoder side: the picture's luma and records, in order
  task automatic drive_dec();
    if (luma_fire)
      luma_index++;
    if (mv_fire)
      record_index++;
    if (!traffic)
      return;
    luma_tvalid = (luma_index < LUMA_BEATS);
    luma_tdata = {8{10'(luma_index)}};
    luma_tlast = (luma_index % ROW_BEATS) == ROW_BEATS - 1;
    luma_tuser = (luma_index == 0) ? {8'(PIC), 1'b1} : '0;
    mv_valid = (record_index < RECORDS);
    mv_data = (record_index == 0) ? config_packet() : '0;
  endtask

  // Core side: frame store, sibling and encoder
  task automatic drive_core();
    if (fs_req_fire) begin
      fs_queue_flush.push_back(fs_req_taken.flush);
      fs_queue_tag.push_back(fs_req_taken.tag);
      fs_queue_beats.push_back(fs_req_taken.flush ? 1 : 2 * fs_req_taken.count);
      if (fs_req_taken.flush)
        flushes++;
      else
        refills++;
    end
    if (fs_fire) begin
      fs_beat++;
      if (fs_beat == fs_queue_beats[0]) begin
        fs_beat = 0;
        void'(fs_queue_flush.pop_front());
        void'(fs_queue_tag.pop_front());
        void'(fs_queue_beats.pop_front());
      end
    end
    if (sib_fire)
      sib_sent = 1;
    if (src_fire) begin
      src_beats++;
      if (src_beats % SRC_BROW_BEATS == 0)
        released_brows = src_beats / SRC_BROW_BEATS;
    end
    if (hint_fire)
      hints++;
    if (req_fire)
      window_open = 1;
    if (win_fire)
      window_beats++;
    if (win_last_fire) begin
      window_open = 0;
      windows++;
    end
    if (done_fire)
      dones++;
    if (!traffic)
      return;

    // Readies are held low through the resets, so gated heads see no edge
    // unless reset opens their gates
    fs_req_ready = 1;
    enc_win_ready = 1;
    enc_src_ready = 1;
    enc_hint_ready = 1;

    fs_tvalid = (fs_queue_tag.size() != 0);
    fs_tid = (fs_queue_tag.size() != 0) ? 4'(fs_queue_tag[0]) : '0;
    fs_tuser = (fs_queue_flush.size() != 0) && fs_queue_flush[0];
    fs_tlast = (fs_queue_beats.size() != 0) && (fs_beat == fs_queue_beats[0] - 1);
    fs_tdata = fs_tvalid ? {8{16'(fs_beat + 1)}} : '0;

    sib_valid = !sib_sent;
    sib_pic = 8'(REF_PIC);
    sib_rows = 12'(HEIGHT);

    // Rows are released a block row at a time, once its blocks are out
    if (rel_fire)
      released_rows = enc_rel_rows;
    if (!enc_rel_valid || rel_fire) begin
      enc_rel_valid = (16 * released_brows > released_rows);
      enc_rel_pic = 8'(PIC);
      enc_rel_rows = 12'(16 * released_brows);
    end

    // One window request and one done token for each pair
    enc_req_valid = !window_open && !req_fire && (windows == dones) && (dones < BROWS * PAIRS)
        && !enc_done_valid;
    enc_req_x = 12'(32 * (dones % PAIRS));
    enc_req_y = '0;
    enc_done_valid = !window_open && (windows > dones) && !done_fire;
  endtask

  // Clocks; the checks sample just before each rising edge
  initial begin
    forever begin
      #(CLK_HALF - 20);
      check_core(core_edges + 1);
      fs_req_fire = (fs_req_valid === 1'b1) && fs_req_ready;
      fs_req_taken = '{flush: fs_req_flush, tag: fs_req_tag, count: fs_req_count};
      fs_fire = fs_tvalid && (fs_tready === 1'b1);
      sib_fire = sib_valid && (sib_ready === 1'b1);
      req_fire = enc_req_valid && (enc_req_ready === 1'b1);
      win_fire = (enc_win_valid === 1'b1) && enc_win_ready;
      win_last_fire = win_fire && (enc_win_last === 1'b1);
      done_fire = enc_done_valid && (enc_done_ready === 1'b1);
      src_fire = (enc_src_valid === 1'b1) && enc_src_ready;
      hint_fire = (enc_hint_valid === 1'b1) && enc_hint_ready;
      rel_fire = enc_rel_valid && (enc_rel_ready === 1'b1);
      #20;
      clk = 1;
      core_edges++;
      #20;
      drive_core();
      #(CLK_HALF - 20);
      clk = 0;
    end
  end

  initial begin
    forever begin
      #(DEC_HALF - 20);
      check_dec(dec_edges + 1);
      luma_fire = luma_tvalid && (luma_tready === 1'b1);
      mv_fire = mv_valid && (mv_ready === 1'b1);
      #20;
      dec_clk = 1;
      dec_edges++;
      #20;
      drive_dec();
      #(DEC_HALF - 20);
      dec_clk = 0;
    end
  end

  // The design's own assertions wait for the resets to take hold
  initial begin
    $assertoff(0, dut);
    wait (core_defined_from >= 0 && dec_defined_from >= 0);
    wait (core_edges >= core_defined_from - 1 && dec_edges >= dec_defined_from - 1);
    $asserton(0, dut);
  end

  // Reset inputs, asynchronous to both clocks
  task automatic core_reset_fall();
    rst_n = 0;
    core_fall_at_core = core_edges;
    core_fall_at_dec = dec_edges;
    if (core_defined_from < 0)
      core_defined_from = core_edges + 3;
    if (dec_defined_from < 0)
      dec_defined_from = dec_edges + 3;
  endtask

  task automatic core_reset_rise();
    rst_n = 1;
    core_rise_at_core = core_edges;
    core_rise_at_dec = dec_edges;
  endtask

  task automatic dec_reset_fall();
    dec_rst_n = 0;
    dec_fall_at_dec = dec_edges;
  endtask

  // A lone decoder reset drops the partial row; the decoder resumes at its start
  task automatic dec_reset_rise();
    dec_rst_n = 1;
    dec_rise_at_dec = dec_edges;
    luma_index = luma_index - luma_index % ROW_BEATS;
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", run_case))
      run_case = "both";
    $display("reset_x: case %s", run_case);
    #100;
    case (run_case)
      "both": begin
        core_reset_fall();
        dec_reset_fall();
        #(RESET_LENGTH);
        core_reset_rise();
        dec_reset_rise();
      end
      // Decoder reset first, then a lone core reset
      "core": begin
        dec_reset_fall();
        #(RESET_LENGTH);
        dec_reset_rise();
        #(4 * DEC_PERIOD + 37);
        core_reset_fall();
        #(RESET_LENGTH);
        core_reset_rise();
      end
      // Both resets, then a lone decoder reset inside a row during traffic
      "dec": begin
        core_reset_fall();
        dec_reset_fall();
        #(RESET_LENGTH);
        core_reset_rise();
        dec_reset_rise();
      end
      default: begin
        $error("unknown case %s", run_case);
        $finish;
      end
    endcase
    wait_core_cycles(IDLE_CYCLES);
    traffic = 1;
    if (run_case == "dec") begin
      for (int cycle = 0; cycle < TRAFFIC_CYCLES && luma_index < 3 * ROW_BEATS + 3; cycle++)
        @(posedge clk);
      if (luma_index < 3 * ROW_BEATS + 3)
        fail("luma stopped before the decoder reset");
      #(DEC_PERIOD / 3);
      $display("reset_x: decoder reset at %0t after %0d luma beats and %0d records", $time, luma_index,
               record_index);
      dec_reset_fall();
      #(RESET_LENGTH);
      dec_reset_rise();
    end
    wait_core_cycles(TRAFFIC_CYCLES);
    $display("reset_x: traffic luma %0d of %0d, records %0d of %0d, flushes %0d, refill requests %0d",
             luma_index, LUMA_BEATS, record_index, RECORDS, flushes, refills);
    $display("reset_x: traffic source beats %0d, hints %0d, windows %0d (%0d beats), done tokens %0d",
             src_beats, hints, windows, window_beats, dones);
    if (core_defined_from < 0)
      fail("no core reset was applied");
    $display("reset_x: %0d checks, %0d failed", checks, failures);
    if (failures > 0) begin
      $display("reset_x: FAIL");
      $error("%0d checks failed", failures);
    end else
      $display("reset_x: PASS");
    $finish;
  end

endmodule
