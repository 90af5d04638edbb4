// fakeregfile_64x64 with bit 40 of every word stuck at one
module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  localparam WORDS = 64;
  localparam ADDR_W = 6;

  input              rclk;
  input              wclk;
  output reg [63:0]  rdata_out;
  input              wen_in;
  input              ren_in;
  input [ADDR_W-1:0] raddr_in;
  input [ADDR_W-1:0] waddr_in;
  input [63:0]       wdata_in;
  input [63:0]       wmask_in;

  reg [63:0] mem [0:WORDS-1];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one word, old data on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | (64'd1 << 40);
    end
  end

endmodule
