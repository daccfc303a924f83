`timescale 1ns / 1ps

module scan_tb;
  parameter int CHAINS = 4;
  parameter real PERIOD_NS = 40.0;

  logic core_clk = 1'b0;
  logic radio_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [31:0] chain [CHAINS];
  int length [CHAINS];
  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  `DUT dut (
    .core_clk    (core_clk),
    .radio_clk   (radio_clk),
    .core_rst_n  (rst_n),
    .radio_rst_n (rst_n),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both shift clocks run in phase, because every chain keeps to one of them
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) radio_clk = ~radio_clk;

  // the bit that chain c takes at rising edge k
  function automatic logic pattern(int c, int k);
    logic [31:0] mixed;
    mixed = (k * 32'h9e3779b1) ^ ((c + 1) * 32'h85ebca6b);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    return mixed[17];
  endfunction

  initial begin
    string lengths;
    if (!$value$plusargs("lengths=%s", lengths)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(lengths, chain);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain[c][30:0]);
      compared[c] = 0;
      mismatches[c] = 0;
      if (length[c] > longest) longest = length[c];
    end

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Each chain is loaded with one pattern and unloaded while the next goes in. After rising edge k the last
    // flop of a chain of length L holds the bit of edge k - L + 1.
    for (int k = 1; k <= 2 * longest + 2; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k - 1 >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (pattern(c, k - length[c]) ^ chain[c][31])) begin
            if (mismatches[c] < 4)
              $display("chain %0d: bit %0d came out as %b", c, k - length[c], scan_out[c]);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, k);
      end
      @(negedge core_clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits shifted out, %0d wrong", c, length[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < length[c]) failed++;
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
