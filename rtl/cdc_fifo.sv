// Asynchronous FIFO with Gray-coded pointers and flop storage
//
// Reset order: the write pointer clears only on the core reset as seen in
// the write clock, and the read pointer on the core reset in the read clock,
// so a lone decoder reset keeps every entry. Both resets come from rst_n,
// which stays low for at least 16 cycles of the slower clock. Each side
// enters reset two of its own edges after rst_n falls and leaves it two edges
// after rst_n rises, so both pointers sit at zero together for more than 12
// cycles of dec_clk. That is far longer than the two edges that the
// synchronizers need, so whichever side leaves reset first already sees the
// other pointer as zero.
// A side that leaves reset first can only add entries (write) or find none
// (read), which the other side then sees in the normal way.
module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0] storage_clk;

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_next;
  logic [AW:0] rd_gray_in_wr;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_bin_next;
  logic [AW:0] wr_gray_in_rd;

  logic write;
  logic read;

  // Write side
  assign wr_full = (wr_gray == {~rd_gray_in_wr[AW:AW-1], rd_gray_in_wr[AW-2:0]});
  assign write = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + (AW+1)'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    clock_gate u_gate (
      .clk(wr_clk),
      .enable(write && (wr_bin[AW-1:0] == AW'(i))),
      .test_enable(scan_en),
      .gated_clk(storage_clk[i])
    );

    always_ff @(posedge storage_clk[i]) begin
      storage[i] <= wr_data;
    end
  end

  sync_cell #(.WIDTH(AW + 1)) u_rd_gray_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_in_wr)
  );

  // Read side
  assign rd_empty = (rd_gray == wr_gray_in_rd);
  assign read = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin + (AW+1)'(1);
  assign rd_data = storage[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_cell #(.WIDTH(AW + 1)) u_wr_gray_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_in_rd)
  );

endmodule
