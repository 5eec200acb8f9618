// Window output buffer
//
// The port is driven from a head register, and the other beats wait in a
// ring of entries that are written and read at one-hot pointers.
// enc_win_ready only reaches clock gate enables and pointers: the head
// loads the oldest entry when the ring holds one and the incoming beat
// otherwise, a choice made from registers. win_sched grants a window
// only when all its beats fit, so an incoming beat is never refused.
//
// Ports
//   in_*           one beat from the P registers of the lanes and the
//                  beat sideband of win_sched, never refused
//   enc_win_*      window data port
//   credit_return  registered pulse, one for every beat sent
module win_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // beats from the lanes
  input  logic in_valid,
  input  logic [rse_pkg::LANES*256-1:0] in_data,
  input  logic [2:0] in_rows,
  input  logic in_last,
  input  logic in_error,

  // window data port
  output logic enc_win_valid,
  input  logic enc_win_ready,
  output logic [rse_pkg::LANES*256-1:0] enc_win_data,
  output logic [2:0] enc_win_rows,
  output logic enc_win_last,
  output logic enc_win_error,

  // credits to win_sched
  output logic credit_return
);

  import rse_pkg::*;

  localparam int CAPACITY = WIN_BEATS + 6;
  localparam int ENTRIES = CAPACITY - 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int BEAT_WIDTH = LANES * 256 + 5;

  typedef logic [BEAT_WIDTH-1:0] beat_t;

  beat_t in_beat;
  beat_t head_beat;
  beat_t [ENTRIES-1:0] ring;
  logic head_valid;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [COUNT_BITS-1:0] ring_count;
  logic ring_filled;

  assign in_beat = {in_error, in_last, in_rows, in_data};

  // Head and ring control
  logic send;
  logic head_free;
  logic head_from_ring;
  logic in_to_head;
  logic in_to_ring;

  assign enc_win_valid = head_valid && !rst;
  assign send = enc_win_valid && enc_win_ready;
  assign head_free = !head_valid || send;
  assign head_from_ring = head_free && ring_filled;
  assign in_to_head = in_valid && head_free && !ring_filled;
  assign in_to_ring = in_valid && !in_to_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      ring_count <= '0;
      ring_filled <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      if (head_free) begin
        head_valid <= ring_filled || in_valid;
      end
      if (in_to_ring) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (head_from_ring) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      ring_count <= ring_count + COUNT_BITS'(in_to_ring) - COUNT_BITS'(head_from_ring);
      ring_filled <= (ring_count + COUNT_BITS'(in_to_ring) - COUNT_BITS'(head_from_ring)) != '0;
      credit_return <= send;
    end
  end

  // Ring entries, each behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable((in_to_ring && write_select[entry]) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    beat_t entry_beat;

    always_ff @(posedge entry_clk) begin
      entry_beat <= in_beat;
    end

    assign ring[entry] = entry_beat;
  end

  // Head register
  logic head_clk;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(head_free || rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  beat_t oldest;

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest = oldest | ({BEAT_WIDTH{read_select[entry]}} & ring[entry]);
    end
  end

  always_ff @(posedge head_clk) begin
    head_beat <= ring_filled ? oldest : in_beat;
  end

  // Payload is 0 while the port offers nothing
  assign enc_win_data = enc_win_valid ? head_beat[LANES*256-1:0] : '0;
  assign enc_win_rows = enc_win_valid ? head_beat[LANES*256+2:LANES*256] : '0;
  assign enc_win_last = enc_win_valid && head_beat[LANES*256+3];
  assign enc_win_error = enc_win_valid && head_beat[LANES*256+4];

  // Invariants
  no_overflow: assert property (@(posedge clk) disable iff (rst) !(in_to_ring && (ring_count == COUNT_BITS'(ENTRIES)) && !head_from_ring));
  filled_flag: assert property (@(posedge clk) disable iff (rst) ring_filled == (ring_count != '0));

endmodule
