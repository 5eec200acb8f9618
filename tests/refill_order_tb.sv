// Refill order of the resident columns against the column ahead, judged at the ports
module refill_order_tb;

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

  // Allowance for decisions already in the engine's pipeline when a column
  // becomes resident or rows are reported: edges, and requests that can wait
  // in its output buffer while fs_req_ready is low
  localparam int LAG_EDGES = 24;
  localparam int BUFFERED = 4;
  localparam int MAX_ROWS = 2160;

  string input_name = "fixed";

  // Window side, from the done tokens
  int index = 0;
  int brow = 0;
  int pair = 0;

  // Latest sibling token
  bit token_known = 0;
  int token_pic = 0;
  int token_rows = 0;

  // Column c lives in slot c mod 8. A slot holds the rows asked for its
  // column since the request that put that column into it; the rows of
  // another column are gone once the engine asks for this one.
  int slot_column[8];
  bit slot_rows[8][MAX_ROWS];

  // Resident columns lacking reported rows: since when, and the request and
  // stall counts then
  longint short_since[128];
  longint short_requests[128];
  longint short_stalls[128];
  longint resident_until[128];
  longint requests = 0;
  longint stalls = 0;
  longint judged = 0;

  function automatic int width_words();
    return models.pics[index].width / 32;
  endfunction

  function automatic int height();
    return models.pics[index].height;
  endfunction

  function automatic bit after(input int a, input int b);
    int diff;
    diff = (a - b) & 255;
    return (diff >= 1) && (diff <= 127);
  endfunction

  // Rows of the reference reported by the sibling
  function automatic int present();
    int ref_pic;
    ref_pic = models.pics[index].ref_pic;
    if (!token_known || !models.pics[index].has_ref)
      return 0;
    if (after(token_pic, ref_pic))
      return height();
    if (token_pic == ref_pic)
      return (token_rows < height()) ? token_rows : height();
    return 0;
  endfunction

  function automatic bit resident(input int column);
    return (column >= pair - 3) && (column <= pair + 3) && (column >= 0) && (column < width_words());
  endfunction

  function automatic int band_top();
    return (16 * brow < 40) ? 0 : 16 * brow - 40;
  endfunction

  function automatic int band_end();
    return (16 * brow + 56 > height()) ? height() : 16 * brow + 56;
  endfunction

  function automatic string kind(input int column);
    if (column == pair + 4)
      return "the column ahead";
    if ((pair + 4 >= width_words()) && (column <= pair + 4 - width_words()))
      return $sformatf("column %0d of the next block row", column);
    return $sformatf("column %0d, outside the window", column);
  endfunction

  task automatic clear_slot(input int s, input int column);
    slot_column[s] = column;
    for (int r = 0; r < MAX_ROWS; r++)
      slot_rows[s][r] = 0;
  endtask

  // First and last reported row of the band that a column has not asked for
  function automatic bit missing(input int column, output int first, output int last);
    int limit;
    bit held;
    first = -1;
    last = -1;
    held = slot_column[column % 8] == column;
    limit = (present() < band_end()) ? present() : band_end();
    for (int r = band_top(); r < limit; r++) begin
      if (!held || !slot_rows[column % 8][r]) begin
        if (first < 0)
          first = r;
        last = r;
      end
    end
    return first >= 0;
  endfunction

  task automatic track_shortage();
    int first;
    int last;
    for (int c = 0; c < width_words(); c++) begin
      if (resident(c))
        resident_until[c] = models.edge_number;
      if (resident(c) && missing(c, first, last)) begin
        if (short_since[c] < 0) begin
          short_since[c] = models.edge_number;
          short_requests[c] = requests;
          short_stalls[c] = stalls;
        end
      end
      else begin
        short_since[c] = -1;
      end
    end
  endtask

  // A refill taken at this edge, against the window before this edge
  task automatic judge_request();
    int column;
    int first;
    int last;
    bit late;
    column = fs_req_col;
    if (fs_req_pic != 8'(models.pics[index].ref_pic))
      return;
    if (fs_req_row + fs_req_count > present())
      models.fail($sformatf("refill of column %0d rows %0d to %0d with %0d rows reported", column, fs_req_row,
                            fs_req_row + fs_req_count - 1, present()));
    // a column that was resident a moment ago may have been chosen then
    if (models.edge_number - resident_until[column] > LAG_EDGES) begin
      judged++;
      for (int c = 0; c < width_words(); c++) begin
        if ((short_since[c] < 0) || (models.edge_number - short_since[c] < LAG_EDGES))
          continue;
        late = (stalls == short_stalls[c]) || (requests - short_requests[c] >= BUFFERED);
        if (late && missing(c, first, last)) begin
          models.fail($sformatf("refill of %s, rows %0d to %0d, while resident column %0d lacks reported rows %0d to %0d (since edge %0d); window side at pair %0d of block row %0d of picture %0d",
                                kind(column), fs_req_row, fs_req_row + fs_req_count - 1, c, first, last,
                                short_since[c], pair, brow, models.pics[index].pic));
          break;
        end
      end
    end
    requests++;
    if (slot_column[column % 8] != column)
      clear_slot(column % 8, column);
    for (int r = fs_req_row; (r < fs_req_row + fs_req_count) && (r < MAX_ROWS); r++)
      slot_rows[column % 8][r] = 1;
  endtask

  always @(posedge clk) begin
    if (models.models_on && rst_n && (index < models.pics.size())) begin
      if (fs_req_valid && fs_req_ready && !fs_req_flush)
        judge_request();
      if (fs_req_valid && !fs_req_ready)
        stalls++;
      if (sib_valid && sib_ready) begin
        token_known = 1;
        token_pic = sib_pic;
        token_rows = sib_rows;
      end
      if (enc_done_valid && enc_done_ready) begin
        pair++;
        if (pair == width_words()) begin
          pair = 0;
          brow++;
          if (brow == height() / 16) begin
            brow = 0;
            index++;
            // slots are cleared when the next configuration is applied
            for (int s = 0; s < 8; s++)
              clear_slot(s, -1);
            foreach (resident_until[c]) begin
              resident_until[c] = -1000;
              short_since[c] = -1;
            end
          end
        end
      end
      if (index < models.pics.size())
        track_shortage();
    end
  end

  initial begin
    for (int s = 0; s < 8; s++)
      clear_slot(s, -1);
    foreach (resident_until[c]) begin
      resident_until[c] = -1000;
      short_since[c] = -1;
    end
    void'($value$plusargs("input=%s", input_name));
    void'($value$plusargs("seed=%d", models.seed));
    if (input_name == "fixed") begin
      // three 512 x 128 pictures on a complete reference, a frame store
      // that answers 40 cycles after each request, and done tokens from
      // edge 132 on, one every 30 edges
      for (int i = 0; i < 3; i++)
        models.add_picture(102 + i, 100, 1, 512, 128);
      models.first_done_edge = 132;
      models.done_gap_min = 29;
      models.done_gap_max = 29;
      models.sib_token_pic = 101;
      models.sib_token_rows = 128;
      models.sib_delay = 0;
    end
    else begin
      // reference rows reported a few at a time, random latencies and stalls
      int widths[4] = '{192, 256, 224, 512};
      int heights[4] = '{80, 64, 96, 48};
      models.add_picture(92, 91, 1, 192, 80);
      for (int i = 1; i < 4; i++)
        models.add_picture(92 + 2 * i, 91 + 2 * i, 1, widths[(i + models.seed) % 4], heights[(i + 2 * models.seed) % 4]);
      models.sib_progressive = 1;
      models.fs_latency_min = 4;
      models.fs_latency_max = 120;
      models.fs_req_ready_rate = 70;
      models.fs_beat_rate = 80;
      models.done_gap_min = 5;
      models.done_gap_max = 60;
      models.luma_rate = 90;
      models.mv_rate = 90;
    end
    $display("refill order, input %s, seed %0d", input_name, models.seed);

    // rst_n and dec_rst_n low from power-up, released after edge 22
    $assertoff;
    repeat (4)
      @(posedge clk);
    $asserton;
    repeat (18)
      @(posedge clk);
    #(models.clk_period_ns * 0.4);
    rst_n = 1;
    dec_rst_n = 1;
  end

  initial begin
    #1;
    while (!models.all_done && (models.errors == 0))
      @(posedge clk);
    models.summary();
    $display("refills judged against the resident columns: %0d of %0d", judged, requests);
    if ((models.errors == 0) && (judged == 0))
      models.fail("no refill of a column outside the resident ones was judged");
    if (models.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", models.first_error);
    $finish;
  end

endmodule
