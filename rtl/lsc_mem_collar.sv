// BIST collar around one SRAM wrapper
module lsc_mem_collar
  import lsc_pkg::*;
#(
  parameter int DEPTH = 128,
  parameter int AW = 7
) (
  input  logic                  clk,
  input  logic                  bist_mode,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  fail,
  input  logic                  wr_en,
  input  logic [AW-1:0]         wr_addr,
  input  logic [63:0]           wr_data,
  input  logic [63:0]           wr_mask,
  input  logic                  rd_en,
  input  logic [AW-1:0]         rd_addr,
  output logic [63:0]           rd_data
);

  localparam int RAM_AW = (DEPTH > 64) ? 7 : 6;

  logic                  mode;
  logic [BIST_CMD_W-1:0] command;
  logic                  command_in_range;
  logic                  bist_write;
  logic                  bist_read;
  logic [RAM_AW-1:0]     bist_addr;
  logic                  check;
  logic                  expected;
  logic                  mismatch;

  logic                  ram_wr_en;
  logic [RAM_AW-1:0]     ram_wr_addr;
  logic [63:0]           ram_wr_data;
  logic [63:0]           ram_wr_mask;
  logic                  ram_rd_en;
  logic [RAM_AW-1:0]     ram_rd_addr;

  // Register the broadcast and a local copy of bist_mode, because the pin
  // reaches every collar across the die and would else set the macro timing.
  always_ff @(posedge clk) begin
    mode <= bist_mode;
    command <= bist_cmd;
  end

  // Decode the local operation
  assign command_in_range = (int'(command[BIST_ADDR_W-1:0]) < DEPTH);
  assign bist_write = command[BIST_CMD_VALID] & command[BIST_CMD_WRITE] & command_in_range;
  assign bist_read = command[BIST_CMD_VALID] & ~command[BIST_CMD_WRITE] & command_in_range;
  assign bist_addr = command[RAM_AW-1:0];

  // Select the macro inputs
  assign ram_wr_en = mode ? bist_write : wr_en;
  assign ram_wr_addr = mode ? bist_addr : RAM_AW'(wr_addr);
  assign ram_wr_data = mode ? {64{command[BIST_CMD_DATA]}} : wr_data;
  assign ram_wr_mask = mode ? {64{1'b1}} : wr_mask;
  assign ram_rd_en = mode ? bist_read : rd_en;
  assign ram_rd_addr = mode ? bist_addr : RAM_AW'(rd_addr);

  // Place the wrapper for this depth
  if (DEPTH > 64) begin : g_ram128
    lsc_ram_128x64 u_ram (
      .clk     (clk),
      .wr_en   (ram_wr_en),
      .wr_addr (ram_wr_addr),
      .wr_data (ram_wr_data),
      .wr_mask (ram_wr_mask),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr),
      .rd_data (rd_data)
    );
  end else begin : g_ram64
    lsc_ram_64x64 u_ram (
      .clk     (clk),
      .wr_en   (ram_wr_en),
      .wr_addr (ram_wr_addr),
      .wr_data (ram_wr_data),
      .wr_mask (ram_wr_mask),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr),
      .rd_data (rd_data)
    );
  end

  // Compare one cycle after the read
  always_ff @(posedge clk) begin
    check <= mode & bist_read;
    expected <= command[BIST_CMD_DATA];
  end

  assign mismatch = |(rd_data ^ {64{expected}});

  // The collar has no reset pin. The controller holds the clear bit of the
  // broadcast during rst_n, so fail and check settle before reset ends.
  always_ff @(posedge clk) begin
    if (command[BIST_CMD_CLEAR]) begin
      fail <= 1'b0;
    end else if (check & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
