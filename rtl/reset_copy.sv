// Copy of a synchronized reset, placed near the logic it gates
module reset_copy (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic first,
  output logic rst
);

  logic stage2;

  // Second stage of the domain's synchronizer, kept out of the scan chains
  always_ff @(posedge clk) begin
    stage2 <= first;
  end

  assign rst = test_mode ? !arst_n : stage2;

endmodule
