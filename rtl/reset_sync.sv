// Reset synchronizer, assertion and release
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Plain flops without clear, kept out of the scan chains
  always_ff @(posedge clk) begin
    stage1 <= !arst_n;
    stage2 <= stage1;
  end

  // Scan controls reset directly in test mode
  assign rst = test_mode ? !arst_n : stage2;

endmodule
