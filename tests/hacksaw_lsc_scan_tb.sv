// Scan shift through the top's chains
`timescale 1ns / 1ps

module hacksaw_lsc_scan_tb;

  `include "chains.svh"

  localparam int BITS = 96;

  `include "hacksaw_lsc_ports.svh"

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  hacksaw_lsc dut (.*);

  // Tester clocks, 10 ns on both ports, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // One pattern per chain from a 32-bit LFSR, so that no two chains carry the same bits
  logic [BITS-1:0] sent [CHAINS];
  int errors [CHAINS];

  function automatic logic [BITS-1:0] pattern(int chain);
    logic [31:0] state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
    logic [BITS-1:0] bits;
    for (int i = 0; i < BITS; i++) begin
      bits[i] = state[0];
      state = {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
    end
    return bits;
  endfunction

  int longest = 0;
  int total_errors = 0;
  int chain_errors = 0;

  initial begin
    // Stop if the chain table does not cover every scan port
    if (CHAINS != $bits(scan_in)) begin
      $display("BENCH FAIL the chain table has %0d chains for %0d scan ports", CHAINS, $bits(scan_in));
      $error("scan chain count");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = pattern(chain);
      errors[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    $display("scan: test_mode 1, scan_en 1, %0d bits into each of %0d chains, longest %0d flops", BITS, CHAINS,
             longest);

    // Apply each bit half a period ahead of the edge that takes it, and read scan_out just
    // before the next edge. Bit k leaves the chain after CHAIN_LENGTH edges.
    for (int cycle = 0; cycle < BITS + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < BITS) begin
          automatic logic expected = sent[chain][index] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan: chain %0d bit %0d came out %b, expected %b", chain, index, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = (cycle < BITS) ? sent[chain][cycle] : 1'b0;
      end
      if (cycle % 100 == 0) $display("scan: cycle %0d", cycle);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain], BITS);
      total_errors += errors[chain];
      if (errors[chain] != 0) chain_errors++;
    end
    if (total_errors == 0) begin
      $display("scan: every chain shifted %0d bits in order", BITS);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chains, %0d bits wrong", chain_errors, total_errors);
      $error("scan chains");
    end
    $finish;
  end

endmodule
