// Vector store: two block rows of vector records in four SRAMs
//
// Each half holds one block row, its upper vector row in one macro and its
// lower vector row in the other, at the record's index within the row. The
// half being written toggles with every completed block row, and the hint
// unit reads the other half and frees it when it has finished.
module mv_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vector_valid,
  input  logic [127:0] vector_data,
  output logic         vector_ready,
  input  logic [6:0]   stream_width_words,

  output logic         brow_ready,
  input  logic         brow_done,
  input  logic         read_valid,
  input  logic [7:0]   read_top_addr,
  input  logic [7:0]   read_bottom_addr,
  output logic [127:0] read_top_data,
  output logic [127:0] read_bottom_data
);

  logic       write_half;
  logic       read_half;
  logic [1:0] half_full;
  logic [7:0] record_index;
  logic       lower_row;
  logic       accept;
  logic       last_record;

  logic         write_valid;
  logic [1:0]   write_macro;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_data_clk;

  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [127:0] ram_rdata [4];
  logic         return_half;

  // Record position within the block row
  assign vector_ready = !rst && !half_full[write_half];
  assign accept = vector_valid && vector_ready;
  assign last_record = (record_index == {stream_width_words, 1'b0} - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_index <= '0;
      lower_row <= 1'b0;
      write_half <= 1'b0;
    end else if (accept) begin
      if (!last_record) begin
        record_index <= record_index + 8'd1;
      end else begin
        record_index <= '0;
        lower_row <= !lower_row;
        if (lower_row) begin
          write_half <= !write_half;
        end
      end
    end
  end

  // Half state
  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= '0;
      read_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (accept && last_record && lower_row && (write_half == h[0])) begin
          half_full[h] <= 1'b1;
        end else if (brow_done && (read_half == h[0])) begin
          half_full[h] <= 1'b0;
        end
      end
      if (brow_done) begin
        read_half <= !read_half;
      end
    end
  end

  assign brow_ready = half_full[read_half];

  // Write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_macro <= '0;
      write_addr <= '0;
    end else if (accept) begin
      write_macro <= {write_half, lower_row};
      write_addr <= record_index;
    end
  end

  clock_gate u_gate_write_data (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= vector_data;
  end

  // Macro ports: writes and reads always fall in different halves
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_we[m] = write_valid && (write_macro == 2'(m));
      ram_ce[m] = ram_we[m] || (read_valid && (read_half == m[1]));
      if (ram_we[m]) begin
        ram_addr[m] = write_addr;
      end else if (m[0]) begin
        ram_addr[m] = read_bottom_addr;
      end else begin
        ram_addr[m] = read_top_addr;
      end
    end
  end

  // Address and data are held at zero while a macro is idle or only read
  for (genvar m = 0; m < 4; m++) begin : g_store
    logic [7:0]   pin_addr;
    logic [127:0] pin_wdata;

    assign pin_addr = ram_addr[m] & {8{ram_ce[m]}};
    assign pin_wdata = write_data & {128{ram_we[m]}};

    sram_256x128 u_store (
      .clk(clk),
      .test_enable(scan_en),
      .ce(ram_ce[m]),
      .we(ram_we[m]),
      .addr(pin_addr),
      .wdata(pin_wdata),
      .rdata(ram_rdata[m])
    );
  end

  // Read data of the half that was read
  always_ff @(posedge clk) begin
    if (rst) begin
      return_half <= 1'b0;
    end else if (read_valid) begin
      return_half <= read_half;
    end
  end

  assign read_top_data = return_half ? ram_rdata[2] : ram_rdata[0];
  assign read_bottom_data = return_half ? ram_rdata[3] : ram_rdata[1];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_valid && read_valid && (write_macro[1] == read_half)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(brow_done && !half_full[read_half]));

endmodule
