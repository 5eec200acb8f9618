// Source ring macro, 256 words of 256 bits
module sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro sees an edge only where it is enabled
  clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

endmodule
