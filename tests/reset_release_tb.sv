// Core reset releases with the core's own synchronizer one edge late
module reset_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;

  // Ports
  logic clk;
  logic rst_n = 0;
  logic dec_clk;
  logic dec_rst_n = 0;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic luma_tvalid;
  logic luma_tready;
  logic [79:0] luma_tdata;
  logic luma_tlast;
  logic [8:0] luma_tuser;
  logic mv_valid;
  logic mv_ready;
  logic [127:0] mv_data;
  logic fs_req_valid;
  logic fs_req_ready;
  logic fs_req_flush;
  logic [7:0] fs_req_pic;
  logic [6:0] fs_req_col;
  logic [11:0] fs_req_row;
  logic [6:0] fs_req_count;
  logic [3:0] fs_req_tag;
  logic fs_tvalid;
  logic fs_tready;
  logic [127:0] fs_tdata;
  logic [3:0] fs_tid;
  logic fs_tlast;
  logic fs_tuser;
  logic sib_valid;
  logic sib_ready;
  logic [7:0] sib_pic;
  logic [11:0] sib_rows;
  logic enc_req_valid;
  logic enc_req_ready;
  logic [11:0] enc_req_x;
  logic [11:0] enc_req_y;
  logic enc_win_valid;
  logic enc_win_ready;
  logic [LANES*256-1:0] enc_win_data;
  logic [2:0] enc_win_rows;
  logic enc_win_last;
  logic enc_win_error;
  logic enc_done_valid;
  logic enc_done_ready;
  logic enc_src_valid;
  logic enc_src_ready;
  logic [127:0] enc_src_data;
  logic enc_src_last;
  logic enc_hint_valid;
  logic enc_hint_ready;
  logic [7:0] enc_hint_mvx;
  logic [6:0] enc_hint_mvy;
  logic [11:0] enc_hint_x;
  logic [11:0] enc_hint_y;
  logic [2:0] enc_hint_index;
  logic [5:0] enc_hint_range;
  logic enc_hint_last;
  logic enc_rel_valid;
  logic enc_rel_ready;
  logic [7:0] enc_rel_pic;
  logic [11:0] enc_rel_rows;

  rse dut (.*);

  engine_models models (.*);

  // The interface's minimum is 14.6 ns
  localparam real RESET_NS = 16.0;
  localparam int RESETS = 3;

  string hold = "both";
  int releases = 0;
  bit scenario_done = 0;

  // Release rst_n between two edges and keep the first flop of the core's
  // synchronizer at its reset value for one more edge, as when rst_n rises
  // inside that flop's setup window alone. Every port behind the core reset
  // must then stay closed one edge longer.
  task automatic release_late();
    @(posedge clk);
    #(models.clk_period_ns * 0.4);
    force dut.u_core_rst.stage1 = 1'b1;
    rst_n = 1;
    dec_rst_n = 1;
    @(posedge clk);
    #(models.clk_period_ns * 0.5);
    if (dut.u_core_rst.stage1 !== 1'b1)
      models.fail("the core synchronizer's first flop did not hold its reset value");
    release dut.u_core_rst.stage1;
    @(posedge clk);
    #(models.clk_period_ns * 0.5);
    if (dut.u_core_rst.stage1 !== 1'b0)
      models.fail("the core synchronizer's first flop did not take the released rst_n one edge late");
    releases++;
    $display("edge %0d: rst_n released, the core's synchronizer one edge late (release %0d)", models.edge_number, releases);
  endtask

  // A lone core reset between two edges, with traffic on every port
  task automatic core_reset_at(input longint dones);
    while ((models.dones < dones) && (models.errors == 0) && !models.all_done)
      @(posedge clk);
    @(posedge clk);
    #(models.clk_period_ns * (0.2 + 0.1 * models.random_below(5)));
    $display("edge %0d: core reset at picture %0d block row %0d pair %0d, %0d refills queued at the frame store",
             models.edge_number, models.win_index, models.win_brow, models.win_pair, models.fs_queue.size());
    rst_n = 0;
    #(RESET_NS);
    release_late();
  endtask

  initial begin
    void'($value$plusargs("hold=%s", hold));
    models.hold_request = (hold == "request") || (hold == "both");
    models.hold_token = (hold == "token") || (hold == "both");
    models.send_requests = 1;
    models.fs_latency_min = 20;
    models.fs_latency_max = 60;
    models.fs_req_ready_rate = 90;
    models.fs_beat_rate = 90;
    models.win_ready_rate = 90;
    models.done_gap_min = 2;
    models.done_gap_max = 12;
    models.luma_rate = 95;
    models.mv_rate = 95;
    models.answer_limit = 3000;
    for (int i = 0; i < 8; i++)
      models.add_picture(11 + i, 10 + i, 1, 128, 64);
    // every reference complete from the first token on
    models.sib_token_pic = 17;
    models.sib_token_rows = 64;
    models.sib_delay = 8;
    $display("core reset releases with the core synchronizer one edge late, held through each reset: %s", hold);

    // Power-up: rst_n and dec_rst_n low from the start, released after edge 22
    $assertoff;
    repeat (4)
      @(posedge clk);
    $asserton;
    repeat (17)
      @(posedge clk);
    release_late();

    core_reset_at(20);
    core_reset_at(45);
    scenario_done = 1;
  end

  initial begin
    #1;
    while ((!models.all_done || !scenario_done) && (models.errors == 0))
      @(posedge clk);
    models.summary();
    if ((models.errors == 0) && (releases != RESETS))
      models.fail($sformatf("%0d releases applied, %0d planned", releases, RESETS));
    if ((models.errors == 0) && (models.windows_served < 20))
      models.fail($sformatf("only %0d windows served", models.windows_served));
    if (models.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", models.first_error);
    $finish;
  end

endmodule
