// Window output buffer
//
// The port is driven from a head register, and every incoming beat is also
// written into a ring of entries at a one-hot pointer, whatever the port
// does. The head loads the oldest unsent entry, or the incoming beat when
// none is waiting, and 0 when there is nothing to load, so its payload is 0
// whenever it holds no beat. enc_win_ready reaches the head's clock gate
// enable and a final 2:1 choice in front of the control registers, whose
// two next states are computed from registers. win_sched grants a window
// only when all its beats fit, so an incoming beat is never refused.
module win_out (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic payload_rst,
  input  logic scan_en,

  // beats from the lanes, data 0 between beats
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

  // one beat more for the bank address stage of win_sched
  localparam int CAPACITY = WIN_BEATS + 7;
  localparam int ENTRIES = CAPACITY - 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int BEAT_WIDTH = LANES * 256 + 5;
  localparam int GROUPS = BEAT_WIDTH / 64;

  typedef logic [BEAT_WIDTH-1:0] beat_t;

  beat_t in_beat;
  beat_t head_beat;
  beat_t [ENTRIES-1:0] ring;
  logic head_valid;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [COUNT_BITS-1:0] ring_count;
  logic ring_filled;

  assign in_beat = {in_valid && in_error, in_valid && in_last, in_valid ? in_rows : 3'd0, in_data};

  // Port
  logic port_open;
  logic send;
  logic head_free;

  assign port_open = !port_rst;
  assign enc_win_valid = head_valid && port_open;
  assign send = enc_win_valid && enc_win_ready;
  assign head_free = !head_valid || send;

  // Next states with the head loaded (free) and held
  logic available;
  logic [ENTRIES-1:0] read_advanced;
  logic [COUNT_BITS-1:0] count_free;
  logic [COUNT_BITS-1:0] count_held;
  logic [ENTRIES-1:0] read_free;
  logic [COUNT_BITS-1:0] count_next;
  logic [ENTRIES-1:0] read_next;
  logic filled_next;

  assign available = ring_filled || in_valid;
  assign read_advanced = {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
  assign count_free = ring_count + COUNT_BITS'(in_valid) - COUNT_BITS'(available);
  assign count_held = ring_count + COUNT_BITS'(in_valid);
  assign read_free = available ? read_advanced : read_select;

  assign count_next = head_free ? count_free : count_held;
  assign read_next = head_free ? read_free : read_select;
  assign filled_next = head_free ? count_free != '0 : available;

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
        head_valid <= available;
      end
      if (in_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      read_select <= read_next;
      ring_count <= count_next;
      ring_filled <= filled_next;
      credit_return <= send;
    end
  end

  // Ring entries, each behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    beat_t entry_beat;

    clock_gate u_gate (
      .clk(clk),
      .enable((in_valid && write_select[entry]) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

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

  // The head's select is kept in one copy for every 64 bits. Each copy holds
  // both next states and takes one by the port's outcome a cycle later, so
  // that the encoder's ready reaches one register a group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * 64;
    localparam int HIGH = (group == GROUPS - 1) ? BEAT_WIDTH - 1 : LOW + 63;

    logic group_free;
    logic group_filled_free;
    logic group_filled_held;
    logic [ENTRIES-1:0] group_read_free;
    logic [ENTRIES-1:0] group_read_held;
    logic group_filled;
    logic [ENTRIES-1:0] group_read;
    logic [HIGH-LOW:0] oldest;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_free <= 1'b0;
        group_filled_free <= 1'b0;
        group_filled_held <= 1'b0;
        group_read_free <= ENTRIES'(1);
        group_read_held <= ENTRIES'(1);
      end
      else begin
        group_free <= head_free;
        group_filled_free <= count_free != '0;
        group_filled_held <= available;
        group_read_free <= read_free;
        group_read_held <= read_select;
      end
    end

    assign group_filled = group_free ? group_filled_free : group_filled_held;
    assign group_read = group_free ? group_read_free : group_read_held;

    group_read_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0) (group_read == read_select) && (group_filled == ring_filled));

    always_comb begin
      oldest = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        oldest = oldest | ({(HIGH - LOW + 1){group_read[entry]}} & ring[entry][HIGH:LOW]);
      end
    end

    always_ff @(posedge head_clk) begin
      head_beat[HIGH:LOW] <= group_filled ? oldest : in_beat[HIGH:LOW];
    end
  end

  // Payload is 0 while the port offers nothing
  assign enc_win_data = payload_rst ? '0 : head_beat[LANES*256-1:0];
  assign enc_win_rows = payload_rst ? '0 : head_beat[LANES*256+2:LANES*256];
  assign enc_win_last = !payload_rst && head_beat[LANES*256+3];
  assign enc_win_error = !payload_rst && head_beat[LANES*256+4];

  // Invariants
  count_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) ring_count <= COUNT_BITS'(ENTRIES));
  filled_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0) ring_filled == (ring_count != '0));
  empty_is_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0) !head_valid |-> head_beat == '0);
  copies_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0) (g_group[0].group_read == read_select) && (g_group[0].group_filled == ring_filled));

endmodule
