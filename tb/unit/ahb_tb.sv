// AHB register block, crossings and fault collection
`timescale 1ns / 1ps
module ahb_tb;
  import lsc_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SKEW_LIMIT = 12'h008;
  localparam logic [11:0] SNOOP_TIMEOUT = 12'h00C;
  localparam logic [11:0] FAULT_STATUS = 12'h010;
  localparam logic [11:0] FAULT_COUNT = 12'h014;
  localparam logic [11:0] MAX_SKEW = 12'h018;
  localparam logic [11:0] BIST_STATUS = 12'h01C;
  localparam logic [11:0] BIST_FAIL = 12'h020;

  logic                    clk = 1'b0;
  logic                    hclk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    hresetn = 1'b0;
  logic                    rst_sync_n;

  logic                    ahb_hsel = 1'b0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = 2'b00;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready = 1'b1;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;

  logic [FAULT_CAUSES-1:0] fault_mask;
  logic [11:0]             skew_limit;
  logic [11:0]             snoop_timeout;
  logic                    ctrl_loaded;
  logic [FAULT_CAUSES-1:0] clear_pulse;
  logic [FAULT_CAUSES-1:0] cause = '0;
  logic [FAULT_CAUSES-1:0] sticky;
  logic                    fault;
  logic [15:0]             fault_count;
  logic [7:0]              max_skew = '0;
  logic                    bist_done = 1'b0;
  logic                    bist_any_fail = 1'b0;
  logic [MACROS-1:0]       bist_fail_vec = '0;

  string                   test;
  int                      errors = 0;
  int                      clear_pulses = 0;
  int                      held_changes = 0;
  bit                      started = 1'b0;

  // Asynchronous clocks: 1.06 GHz core and 400 MHz fabric
  always #0.4715 clk = ~clk;
  initial begin
    int phase;
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 13;
    end
    #(phase * 0.01);
    forever #1.25 hclk = ~hclk;
  end

  lsc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  lsc_ahb_regs u_dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .fault_mask    (fault_mask),
    .skew_limit    (skew_limit),
    .snoop_timeout (snoop_timeout),
    .ctrl_loaded   (ctrl_loaded),
    .clear_pulse   (clear_pulse),
    .sticky        (sticky),
    .fault         (fault),
    .fault_count   (fault_count),
    .max_skew      (max_skew),
    .bist_done     (bist_done),
    .bist_any_fail (bist_any_fail),
    .bist_fail_vec (bist_fail_vec)
  );

  lsc_fault u_fault (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .cause       (cause),
    .mask        (fault_mask),
    .clear       (clear_pulse),
    .sticky      (sticky),
    .fault       (fault),
    .fault_count (fault_count)
  );

  // Count clear pulses
  always @(posedge clk) begin
    if (started && clear_pulse != '0) begin
      clear_pulses <= clear_pulses + 1;
      $display("clear pulse %h at %0t ps", clear_pulse, $time);
    end
  end

  // Held values must not move while a request is in flight
  logic [34:0] ctrl_hold_last;
  logic        ctrl_busy_last = 1'b0;
  always @(posedge clk) begin
    ctrl_hold_last <= u_dut.u_ctrl_handshake.hold;
    ctrl_busy_last <= started && hresetn && rst_sync_n && (u_dut.u_ctrl_handshake.request != u_dut.u_ctrl_handshake.seen);
    if (ctrl_busy_last && u_dut.u_ctrl_handshake.hold !== ctrl_hold_last) begin
      $display("held value moved at %0t ps: %h to %h", $time, ctrl_hold_last, u_dut.u_ctrl_handshake.hold);
      held_changes <= held_changes + 1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, what);
    end
  endtask

  // AHB transfers, driven just after the rising edge
  task automatic ahb_idle();
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    check(ahb_hreadyout === 1'b1, "hreadyout low");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
    check(ahb_hresp === 1'b0, "hresp not OKAY");
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      errors++;
      $display("ERROR at %0t ps: %s: read %h at %h, expected %h", $time, what, data, address, expected);
    end
  endtask

  // Write, then read back in the next cycle
  task automatic write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    if (ahb_hrdata !== expected) begin
      errors++;
      $display("ERROR at %0t ps: back-to-back read %h at %h, expected %h", $time, ahb_hrdata, address, expected);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_cause(input int bit_index);
    @(posedge clk);
    #0.1;
    cause[bit_index] = 1'b1;
    @(posedge clk);
    #0.1;
    cause = '0;
  endtask

  task automatic expect_core(input logic [10:0] mask, input logic [11:0] skew, input logic [11:0] timeout, input string what);
    check(ctrl_loaded === 1'b1, {what, ": ctrl_loaded low"});
    check(fault_mask === mask, {what, ": fault_mask"});
    check(skew_limit === skew, {what, ": skew_limit"});
    check(snoop_timeout === timeout, {what, ": snoop_timeout"});
    $display("%s: core mask %h skew %0d timeout %0d loaded %b", what, fault_mask, skew_limit, snoop_timeout, ctrl_loaded);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(8);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    $display("ahb_tb: test %s", test);
    reset_both();
    started = 1'b1;

    case (test)
      "registers": begin
        $display("reset values and defaults in the core");
        expect_read(ID, 32'h4C53_4301, "ID");
        expect_read(CTRL, 32'h0, "CTRL reset");
        expect_read(SKEW_LIMIT, 32'h80, "SKEW_LIMIT reset");
        expect_read(SNOOP_TIMEOUT, 32'h100, "SNOOP_TIMEOUT reset");
        expect_read(12'h024, 32'h0, "unused offset");
        wait_clk(40);
        expect_core(11'h0, 12'd128, 12'd256, "after reset");

        $display("control writes reach the core");
        ahb_write(CTRL, 32'hFFFF_F7FF);
        ahb_write(SKEW_LIMIT, 32'h0000_00C8);
        ahb_write(SNOOP_TIMEOUT, 32'hFFFF_F123);
        ahb_write(12'h024, 32'hFFFF_FFFF);
        expect_read(CTRL, 32'h7FF, "CTRL");
        expect_read(SKEW_LIMIT, 32'hC8, "SKEW_LIMIT");
        expect_read(SNOOP_TIMEOUT, 32'h123, "SNOOP_TIMEOUT");
        expect_read(12'h024, 32'h0, "unused offset after a write");
        wait_clk(40);
        expect_core(11'h7FF, 12'd200, 12'h123, "after writes");

        $display("back-to-back write and read");
        write_read(SKEW_LIMIT, 32'h0000_0055, 32'h55);
        write_read(CTRL, 32'h0000_0004, 32'h4);
        wait_clk(40);
        expect_core(11'h004, 12'h055, 12'h123, "after back-to-back writes");

        $display("status mirror");
        max_skew = 8'd121;
        bist_done = 1'b1;
        bist_any_fail = 1'b1;
        bist_fail_vec = 22'h20_0081;
        wait_clk(40);
        expect_read(MAX_SKEW, 32'd121, "MAX_SKEW");
        expect_read(BIST_STATUS, 32'h3, "BIST_STATUS");
        expect_read(BIST_FAIL, 32'h20_0081, "BIST_FAIL");
      end

      "faults": begin
        $display("a masked and an unmasked cause");
        ahb_write(CTRL, 32'h0000_0001);
        wait_clk(40);
        pulse_cause(0);
        wait_clk(40);
        expect_read(FAULT_STATUS, 32'h0000_0001, "masked cause is sticky but no fault");
        expect_read(FAULT_COUNT, 32'h0, "masked cause is not counted");
        pulse_cause(3);
        @(posedge clk);
        #0.1;
        cause = 11'h0C0;
        @(posedge clk);
        #0.1;
        cause = '0;
        wait_clk(40);
        expect_read(FAULT_STATUS, 32'h8000_00C9, "sticky causes and fault");
        expect_read(FAULT_COUNT, 32'h3, "count of unmasked pulses");

        $display("write one to clear");
        write_read(FAULT_STATUS, 32'h0000_0048, 32'h8000_0081);
        for (int i = 0; i < 40; i++) begin
          expect_read(FAULT_STATUS, 32'h8000_0081, "cleared bits stay clear");
        end
        check(sticky === 11'h081, "core sticky bits not cleared");
        check(clear_pulses == 1, "not exactly one clear pulse");
        check(fault === 1'b1, "fault cleared by a status write");

        $display("a cause after its clear shows again");
        pulse_cause(6);
        wait_clk(60);
        expect_read(FAULT_STATUS, 32'h8000_00C1, "new cause after a clear");
      end

      "count": begin
        $display("every cause on for 6,000 cycles saturates the count");
        @(posedge clk);
        #0.1;
        cause = '1;
        wait_clk(6000);
        #0.1;
        cause = '0;
        wait_clk(40);
        expect_read(FAULT_COUNT, 32'hFFFF, "count saturates");
        pulse_cause(1);
        wait_clk(40);
        expect_read(FAULT_COUNT, 32'hFFFF, "count holds at its limit");
        expect_read(FAULT_STATUS, 32'h8000_07FF, "all causes sticky");
      end

      "core_reset": begin
        $display("program, then rst_n alone in the middle of a fault");
        ahb_write(CTRL, 32'h0000_0100);
        ahb_write(SKEW_LIMIT, 32'h0000_0099);
        ahb_write(SNOOP_TIMEOUT, 32'h0000_0777);
        wait_clk(40);
        pulse_cause(2);
        wait_clk(10);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        wait_clk(3);
        check(ctrl_loaded === 1'b0, "ctrl_loaded stays high in rst_n");
        check(skew_limit === 12'd128, "core keeps skew_limit through rst_n");
        #0.2;
        rst_n = 1'b1;
        wait_clk(3);
        check(ctrl_loaded === 1'b0, "ctrl_loaded high right after rst_n");
        wait_clk(40);
        expect_core(11'h100, 12'h099, 12'h777, "after rst_n");
        expect_read(CTRL, 32'h100, "CTRL kept through rst_n");
        expect_read(FAULT_STATUS, 32'h0, "status follows the core reset");
        check(clear_pulses == 0, "clear pulse after rst_n");
      end

      "fabric_reset": begin
        $display("program, fault, then hresetn alone");
        ahb_write(CTRL, 32'h0000_0200);
        ahb_write(SKEW_LIMIT, 32'h0000_0033);
        wait_clk(40);
        pulse_cause(5);
        max_skew = 8'd17;
        wait_clk(40);
        expect_read(FAULT_STATUS, 32'h8000_0020, "status before hresetn");
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        // Release hresetn with a write already in its address phase
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        $display("access in the first cycle after hresetn");
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = SNOOP_TIMEOUT;
        @(posedge hclk);
        #0.1;
        ahb_hwrite = 1'b0;
        ahb_hwdata = 32'h0000_0345;
        @(posedge hclk);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge hclk);
        check(ahb_hrdata === 32'h345, "write or read in the first cycle after hresetn lost");
        expect_read(CTRL, 32'h0, "CTRL back to default");
        expect_read(SKEW_LIMIT, 32'h80, "SKEW_LIMIT back to default");
        wait_clk(40);
        expect_core(11'h0, 12'd128, 12'h345, "after hresetn");
        expect_read(FAULT_STATUS, 32'h8000_0020, "status mirrored again after hresetn");
        expect_read(MAX_SKEW, 32'd17, "MAX_SKEW mirrored again");
        check(fault === 1'b1 && sticky === 11'h020, "core fault state changed by hresetn");
      end

      "inject": begin
        // Clear requests that never arrive must fail the bench
        force u_dut.clear_load = 1'b0;
        pulse_cause(4);
        wait_clk(40);
        write_read(FAULT_STATUS, 32'h0000_0010, 32'h8000_0000);
        wait_clk(80);
        check(sticky === 11'h0, "core sticky bit not cleared");
        check(clear_pulses == 1, "not exactly one clear pulse");
      end

      default: begin
        check(1'b0, "unknown test");
      end
    endcase

    check(held_changes == 0, "control word moved while its request was in flight");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
