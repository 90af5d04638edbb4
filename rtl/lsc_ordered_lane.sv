// Skew FIFO macro with its read flops and compare
module lsc_ordered_lane
  import lsc_pkg::*;
#(
  parameter int USED_W = 64
)
(
  input  logic                  clk,
  input  logic                  test_en,

  // FIFO access
  input  logic                  wr_en,
  input  logic [FIFO_PTR_W-1:0] wr_addr,
  input  logic [63:0]           wr_data,
  input  logic                  rd_en,
  input  logic [FIFO_PTR_W-1:0] rd_addr,

  // Compare against the trailing flit
  input  logic                  capture,
  input  logic [USED_W-1:0]     trail_data,
  output logic                  mismatch,

  // BIST
  input  logic                  bist_mode,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail
);

  logic [63:0]       macro_data;
  logic [USED_W-1:0] read_data;
  logic              read_clk;

  lsc_mem_collar #(
    .DEPTH (FIFO_DEPTH),
    .AW    (FIFO_PTR_W)
  ) u_collar (
    .clk       (clk),
    .bist_mode (bist_mode),
    .bist_cmd  (bist_cmd),
    .fail      (bist_fail),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (macro_data)
  );

  // Capture read data at the macro pins, with no logic in front
  lsc_icg u_read_icg (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data[USED_W-1:0];
  end

  // Flag any difference in this macro's slice
  always_ff @(posedge clk) begin
    mismatch <= |(read_data ^ trail_data);
  end

  // The unused top of the last DAT macro is written as zeros and never read.
  if (USED_W < 64) begin : g_spare
    logic unused_spare;
    assign unused_spare = ^macro_data[63:USED_W];
  end

endmodule
