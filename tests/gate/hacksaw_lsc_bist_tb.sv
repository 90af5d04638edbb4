// Memory BIST on the gate-level top
`timescale 1ns / 1ps

module hacksaw_lsc_bist_tb;

  `include "hacksaw_lsc_ports.svh"

  localparam real CLK_NS = 0.943;
  localparam real HCLK_NS = 2.5;
  localparam logic [11:0] BIST_STATUS = 12'h01C;
  localparam logic [11:0] BIST_FAIL = 12'h020;

  // A stuck-at-one cell at this word and bit of the faulted macro
  localparam int FAULT_ADDRESS = 21;
  localparam int FAULT_BIT = 11;

  hacksaw_lsc dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  int fault_macro = -1;
  int errors = 0;
  longint cycles = 0;

  always @(posedge clk) cycles++;

  task automatic fail(string text);
    errors++;
    $display("bist: ERROR %s", text);
  endtask

  // Read one AHB register: address phase, then data phase, with the bus driven on the falling edge
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
  endtask

  // Stick one cell of macro N at one
  // The force names each macro model in the flat netlist, in the order of the BIST_FAIL bits.
  task automatic stick(int macro);
    case (macro)
      0: force dut.\u_req_ordered.g_lane[0].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      1: force dut.\u_req_ordered.g_lane[1].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      2: force dut.\u_dat_ordered.g_lane[0].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      3: force dut.\u_dat_ordered.g_lane[1].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      4: force dut.\u_dat_ordered.g_lane[2].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      5: force dut.\u_dat_ordered.g_lane[3].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      6: force dut.\u_dat_ordered.g_lane[4].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      7: force dut.\u_dat_ordered.g_lane[5].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      8: force dut.\u_dat_ordered.g_lane[6].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      9: force dut.\u_dat_ordered.g_lane[7].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      10: force dut.\u_dat_ordered.g_lane[8].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      11: force dut.\u_dat_ordered.g_lane[9].u_lane.u_collar.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
`ifdef LSC_TABLE_128
      // The derivative with 128 snoop entries has 128-deep table and line buffer macros
      12: force dut.\u_snoop.u_payload.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      13: force dut.\u_snoop.u_crc.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      14: force dut.\u_snoop.g_line[0].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      15: force dut.\u_snoop.g_line[1].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      16: force dut.\u_snoop.g_line[2].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      17: force dut.\u_snoop.g_line[3].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      18: force dut.\u_snoop.g_line[4].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      19: force dut.\u_snoop.g_line[5].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      20: force dut.\u_snoop.g_line[6].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      21: force dut.\u_snoop.g_line[7].u_line.g_ram128.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
`else
      12: force dut.\u_snoop.u_payload.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      13: force dut.\u_snoop.u_crc.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      14: force dut.\u_snoop.g_line[0].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      15: force dut.\u_snoop.g_line[1].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      16: force dut.\u_snoop.g_line[2].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      17: force dut.\u_snoop.g_line[3].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      18: force dut.\u_snoop.g_line[4].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      19: force dut.\u_snoop.g_line[5].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      20: force dut.\u_snoop.g_line[6].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      21: force dut.\u_snoop.g_line[7].u_line.g_ram64.u_ram.u_macro .mem[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
`endif
      default: fail($sformatf("no macro %0d", macro));
    endcase
  endtask

  logic [31:0] status;
  logic [31:0] fails;
  logic [21:0] expected;
  longint start;

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
    expected = (fault_macro >= 0) ? 22'(1) << fault_macro : '0;

    // Reset both domains with bist_mode already high
    bist_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (fault_macro >= 0) begin
      $display("bist: macro %0d has bit %0d of word %0d stuck at one", fault_macro, FAULT_BIT, FAULT_ADDRESS);
      stick(fault_macro);
    end

    // Pulse bist_start for one cycle and wait for bist_done
    $display("bist: bist_mode 1, bist_start at cycle %0d", cycles);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start = cycles;
    while (bist_done !== 1'b1 && cycles - start < 2000) begin
      @(posedge clk);
      if ((cycles - start) % 250 == 0) $display("bist: cycle %0d, bist_done %b", cycles - start, bist_done);
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done is %b after 2,000 cycles", bist_done));
    end else begin
      $display("bist: bist_done after %0d cycles, bist_fail %b", cycles - start, bist_fail);
    end
    if (bist_fail !== (fault_macro >= 0)) begin
      fail($sformatf("bist_fail is %b", bist_fail));
    end

    // Read the result over AHB once the status mirror has caught up
    repeat (40) @(posedge hclk);
    ahb_read(BIST_STATUS, status);
    ahb_read(BIST_FAIL, fails);
    $display("bist: BIST_STATUS 0x%08h, BIST_FAIL 0x%08h, expected 0x%08h", status, fails, 32'(expected));
    if (status[1:0] !== {fault_macro >= 0, 1'b1}) begin
      fail($sformatf("BIST_STATUS reads 0x%08h", status));
    end
    if (fails[21:0] !== expected) begin
      for (int macro = 0; macro < 22; macro++) begin
        if (fails[macro] !== expected[macro]) fail($sformatf("macro %0d reads fail bit %b", macro, fails[macro]));
      end
    end

    if (errors == 0) begin
      $display("bist: %s", (fault_macro >= 0) ? $sformatf("only macro %0d failed", fault_macro) : "all 22 macros passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bist");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL time-out");
    $error("bist time-out");
    $finish;
  end

endmodule
