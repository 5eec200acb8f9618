// Row-synchronization engine
module rse (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          dec_clk,
  input  logic                          dec_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   scan_out,

  input  logic                          luma_tvalid,
  output logic                          luma_tready,
  input  logic [79:0]                   luma_tdata,
  input  logic                          luma_tlast,
  input  logic [8:0]                    luma_tuser,

  input  logic                          mv_valid,
  output logic                          mv_ready,
  input  logic [127:0]                  mv_data,

  output logic                          fs_req_valid,
  input  logic                          fs_req_ready,
  output logic                          fs_req_flush,
  output logic [7:0]                    fs_req_pic,
  output logic [6:0]                    fs_req_col,
  output logic [11:0]                   fs_req_row,
  output logic [6:0]                    fs_req_count,
  output logic [3:0]                    fs_req_tag,
  input  logic                          fs_tvalid,
  output logic                          fs_tready,
  input  logic [127:0]                  fs_tdata,
  input  logic [3:0]                    fs_tid,
  input  logic                          fs_tlast,
  input  logic                          fs_tuser,

  input  logic                          sib_valid,
  output logic                          sib_ready,
  input  logic [7:0]                    sib_pic,
  input  logic [11:0]                   sib_rows,

  input  logic                          enc_req_valid,
  output logic                          enc_req_ready,
  input  logic [11:0]                   enc_req_x,
  input  logic [11:0]                   enc_req_y,
  output logic                          enc_win_valid,
  input  logic                          enc_win_ready,
  output logic [rse_pkg::LANES*256-1:0] enc_win_data,
  output logic [2:0]                    enc_win_rows,
  output logic                          enc_win_last,
  output logic                          enc_win_error,
  input  logic                          enc_done_valid,
  output logic                          enc_done_ready,

  output logic                          enc_src_valid,
  input  logic                          enc_src_ready,
  output logic [127:0]                  enc_src_data,
  output logic                          enc_src_last,

  output logic                          enc_hint_valid,
  input  logic                          enc_hint_ready,
  output logic [7:0]                    enc_hint_mvx,
  output logic [6:0]                    enc_hint_mvy,
  output logic [11:0]                   enc_hint_x,
  output logic [11:0]                   enc_hint_y,
  output logic [2:0]                    enc_hint_index,
  output logic [5:0]                    enc_hint_range,
  output logic                          enc_hint_last,

  input  logic                          enc_rel_valid,
  output logic                          enc_rel_ready,
  input  logic [7:0]                    enc_rel_pic,
  input  logic [11:0]                   enc_rel_rows
);

  localparam int LANES = rse_pkg::LANES;
  localparam int LUMA_BITS = 75;

  // Resets
  logic core_rst;
  logic dec_rst;
  logic core_rst_dec;
  logic east_rst;
  logic east_payload_rst;
  logic window_port_rst;
  logic north_rst;

  // Crossing FIFOs
  logic                 luma_wr_en;
  logic [LUMA_BITS-1:0] luma_wr_data;
  logic                 luma_wr_full;
  logic                 luma_empty;
  logic [LUMA_BITS-1:0] luma_rd_data;
  logic                 luma_read;
  logic                 record_wr_en;
  logic [127:0]         record_wr_data;
  logic                 record_wr_full;
  logic                 record_empty;
  logic [127:0]         record_rd_data;
  logic                 record_read;

  // Configuration; each unit takes only the fields it uses
  /* verilator lint_off UNUSEDSIGNAL */
  rse_pkg::cfg_t src_cfg;
  rse_pkg::cfg_t hint_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          sync_valid;
  logic [7:0]    sync_pic;
  logic          sync_match;
  logic          sync_drop;
  logic          src_cfg_valid;
  logic          src_cfg_take;
  logic          hint_cfg_valid;
  logic          hint_cfg_take;
  logic          win_cfg_valid;
  rse_pkg::cfg_t win_cfg;
  logic          win_cfg_take;

  // Vector store
  logic         vector_valid;
  logic [127:0] vector_data;
  logic         vector_ready;
  logic [6:0]   stream_width_words;
  logic         brow_ready;
  logic         brow_done;
  logic         mv_read_valid;
  logic [7:0]   mv_read_top_addr;
  logic [7:0]   mv_read_bottom_addr;
  logic [127:0] mv_read_top_data;
  logic [127:0] mv_read_bottom_data;

  // Sibling token
  logic [7:0]  token_pic;
  logic [11:0] token_rows;
  logic        token_seen;

  // Window side
  rse_pkg::cfg_t                                     applied_cfg;
  logic                                              applied_valid;
  logic                                              pic_start;
  logic [6:0]                                        pair;
  logic [7:0]                                        brow;
  logic [11:0]                                       win_rows_present;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]                                        win_range;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                              win_range_ok;
  logic [rse_pkg::SLOTS-1:0][rse_pkg::COLW-1:0]      slot_col;
  logic [rse_pkg::SLOTS-1:0]                         slot_current;
  logic [rse_pkg::SLOTS-1:0][rse_pkg::ROWW-1:0]      slot_loaded_end;
  logic                                              fill_valid;
  logic [2:0]                                        fill_row_bank;
  logic                                              fill_col_bank;
  logic [5:0]                                        fill_addr;
  logic [255:0]                                      fill_data;
  logic                                              fill_urgent;
  logic                                              fill_done;
  logic [5:0][1:0][255:0]                            bank_rdata;
  logic                                              beat_valid_a;
  logic [2:0]                                        beat_phase_a;
  logic [2:0]                                        beat_rows_a;
  logic                                              beat_zero_a;
  logic [4:0]                                        beat_offset_a;
  logic                                              beat_swap_a;
  logic                                              beat_valid_p;
  logic [2:0]                                        beat_rows_p;
  logic                                              beat_last_p;
  logic                                              beat_error_p;
  logic [LANES*256-1:0]                              lane_rows;
  logic                                              credit_return;

  assign scan_out = '0;

  // Reset synchronizers
  reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  // The ports close and open on the core reset itself, so that no port
  // accepts a transfer while the logic behind it is in reset. A copy with
  // a synchronizer of its own could release an edge before core_rst.
  assign east_rst = core_rst;
  assign east_payload_rst = core_rst;
  assign window_port_rst = core_rst;
  assign north_rst = core_rst;

  reset_sync u_dec_rst (
    .clk(dec_clk),
    .arst_n(dec_rst_n),
    .test_mode(test_mode),
    .rst(dec_rst)
  );

  reset_sync u_core_rst_dec (
    .clk(dec_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst_dec)
  );

  // Decoder side
  dec_ingress u_dec_ingress (
    .dec_clk(dec_clk),
    .dec_rst(dec_rst),
    .core_rst_dec(core_rst_dec),
    .luma_tvalid(luma_tvalid),
    .luma_tready(luma_tready),
    .luma_tdata(luma_tdata),
    .luma_tlast(luma_tlast),
    .luma_tuser(luma_tuser),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .luma_wr_en(luma_wr_en),
    .luma_wr_data(luma_wr_data),
    .luma_wr_full(luma_wr_full),
    .record_wr_en(record_wr_en),
    .record_wr_data(record_wr_data),
    .record_wr_full(record_wr_full)
  );

  cdc_fifo #(
    .WIDTH(LUMA_BITS),
    .DEPTH(16)
  ) u_luma_fifo (
    .wr_clk(dec_clk),
    .wr_rst(core_rst_dec),
    .scan_en(scan_en),
    .wr_en(luma_wr_en),
    .wr_data(luma_wr_data),
    .wr_full(luma_wr_full),
    .rd_clk(clk),
    .rd_rst(core_rst),
    .rd_en(luma_read),
    .rd_empty(luma_empty),
    .rd_data(luma_rd_data)
  );

  cdc_fifo #(
    .WIDTH(128),
    .DEPTH(8)
  ) u_record_fifo (
    .wr_clk(dec_clk),
    .wr_rst(core_rst_dec),
    .scan_en(scan_en),
    .wr_en(record_wr_en),
    .wr_data(record_wr_data),
    .wr_full(record_wr_full),
    .rd_clk(clk),
    .rd_rst(core_rst),
    .rd_en(record_read),
    .rd_empty(record_empty),
    .rd_data(record_rd_data)
  );

  // Source side
  src_ring u_src_ring (
    .clk(clk),
    .rst(core_rst),
    .port_rst(east_rst),
    .payload_rst(east_payload_rst),
    .scan_en(scan_en),
    .luma_empty(luma_empty),
    .luma_data(luma_rd_data),
    .luma_read(luma_read),
    .sync_valid(sync_valid),
    .sync_pic(sync_pic),
    .sync_match(sync_match),
    .sync_drop(sync_drop),
    .src_cfg_valid(src_cfg_valid),
    .src_cfg_width_words(src_cfg.width_words),
    .src_cfg_height_brows(src_cfg.height_brows),
    .src_cfg_take(src_cfg_take),
    .enc_rel_valid(enc_rel_valid),
    .enc_rel_ready(enc_rel_ready),
    .enc_rel_pic(enc_rel_pic),
    .enc_rel_rows(enc_rel_rows),
    .enc_src_valid(enc_src_valid),
    .enc_src_ready(enc_src_ready),
    .enc_src_data(enc_src_data),
    .enc_src_last(enc_src_last)
  );

  cfg_regs u_cfg_regs (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .record_empty(record_empty),
    .record_data(record_rd_data),
    .record_read(record_read),
    .vector_valid(vector_valid),
    .vector_data(vector_data),
    .vector_ready(vector_ready),
    .stream_width_words(stream_width_words),
    .sync_valid(sync_valid),
    .sync_pic(sync_pic),
    .sync_match(sync_match),
    .sync_drop(sync_drop),
    .src_cfg_valid(src_cfg_valid),
    .src_cfg(src_cfg),
    .src_cfg_take(src_cfg_take),
    .hint_cfg_valid(hint_cfg_valid),
    .hint_cfg(hint_cfg),
    .hint_cfg_take(hint_cfg_take),
    .win_cfg_valid(win_cfg_valid),
    .win_cfg(win_cfg),
    .win_cfg_take(win_cfg_take)
  );

  mv_store u_mv_store (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .vector_valid(vector_valid),
    .vector_data(vector_data),
    .vector_ready(vector_ready),
    .stream_width_words(stream_width_words),
    .brow_ready(brow_ready),
    .brow_done(brow_done),
    .read_valid(mv_read_valid),
    .read_top_addr(mv_read_top_addr),
    .read_bottom_addr(mv_read_bottom_addr),
    .read_top_data(mv_read_top_data),
    .read_bottom_data(mv_read_bottom_data)
  );

  hint_unit u_hint_unit (
    .clk(clk),
    .rst(core_rst),
    .port_rst(east_rst),
    .payload_rst(east_payload_rst),
    .hint_cfg_valid(hint_cfg_valid),
    .hint_cfg_ref_pic(hint_cfg.ref_pic),
    .hint_cfg_has_ref(hint_cfg.has_ref),
    .hint_cfg_width_words(hint_cfg.width_words),
    .hint_cfg_height_brows(hint_cfg.height_brows),
    .hint_cfg_scale(hint_cfg.scale_l0),
    .hint_cfg_take(hint_cfg_take),
    .token_pic(token_pic),
    .token_rows(token_rows),
    .token_seen(token_seen),
    .brow_ready(brow_ready),
    .brow_done(brow_done),
    .read_valid(mv_read_valid),
    .read_top_addr(mv_read_top_addr),
    .read_bottom_addr(mv_read_bottom_addr),
    .read_top_data(mv_read_top_data),
    .read_bottom_data(mv_read_bottom_data),
    .enc_hint_valid(enc_hint_valid),
    .enc_hint_ready(enc_hint_ready),
    .enc_hint_mvx(enc_hint_mvx),
    .enc_hint_mvy(enc_hint_mvy),
    .enc_hint_x(enc_hint_x),
    .enc_hint_y(enc_hint_y),
    .enc_hint_index(enc_hint_index),
    .enc_hint_range(enc_hint_range),
    .enc_hint_last(enc_hint_last)
  );

  // Reference side
  token_throttle u_token_throttle (
    .clk(clk),
    .rst(core_rst),
    .port_rst(north_rst),
    .sib_valid(sib_valid),
    .sib_ready(sib_ready),
    .sib_pic(sib_pic),
    .sib_rows(sib_rows),
    .token_pic(token_pic),
    .token_rows(token_rows),
    .token_seen(token_seen),
    .win_cfg_valid(applied_valid),
    .win_cfg(applied_cfg),
    .win_brow(brow),
    .win_rows_present(win_rows_present),
    .win_range(win_range),
    .win_range_ok(win_range_ok)
  );

  win_sched u_win_sched (
    .clk(clk),
    .rst(core_rst),
    .port_rst(window_port_rst),
    .scan_en(scan_en),
    .enc_req_valid(enc_req_valid),
    .enc_req_ready(enc_req_ready),
    .enc_req_x(enc_req_x),
    .enc_req_y(enc_req_y),
    .enc_done_valid(enc_done_valid),
    .enc_done_ready(enc_done_ready),
    .win_cfg_valid(win_cfg_valid),
    .win_cfg(win_cfg),
    .win_cfg_take(win_cfg_take),
    .applied_cfg(applied_cfg),
    .applied_valid(applied_valid),
    .pic_start(pic_start),
    .pair(pair),
    .brow(brow),
    .win_range_ok(win_range_ok),
    .slot_col(slot_col),
    .slot_current(slot_current),
    .slot_loaded_end(slot_loaded_end),
    .fill_valid(fill_valid),
    .fill_row_bank(fill_row_bank),
    .fill_col_bank(fill_col_bank),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_urgent(fill_urgent),
    .fill_done(fill_done),
    .bank_rdata(bank_rdata),
    .beat_valid_a(beat_valid_a),
    .beat_phase_a(beat_phase_a),
    .beat_rows_a(beat_rows_a),
    .beat_zero_a(beat_zero_a),
    .beat_offset_a(beat_offset_a),
    .beat_swap_a(beat_swap_a),
    .beat_valid_p(beat_valid_p),
    .beat_rows_p(beat_rows_p),
    .beat_last_p(beat_last_p),
    .beat_error_p(beat_error_p),
    .credit_return(credit_return)
  );

  ref_fill u_ref_fill (
    .clk(clk),
    .rst(core_rst),
    .port_rst(north_rst),
    .scan_en(scan_en),
    .cfg(applied_cfg),
    .cfg_valid(applied_valid),
    .pic_start(pic_start),
    .pair(pair),
    .brow(brow),
    .rows_present(win_rows_present),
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
    .slot_col(slot_col),
    .slot_current(slot_current),
    .slot_loaded_end(slot_loaded_end),
    .fill_valid(fill_valid),
    .fill_row_bank(fill_row_bank),
    .fill_col_bank(fill_col_bank),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_urgent(fill_urgent),
    .fill_done(fill_done)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    win_lane #(
      .INDEX(i)
    ) u_win_lane (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .bank_rdata(bank_rdata),
      .beat_valid_a(beat_valid_a),
      .beat_phase_a(beat_phase_a),
      .beat_rows_a(beat_rows_a),
      .beat_zero_a(beat_zero_a),
      .beat_offset_a(beat_offset_a),
      .beat_swap_a(beat_swap_a),
      .row_data(lane_rows[256*i +: 256])
    );
  end

  win_out u_win_out (
    .clk(clk),
    .rst(core_rst),
    .port_rst(window_port_rst),
    .payload_rst(east_payload_rst),
    .scan_en(scan_en),
    .in_valid(beat_valid_p),
    .in_data(lane_rows),
    .in_rows(beat_rows_p),
    .in_last(beat_last_p),
    .in_error(beat_error_p),
    .enc_win_valid(enc_win_valid),
    .enc_win_ready(enc_win_ready),
    .enc_win_data(enc_win_data),
    .enc_win_rows(enc_win_rows),
    .enc_win_last(enc_win_last),
    .enc_win_error(enc_win_error),
    .credit_return(credit_return)
  );

endmodule
