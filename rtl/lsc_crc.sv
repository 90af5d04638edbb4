// CRC-32 over one 512-bit line
module lsc_crc (
  input  logic         clk,
  input  logic [511:0] data,
  output logic [31:0]  crc,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  localparam logic [31:0] POLY = 32'h04C11DB7;

  logic [31:0] remainder;
  logic        feedback;

  // Shift the line in from bit 511
  always_comb begin
    remainder = '0;
    feedback = 1'b0;
    for (int i = 511; i >= 0; i--) begin
      feedback = remainder[31] ^ data[i];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
  end

  always_ff @(posedge clk) begin
    crc <= remainder;
  end

  // The chain through the result register is stitched after synthesis.
  assign scan_out = 1'b0;

endmodule
