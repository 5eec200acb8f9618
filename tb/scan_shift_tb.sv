// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA_CYCLES = 256;
  localparam real HALF_PERIOD = 2.0;

  logic        clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        dec_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Functional ports stay open: with scan_en at 1 no D input reaches a flop
  rse dut (
    .clk(clk),
    .dec_clk(dec_clk),
    .rst_n(rst_n),
    .dec_rst_n(dec_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  bit inversions [CHAINS];
  bit history [CHAINS][$];
  logic [31:0] patterns [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inversion) != 3 || chain != index || length < 1) begin
        $fatal(1, "%s: bad entry for chain %0d", path, index);
      end
      lengths[index] = length;
      inversions[index] = inversion[0];
      longest = length > longest ? length : longest;
    end
    $fclose(file);

    // One pattern generator per chain, seeded apart
    for (int index = 0; index < CHAINS; index++) begin
      patterns[index] = 32'h1234_5678 ^ (32'h9e37_79b9 * (index + 1));
    end

    // Shift: new scan_in bits on the falling edge, scan_out checked on the
    // next falling edge against the bit shifted in a chain length earlier
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        patterns[index] = patterns[index] ^ (patterns[index] << 13);
        patterns[index] = patterns[index] ^ (patterns[index] >> 17);
        patterns[index] = patterns[index] ^ (patterns[index] << 5);
        scan_in[index] = patterns[index][0];
        history[index].push_back(patterns[index][0]);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      dec_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      dec_clk = 1'b0;
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle + 1 >= lengths[index]) begin
          logic expected;
          expected = history[index][cycle + 1 - lengths[index]] ^ inversions[index];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            if (mismatches[index] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            end
            mismatches[index]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %2d: length %4d, inversion %0d, %4d bits checked, %4d wrong", index, lengths[index],
               inversions[index], checked[index], mismatches[index]);
      if (mismatches[index] == 0 && checked[index] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
