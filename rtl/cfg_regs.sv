// Configuration decode and distribution
//
// Records leave the crossing FIFO through a head register. Configuration
// packets go into a two-entry queue that three consumers (source ring, hint
// unit, window side) read with their own pointers, and an entry is freed once
// all three have taken it. Vector records pass on to the vector store. After
// a core reset, records are dropped up to a configuration packet, and that
// packet is held until the source ring has matched its picture number.
module cfg_regs
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         record_empty,
  input  logic [127:0] record_data,
  output logic         record_read,

  output logic         vector_valid,
  output logic [127:0] vector_data,
  input  logic         vector_ready,
  output logic [6:0]   stream_width_words,

  output logic         sync_valid,
  output logic [7:0]   sync_pic,
  input  logic         sync_match,
  input  logic         sync_drop,

  output logic         src_cfg_valid,
  output cfg_t         src_cfg,
  input  logic         src_cfg_take,

  output logic         hint_cfg_valid,
  output cfg_t         hint_cfg,
  input  logic         hint_cfg_take,

  output logic         win_cfg_valid,
  output cfg_t         win_cfg,
  input  logic         win_cfg_take
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_clk;
  logic         head_is_cfg;
  logic         head_consume;
  logic         synced;
  logic         push;

  cfg_t [1:0] queue;
  logic [1:0] queue_clk;
  logic [1:0] write_ptr;
  logic [1:0] free_ptr;
  logic [1:0] src_ptr;
  logic [1:0] hint_ptr;
  logic [1:0] win_ptr;
  logic       queue_full;
  logic       free_entry;

  assign head_is_cfg = head_data[127];

  // Head register
  assign queue_full = (write_ptr - free_ptr) == 2'd2;
  assign push = head_valid && head_is_cfg && (synced ? !queue_full : sync_match);

  always_comb begin
    head_consume = 1'b0;
    if (head_valid) begin
      if (head_is_cfg) begin
        head_consume = push || (!synced && sync_drop);
      end else begin
        head_consume = !synced || vector_ready;
      end
    end
  end

  assign record_read = !record_empty && (!head_valid || head_consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (record_read) begin
      head_valid <= 1'b1;
    end else if (head_consume) begin
      head_valid <= 1'b0;
    end
  end

  // Reset, so that no unknown record steers the vector store after power-up
  clock_gate u_gate_head (
    .clk(clk),
    .enable(record_read | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_data <= '0;
    end else begin
      head_data <= record_data;
    end
  end

  // Picture matching after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
    end else if (head_valid && head_is_cfg && sync_match) begin
      synced <= 1'b1;
    end
  end

  assign sync_valid = !synced && head_valid && head_is_cfg;
  assign sync_pic = sync_valid ? head_data[7:0] : 8'd0;

  // Vector records
  assign vector_valid = synced && head_valid && !head_is_cfg;
  assign vector_data = head_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_width_words <= '0;
    end else if (push) begin
      stream_width_words <= head_data[23:17];
    end
  end

  // Configuration queue
  for (genvar i = 0; i < 2; i++) begin : g_queue
    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr[0] == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      queue[i] <= cfg_t'(head_data[CFG_BITS-1:0]);
    end
  end

  assign free_entry = (write_ptr != free_ptr) && (src_ptr != free_ptr) && (hint_ptr != free_ptr) && (win_ptr != free_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      free_ptr <= '0;
      src_ptr <= '0;
      hint_ptr <= '0;
      win_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (free_entry) begin
        free_ptr <= free_ptr + 2'd1;
      end
      if (src_cfg_take && src_cfg_valid) begin
        src_ptr <= src_ptr + 2'd1;
      end
      if (hint_cfg_take && hint_cfg_valid) begin
        hint_ptr <= hint_ptr + 2'd1;
      end
      if (win_cfg_take && win_cfg_valid) begin
        win_ptr <= win_ptr + 2'd1;
      end
    end
  end

  assign src_cfg_valid = src_ptr != write_ptr;
  assign hint_cfg_valid = hint_ptr != write_ptr;
  assign win_cfg_valid = win_ptr != write_ptr;
  assign src_cfg = src_cfg_valid ? queue[src_ptr[0]] : '0;
  assign hint_cfg = hint_cfg_valid ? queue[hint_ptr[0]] : '0;
  assign win_cfg = win_cfg_valid ? queue[win_ptr[0]] : '0;

  // Every consumer stays within the queue
  property consumer_in_queue(logic [1:0] ptr);
    @(posedge clk) disable iff (rst !== 1'b0) ((write_ptr - ptr) <= 2'd2);
  endproperty

  assert property (consumer_in_queue(src_ptr));
  assert property (consumer_in_queue(hint_ptr));
  assert property (consumer_in_queue(win_ptr));

endmodule
