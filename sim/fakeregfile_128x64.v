// Simulation model of fakeregfile_128x64
`ifndef LSC_SRAM_SIM_PKG
`define LSC_SRAM_SIM_PKG
// Test hooks for the top-level bench: access counts and a stuck-at-one cell per macro. Both models
// carry the package, and the first one read defines it.
package lsc_sram_sim;

  localparam int MACROS = 22;

  longint reads[MACROS];
  longint writes[MACROS];
  int     models[MACROS];
  int     unplaced = 0;
  bit     stuck[MACROS];
  int     stuck_address = 21;
  int     stuck_bit = 11;

  // The path without escapes and spaces, as RTL and netlists print it differently
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // The number in "part[N]" within the path, or -1
  function automatic int number_after(string text, string part);
    int at;
    int value = 0;
    int digits = 0;
    at = find(text, {part, "["});
    if (at < 0) return -1;
    for (int i = at + part.len() + 1; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") break;
      value = value * 10 + int'(text[i] - "0");
      digits++;
    end
    return (digits == 0) ? -1 : value;
  endfunction

  // The macro number of an instance path: REQ FIFO 0-1, DAT FIFO 2-11, payload 12, CRC 13, line 14-21
  function automatic int number_of(string path);
    string text;
    int lane;
    text = plain(path);
    if (find(text, "u_req_ordered.") >= 0) begin
      lane = number_after(text, "g_lane");
      return (lane >= 0 && lane < 2) ? lane : -1;
    end
    if (find(text, "u_dat_ordered.") >= 0) begin
      lane = number_after(text, "g_lane");
      return (lane >= 0 && lane < 10) ? 2 + lane : -1;
    end
    if (find(text, "u_payload.") >= 0) return 12;
    if (find(text, "u_crc.g_ram") >= 0) return 13;
    lane = number_after(text, "g_line");
    return (lane >= 0 && lane < 8) ? 14 + lane : -1;
  endfunction

  // Called once by each model
  function automatic int place(string path);
    int number;
    number = number_of(path);
    if (number < 0) begin
      unplaced++;
    end else begin
      models[number]++;
    end
    return number;
  endfunction

  // The bits that a stuck cell adds to one read
  function automatic logic [63:0] stuck_bits(int number, int address);
    if (number < 0 || !stuck[number] || address != stuck_address) return 64'h0;
    return 64'h1 << stuck_bit;
  endfunction

endpackage
`endif

module fakeregfile_128x64 (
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
  localparam WORDS = 128;
  localparam ADDR_W = 7;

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

  // Macro number for the bench's hooks, -1 outside the top
  integer number;
  initial number = lsc_sram_sim::place($sformatf("%m"));

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (number >= 0) lsc_sram_sim::writes[number] = lsc_sram_sim::writes[number] + 1;
    end
  end

  // Read one word, old data on a same-edge write, with the stuck cell if the bench set one
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | lsc_sram_sim::stuck_bits(number, raddr_in);
      if (number >= 0) lsc_sram_sim::reads[number] = lsc_sram_sim::reads[number] + 1;
    end
  end

endmodule
