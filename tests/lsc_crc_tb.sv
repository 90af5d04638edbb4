// CRC-32 partition testbench
`timescale 1ns / 1ps

module lsc_crc_tb;

  real period_ns = 0.943;
  int seed = 1;
  int lines = 2000;
  int errors = 0;
  logic clk = 1'b0;
  logic [511:0] data = '0;
  logic [31:0] crc;
  logic scan_out;
  logic [31:0] table_rom [256];

  lsc_crc dut (
    .clk(clk),
    .data(data),
    .crc(crc),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // Build the byte table of the generator 0x04C11DB7, most significant bit first
  function automatic logic [31:0] table_entry(input logic [7:0] index);
    logic [31:0] value;
    value = {index, 24'h0};
    for (int k = 0; k < 8; k++) begin
      value = value[31] ? ((value << 1) ^ 32'h04C11DB7) : (value << 1);
    end
    return value;
  endfunction

  // Reference by bytes, from bits 511:504 down, with a zero start and no final inversion
  function automatic logic [31:0] reference(input logic [511:0] line);
    logic [31:0] value;
    value = '0;
    for (int b = 63; b >= 0; b--) begin
      value = (value << 8) ^ table_rom[value[31:24] ^ line[8*b +: 8]];
    end
    return value;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = $urandom();
    end
    return line;
  endfunction

  // Apply one line and check the registered result an edge later
  task automatic check(input logic [511:0] line, input string what);
    logic [31:0] expected;
    expected = reference(line);
    data = line;
    @(posedge clk);
    #(period_ns / 4);
    if (crc !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("crc: %s: got %08h, expected %08h", what, crc, expected);
      end
    end
  endtask

  always #(period_ns / 2) clk = ~clk;

  // Watchdog
  initial begin
    #(period_ns * 100000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lines=%d", lines));
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      table_rom[i] = table_entry(8'(i));
    end

    // The check value of "123456789" under this generator, without the final inversion of cksum
    check({440'h0, 72'h31_32_33_34_35_36_37_38_39}, "123456789");
    if (reference({440'h0, 72'h31_32_33_34_35_36_37_38_39}) !== 32'h89A1897F) begin
      errors++;
      $display("crc: the reference misses the check value");
    end
    $display("crc: check value done");

    // Each data bit alone, then all ones and all zeros
    for (int i = 0; i < 512; i++) begin
      check(512'h1 << i, $sformatf("bit %0d", i));
    end
    check('1, "all ones");
    check('0, "all zeros");
    $display("crc: single bits done");

    // Random lines
    for (int i = 0; i < lines; i++) begin
      check(random_line(), $sformatf("line %0d", i));
    end
    $display("crc: %0d random lines done, seed %0d", lines, seed);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d results wrong", errors);
    end
    $finish;
  end

endmodule
