// BIST controller, collars and macro models
`timescale 1ns / 1ps
module bist_tb;
  import lsc_pkg::*;

  localparam int LIMIT_CYCLES = 1400;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  rst_sync_n;
  logic                  bist_mode = 1'b0;
  logic                  bist_start = 1'b0;
  logic [BIST_CMD_W-1:0] bist_cmd;
  logic [MACROS-1:0]     bist_fail_vec;
  logic                  bist_done;
  logic                  bist_fail;
  logic                  cause_bist;

  logic                  wr_en = 1'b0;
  logic [6:0]            wr_addr = '0;
  logic [63:0]           wr_data = '0;
  logic                  rd_en = 1'b0;
  logic [6:0]            rd_addr = '0;
  logic [63:0]           rd_data [MACROS];

  string                 test;
  int                    errors = 0;
  int                    cause_count = 0;
  int                    cycle = 0;

  always #0.4715 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cause_bist === 1'b1) begin
      cause_count <= cause_count + 1;
    end
  end

  lsc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  lsc_bist_ctrl u_ctrl (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_cmd      (bist_cmd),
    .bist_fail_vec (bist_fail_vec),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .cause_bist    (cause_bist)
  );

  // Twelve 128-deep, nine 64-deep and one 32-deep collar
  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    localparam int DEPTH = (i < 12) ? 128 : ((i == MACROS - 1) ? 32 : 64);
    localparam int AW = $clog2(DEPTH);

    lsc_mem_collar #(
      .DEPTH (DEPTH),
      .AW    (AW)
    ) u_collar (
      .clk       (clk),
      .bist_mode (bist_mode),
      .bist_cmd  (bist_cmd),
      .fail      (bist_fail_vec[i]),
      .wr_en     (wr_en),
      .wr_addr   (wr_addr[AW-1:0]),
      .wr_data   (wr_data),
      .wr_mask   (64'h0000_0000_ffff_ffff),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr[AW-1:0]),
      .rd_data   (rd_data[i])
    );
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Pulse bist_start and wait for done
  task automatic run_bist(output int cycles);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < 2 * LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic expect_pass(input string label);
    int cycles;
    int causes_before;
    causes_before = cause_count;
    run_bist(cycles);
    $display("%s: done after %0d cycles, fail %b, fail vector %h", label, cycles, bist_fail, bist_fail_vec);
    check(bist_done === 1'b1, "bist_done not set");
    check(cycles <= LIMIT_CYCLES, "BIST longer than 1,400 cycles");
    check(bist_fail === 1'b0, "bist_fail set on good macros");
    check(bist_fail_vec === '0, "a collar flags a good macro");
    repeat (4) @(negedge clk);
    check(cause_count == causes_before, "cause_bist pulsed on a pass");
  endtask

  task automatic expect_fail(input int macro, input string label);
    int cycles;
    int causes_before;
    causes_before = cause_count;
    run_bist(cycles);
    $display("%s: done after %0d cycles, fail %b, fail vector %h", label, cycles, bist_fail, bist_fail_vec);
    check(bist_done === 1'b1, "bist_done not set");
    check(bist_fail === 1'b1, "bist_fail not set on a faulty macro");
    check(bist_fail_vec === (MACROS'(1) << macro), "fail vector does not name exactly the faulty macro");
    repeat (4) @(negedge clk);
    check(cause_count == causes_before + 1, "cause_bist did not pulse once");
  endtask

  // Functional write and read through collar 0
  task automatic functional_access();
    @(negedge clk);
    wr_en = 1'b1;
    wr_addr = 7'd77;
    wr_data = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 7'd77;
    @(negedge clk);
    rd_en = 1'b0;
    $display("functional read after BIST: %h", rd_data[0]);
    check(rd_data[0][31:0] === 32'h89ab_cdef, "functional write or read lost after BIST");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "pass";
    end
    $display("bist_tb: test %s", test);

    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(bist_fail_vec === '0, "collar fail bits not clear after reset");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "results not clear after reset");
    bist_mode = 1'b1;
    @(negedge clk);

    case (test)
      "pass": begin
        expect_pass("march on good macros");
        expect_pass("second run");
        bist_mode = 1'b0;
        functional_access();
      end
      "inject": begin
        // A stuck bit that this run does not expect, to show the checks fire
        force g_macro[3].u_collar.g_ram128.u_ram.u_macro.rdata_out[9] = 1'b0;
        expect_pass("march with an unexpected stuck bit");
      end
      "stuck": begin
        force g_macro[7].u_collar.g_ram128.u_ram.u_macro.rdata_out[5] = 1'b1;
        expect_fail(7, "stuck-at-1 in a 128-deep macro");
        release g_macro[7].u_collar.g_ram128.u_ram.u_macro.rdata_out[5];
        expect_pass("after release");
        force g_macro[15].u_collar.g_ram64.u_ram.u_macro.rdata_out[63] = 1'b0;
        expect_fail(15, "stuck-at-0 in a 64-deep macro");
        release g_macro[15].u_collar.g_ram64.u_ram.u_macro.rdata_out[63];
        force g_macro[21].u_collar.g_ram64.u_ram.u_macro.rdata_out[0] = 1'b1;
        expect_fail(21, "stuck-at-1 in a 32-deep macro");
        release g_macro[21].u_collar.g_ram64.u_ram.u_macro.rdata_out[0];
      end
      "abort": begin
        // Drop bist_mode in the middle of a run, then run again
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        repeat (500) @(negedge clk);
        bist_mode = 1'b0;
        repeat (20) @(negedge clk);
        check(bist_done === 1'b0, "bist_done set by an aborted run");
        bist_mode = 1'b1;
        expect_pass("run after an abort");
      end
      "reset": begin
        // rst_n in the middle of a run clears the results
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        repeat (700) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        check(bist_done === 1'b0 && bist_fail === 1'b0, "results survive rst_n");
        check(bist_fail_vec === '0, "collar fail bits survive rst_n");
        repeat (1400) @(negedge clk);
        check(bist_done === 1'b0, "run continued after rst_n");
        expect_pass("run after rst_n");
      end
      default: begin
        check(1'b0, "unknown test");
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
