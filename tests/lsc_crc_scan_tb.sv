// Scan shift through the CRC partition's chain
`timescale 1ns / 1ps

module lsc_crc_scan_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_in = 1'b0;
  logic [511:0] data = '0;
  logic [31:0] crc;
  logic scan_out;
  int length = 32;
  int errors = 0;
  logic [255:0] sent;

  lsc_crc dut (
    .clk(clk),
    .data(data),
    .crc(crc),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester clock, 10 ns
  always #5 clk = ~clk;

  // Shift a pattern through and compare it a chain length later. The chain inverts at every flop, and
  // its 32 flops invert an even number of times.
  initial begin
    void'($value$plusargs("length=%d", length));
    $display("scan: shifting 256 bits through a chain of %0d flops", length);
    sent = {8{32'hC3A5_0F96}};
    for (int i = 0; i < 256 + length; i++) begin
      scan_in = (i < 256) ? sent[i] : 1'b0;
      @(posedge clk);
      #1;
      if (i >= length - 1 && i - length + 1 < 256) begin
        if (scan_out !== sent[i - length + 1]) begin
          errors++;
          if (errors <= 5) begin
            $display("scan: bit %0d came out %b, sent %b", i - length + 1, scan_out, sent[i - length + 1]);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("scan: 256 bits came out in order");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bits wrong", errors);
      $error("scan chain");
    end
    $finish;
  end

endmodule
