// Unknown control outputs after reset
`timescale 1ns / 1ps

module hacksaw_lsc_xcheck_tb;

  `include "hacksaw_lsc_ports.svh"

  localparam real CLK_NS = 0.943;
  localparam real HCLK_NS = 2.5;

  // rst_n acts at the first clk edge after it is asserted and hresetn at the first hclk edge,
  // both through registers that drive the pins, so every control output is known after one
  // edge of its clock. The bench holds both resets for eight edges.
  localparam int RESET_EDGES = 1;
  localparam int HOLD_EDGES = 8;
  localparam int RUN_CYCLES = 400;

  hacksaw_lsc dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // Every output but the flit data buses, fill_out and ahb_hrdata
  wire [15:0] clk_outputs = {lead_req_lcrdv, lead_rsp_lcrdv, lead_dat_lcrdv, lead_linkactiveack,
                             trail_req_lcrdv, trail_rsp_lcrdv, trail_dat_lcrdv, trail_linkactiveack,
                             out_req_flitv, out_rsp_flitv, out_dat_flitv, out_linkactivereq,
                             fault, bist_done, bist_fail, 1'b0};
  wire [1:0] hclk_outputs = {ahb_hreadyout, ahb_hresp};
  string clk_names [16] = '{"lead_req_lcrdv", "lead_rsp_lcrdv", "lead_dat_lcrdv", "lead_linkactiveack",
                            "trail_req_lcrdv", "trail_rsp_lcrdv", "trail_dat_lcrdv", "trail_linkactiveack",
                            "out_req_flitv", "out_rsp_flitv", "out_dat_flitv", "out_linkactivereq",
                            "fault", "bist_done", "bist_fail", ""};

  bit checking_clk = 0;
  bit checking_hclk = 0;
  int errors = 0;
  int samples = 0;

  // Sample on the falling edge, half a period after the registers have changed
  always @(negedge clk) begin
    if (checking_clk) begin
      samples++;
      for (int i = 15; i > 0; i--) begin
        if ($isunknown(clk_outputs[i])) begin
          errors++;
          if (errors <= 10) $display("xcheck: %0.1f ns %s is %b", $realtime, clk_names[15 - i], clk_outputs[i]);
        end
      end
      if ($isunknown(scan_out)) begin
        errors++;
        if (errors <= 10) $display("xcheck: %0.1f ns scan_out is %h", $realtime, scan_out);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking_hclk && $isunknown(hclk_outputs)) begin
      errors++;
      if (errors <= 10) $display("xcheck: %0.1f ns ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
    end
  end

  initial begin
    $display("xcheck: rst_n and hresetn asserted at time 0, control outputs checked from edge %0d", RESET_EDGES);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        checking_clk = 1;
      end
      begin
        repeat (RESET_EDGES) @(posedge hclk);
        checking_hclk = 1;
      end
    join

    // Release both resets and let the block come up with the copies and receiver idle
    repeat (HOLD_EDGES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released, %0d cycles idle", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("xcheck: %0d clk samples of 15 control outputs and scan_out, hclk outputs alongside", samples);
    if (errors == 0) begin
      $display("xcheck: no control output unknown after reset");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d unknown samples", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
