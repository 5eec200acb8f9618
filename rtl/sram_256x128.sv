// Vector store macro, 256 words of 128 bits
module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The macro sees an edge only where it is enabled
  clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

endmodule
