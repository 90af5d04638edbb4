// Hacksaw-LSC top-level testbench
`timescale 1ns / 1ps

module hacksaw_lsc_tb;

  import lsc_pkg::*;
  import lsc_tb_pkg::*;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SKEW_LIMIT = 12'h008;
  localparam logic [11:0] REG_SNOOP_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h010;
  localparam logic [11:0] REG_FAULT_COUNT = 12'h014;
  localparam logic [11:0] REG_MAX_SKEW = 12'h018;
  localparam logic [11:0] REG_BIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4C534301;

  // Clocks and resets
  real period_ns = 0.943;
  real hclk_period_ns = 2.5;
  logic clk = 0;
  logic hclk = 0;
  logic tb_clk = 0;
  logic tb_hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  // Copy ports
  logic lead_req_flitv, lead_rsp_flitv, lead_dat_flitv, lead_linkactivereq;
  logic [REQ_W-1:0] lead_req_flit;
  logic [RSP_W-1:0] lead_rsp_flit;
  logic [DAT_W-1:0] lead_dat_flit;
  logic lead_req_lcrdv, lead_rsp_lcrdv, lead_dat_lcrdv, lead_linkactiveack;
  logic trail_req_flitv, trail_rsp_flitv, trail_dat_flitv, trail_linkactivereq;
  logic [REQ_W-1:0] trail_req_flit;
  logic [RSP_W-1:0] trail_rsp_flit;
  logic [DAT_W-1:0] trail_dat_flit;
  logic trail_req_lcrdv, trail_rsp_lcrdv, trail_dat_lcrdv, trail_linkactiveack;

  // Outbound port
  logic out_req_flitv, out_rsp_flitv, out_dat_flitv, out_linkactivereq;
  logic [REQ_W-1:0] out_req_flit;
  logic [RSP_W-1:0] out_rsp_flit;
  logic [DAT_W-1:0] out_dat_flit;
  logic out_req_lcrdv, out_rsp_lcrdv, out_dat_lcrdv, out_linkactiveack;

  // Fill bus, AHB-Lite, fault, test and BIST
  logic [FILL_W-1:0] fill_in = '0;
  logic [FILL_W-1:0] fill_out;
  logic ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata, ahb_hrdata;
  logic fault;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic bist_mode = 0;
  logic bist_start = 0;
  logic bist_done, bist_fail;

  // A single slave drives the bus ready
  assign ahb_hready = ahb_hreadyout;

  hacksaw_lsc dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .lead_req_flitv      (lead_req_flitv),
    .lead_req_flit       (lead_req_flit),
    .lead_rsp_flitv      (lead_rsp_flitv),
    .lead_rsp_flit       (lead_rsp_flit),
    .lead_dat_flitv      (lead_dat_flitv),
    .lead_dat_flit       (lead_dat_flit),
    .lead_linkactivereq  (lead_linkactivereq),
    .lead_req_lcrdv      (lead_req_lcrdv),
    .lead_rsp_lcrdv      (lead_rsp_lcrdv),
    .lead_dat_lcrdv      (lead_dat_lcrdv),
    .lead_linkactiveack  (lead_linkactiveack),
    .trail_req_flitv     (trail_req_flitv),
    .trail_req_flit      (trail_req_flit),
    .trail_rsp_flitv     (trail_rsp_flitv),
    .trail_rsp_flit      (trail_rsp_flit),
    .trail_dat_flitv     (trail_dat_flitv),
    .trail_dat_flit      (trail_dat_flit),
    .trail_linkactivereq (trail_linkactivereq),
    .trail_req_lcrdv     (trail_req_lcrdv),
    .trail_rsp_lcrdv     (trail_rsp_lcrdv),
    .trail_dat_lcrdv     (trail_dat_lcrdv),
    .trail_linkactiveack (trail_linkactiveack),
    .out_req_flitv       (out_req_flitv),
    .out_req_flit        (out_req_flit),
    .out_rsp_flitv       (out_rsp_flitv),
    .out_rsp_flit        (out_rsp_flit),
    .out_dat_flitv       (out_dat_flitv),
    .out_dat_flit        (out_dat_flit),
    .out_linkactivereq   (out_linkactivereq),
    .out_req_lcrdv       (out_req_lcrdv),
    .out_rsp_lcrdv       (out_rsp_lcrdv),
    .out_dat_lcrdv       (out_dat_lcrdv),
    .out_linkactiveack   (out_linkactiveack),
    .fill_in             (fill_in),
    .fill_out            (fill_out),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .fault               (fault),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_mode           (bist_mode),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  lsc_tb_copy #(.COPY(LEAD)) u_lead (
    .clk           (tb_clk),
    .rst_n         (rst_n),
    .req_flitv     (lead_req_flitv),
    .req_flit      (lead_req_flit),
    .rsp_flitv     (lead_rsp_flitv),
    .rsp_flit      (lead_rsp_flit),
    .dat_flitv     (lead_dat_flitv),
    .dat_flit      (lead_dat_flit),
    .linkactivereq (lead_linkactivereq),
    .req_lcrdv     (lead_req_lcrdv),
    .rsp_lcrdv     (lead_rsp_lcrdv),
    .dat_lcrdv     (lead_dat_lcrdv),
    .linkactiveack (lead_linkactiveack)
  );

  lsc_tb_copy #(.COPY(TRAIL)) u_trail (
    .clk           (tb_clk),
    .rst_n         (rst_n),
    .req_flitv     (trail_req_flitv),
    .req_flit      (trail_req_flit),
    .rsp_flitv     (trail_rsp_flitv),
    .rsp_flit      (trail_rsp_flit),
    .dat_flitv     (trail_dat_flitv),
    .dat_flit      (trail_dat_flit),
    .linkactivereq (trail_linkactivereq),
    .req_lcrdv     (trail_req_lcrdv),
    .rsp_lcrdv     (trail_rsp_lcrdv),
    .dat_lcrdv     (trail_dat_lcrdv),
    .linkactiveack (trail_linkactiveack)
  );

  lsc_tb_receiver u_receiver (
    .clk           (tb_clk),
    .rst_n         (rst_n),
    .req_flitv     (out_req_flitv),
    .rsp_flitv     (out_rsp_flitv),
    .dat_flitv     (out_dat_flitv),
    .linkactivereq (out_linkactivereq),
    .req_lcrdv     (out_req_lcrdv),
    .rsp_lcrdv     (out_rsp_lcrdv),
    .dat_lcrdv     (out_dat_lcrdv),
    .linkactiveack (out_linkactiveack)
  );

  lsc_tb_ahb u_ahb (
    .hclk      (tb_hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  lsc_tb_model u_model (
    .clk                 (tb_clk),
    .rst_n               (rst_n),
    .fault               (fault),
    .lead_req_flitv      (lead_req_flitv),
    .lead_req_flit       (lead_req_flit),
    .lead_rsp_flitv      (lead_rsp_flitv),
    .lead_rsp_flit       (lead_rsp_flit),
    .lead_dat_flitv      (lead_dat_flitv),
    .lead_dat_flit       (lead_dat_flit),
    .lead_linkactiveack  (lead_linkactiveack),
    .lead_req_lcrdv      (lead_req_lcrdv),
    .lead_rsp_lcrdv      (lead_rsp_lcrdv),
    .lead_dat_lcrdv      (lead_dat_lcrdv),
    .trail_req_flitv     (trail_req_flitv),
    .trail_req_flit      (trail_req_flit),
    .trail_rsp_flitv     (trail_rsp_flitv),
    .trail_rsp_flit      (trail_rsp_flit),
    .trail_dat_flitv     (trail_dat_flitv),
    .trail_dat_flit      (trail_dat_flit),
    .trail_linkactiveack (trail_linkactiveack),
    .trail_req_lcrdv     (trail_req_lcrdv),
    .trail_rsp_lcrdv     (trail_rsp_lcrdv),
    .trail_dat_lcrdv     (trail_dat_lcrdv),
    .out_req_flitv       (out_req_flitv),
    .out_req_flit        (out_req_flit),
    .out_rsp_flitv       (out_rsp_flitv),
    .out_rsp_flit        (out_rsp_flit),
    .out_dat_flitv       (out_dat_flitv),
    .out_dat_flit        (out_dat_flit)
  );

  // Clocks. The bench acts a fifth of a period after each rising edge (tb_clk, tb_hclk), so that
  // gated clocks inside the design never see an input change at their own edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 5.0) tb_clk = 1;
      #(period_ns / 2.0 - period_ns / 5.0) clk = 0;
      tb_clk = 0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1;
      #(hclk_period_ns / 5.0) tb_hclk = 1;
      #(hclk_period_ns / 2.0 - hclk_period_ns / 5.0) hclk = 0;
      tb_hclk = 0;
    end
  end

  // Count rising clk edges: at each tb_clk edge, cycle is the number of the edge just taken
  always @(posedge clk) cycle = cycle + 1;

  // Fill bus: new data every cycle, checked two cycles later whatever the resets do
  logic [FILL_W-1:0] fill_history[4];
  longint fill_checked = 0;

  always @(posedge tb_clk) begin
    automatic logic [FILL_W-1:0] next_fill;
    fill_history[(cycle - 1) % 4] = fill_in;
    if (cycle >= 4) begin
      if (fill_out !== fill_history[(cycle - 2) % 4]) begin
        fail($sformatf("fill_out differs from fill_in two cycles earlier (rst_n %0d)", rst_n));
      end
      fill_checked++;
    end
    next_fill = {mix64(cycle * 5 + 1), mix64(cycle * 5 + 2), mix64(cycle * 5 + 3), mix64(cycle * 5 + 4),
                 mix64(cycle * 5 + 5)} >> (320 - FILL_W);
    fill_in <= next_fill;
  end

  // Stop at the first error
  always @(posedge tb_clk) begin
    if (error_count != 0 && !finished) begin
      finished = 1;
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  end

  // Watchdog
  longint watchdog_cycles = 200000;
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    finished = 1;
    $display("BENCH FAIL watchdog: the run did not finish within %0d cycles", watchdog_cycles);
    $finish;
  end

  // Free a gated snoop index when its response is on the outbound pins. The release runs a tenth of a
  // period after the clock edge, ahead of the copies, so that the first legal cycle does not depend on
  // the order of processes at the bench edge. +reuse_early frees it one cycle too soon, for the cycle of
  // the response itself.
  bit reuse_early = 0;
  initial reuse_early = $test$plusargs("reuse_early");

  function automatic void release_snoop_index(logic [TXNID_W-1:0] txnid);
    automatic int index = snoop_index(txnid);
    snoop_owner[index] = -1;
    snoop_free_from[index] = reuse_early ? cycle : cycle + 1;
  endfunction

  always @(posedge clk) begin
    #(period_ns / 10.0);
    if (rst_n && out_rsp_flitv) release_snoop_index(out_rsp_flit[TXNID_W-1:0]);
    if (rst_n && out_dat_flitv && dat_opcode(flit_t'(out_dat_flit)) == int'(DAT_SNP_RESP_DATA)) begin
      release_snoop_index(out_dat_flit[DAT_TXNID_LSB +: TXNID_W]);
    end
  end

  // Steps shared by the tests

  int next_seq = 0;
  int next_snoop_txnid = 0;
  string test_name = "workload";

  task automatic step(int count);
    repeat (count) @(posedge tb_clk);
  endtask

  task automatic note(string message);
    if (!finished) $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  function automatic logic [TXNID_W-1:0] take_snoop_txnid();
    logic [TXNID_W-1:0] txnid;
    txnid = TXNID_W'(next_snoop_txnid);
    next_snoop_txnid = (next_snoop_txnid + 1) % (1 << TXNID_W);
    return txnid;
  endfunction

  // Reset both domains together
  task automatic reset_both();
    checks_on = 0;
    @(posedge tb_clk);
    rst_n <= 0;
    hresetn <= 0;
    clear_stimulus();
    ctrl_mask = 0;
    ctrl_skew_limit = SKEW_LIMIT_DEFAULT;
    ctrl_snoop_timeout = SNOOP_TIMEOUT_DEFAULT;
    step(4);
    checks_on = 1;
    step(12);
    @(posedge tb_hclk);
    hresetn <= 1;
    @(posedge tb_clk);
    rst_n <= 1;
    step(2);
  endtask

  // Pulse rst_n alone; the AHB registers keep their values
  task automatic reset_core(int length);
    @(posedge tb_clk);
    rst_n <= 0;
    clear_stimulus();
    step(length);
    rst_n <= 1;
    step(1);
  endtask

  task automatic links_up(int limit = 600);
    longint start = cycle;
    u_lead.want_link = 1;
    u_trail.want_link = 1;
    while (!(u_lead.running() && u_trail.running() && out_linkactiveack)) begin
      if (cycle - start > limit) begin
        fail($sformatf("links not running %0d cycles after the request", limit));
        return;
      end
      step(1);
    end
    note($sformatf("links running after %0d cycles", cycle - start));
  endtask

  task automatic wait_drain(int limit, string what);
    longint start = cycle;
    while (pending_stimulus() != 0 || !u_model.idle_now) begin
      if (cycle - start > limit) begin
        u_model.report_backlog = 1;
        step(1);
        fail($sformatf("%s: flits still pending after %0d cycles (%0d unsent)", what, limit, pending_stimulus()));
        return;
      end
      if ((cycle - start) % 1000 == 999) note($sformatf("%0d flits still to send", pending_stimulus()));
      step(1);
    end
    step(4);
    if (!fault) begin
      check_macros_idle(what);
      check_macro_counts(what);
    end
  endtask

  task automatic wait_sent(int limit, string what);
    longint start = cycle;
    while (pending_stimulus() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: copies still hold %0d flits after %0d cycles", what, pending_stimulus(), limit));
        return;
      end
      step(1);
    end
  endtask

  // A longer wait (+fault_wait) helps to find how late a missed fault comes
  int fault_wait = 0;
  initial void'($value$plusargs("fault_wait=%d", fault_wait));

  task automatic wait_fault(int limit, string what);
    longint start = cycle;
    if (fault_wait > limit) limit = fault_wait;
    while (!u_model.fault_seen) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no fault within %0d cycles", what, limit));
        return;
      end
      step(1);
    end
  endtask

  // Offer a stream that the leading copy sends and the trailing copy repeats at the mirror skew
  task automatic offer_stream(int channel, int count, longint start, int interval = 1);
    for (int i = 0; i < count; i++) begin
      automatic int seq = next_seq++;
      automatic logic [TXNID_W-1:0] txnid = (channel == CH_RSP) ? take_snoop_txnid() : TXNID_W'(seq);
      offer(LEAD, channel, make_flit(channel, seq, txnid), start + i * interval, 1, channel == CH_RSP, seq);
    end
  endtask

  task automatic offer_snoop_data_stream(int count, longint start, int interval = 1);
    for (int i = 0; i < count; i++) begin
      automatic int seq = next_seq++;
      offer(LEAD, CH_DAT, make_snoop_data(seq, take_snoop_txnid()), start + i * interval, 1, 1, seq);
    end
  endtask

  // Offer one pair of flits at chosen cycles
  task automatic offer_pair(int channel, flit_t lead_value, flit_t trail_value, longint lead_at, longint trail_at,
                            bit gated = 0);
    automatic int seq = next_seq++;
    offer(LEAD, channel, lead_value, lead_at, 0, gated, seq);
    offer(TRAIL, channel, trail_value, trail_at, 0, gated, seq);
  endtask

  task automatic set_receiver(int credits, int interval, int latency);
    for (int channel = 0; channel < 3; channel++) begin
      u_receiver.credit_limit[channel] = credits;
      u_receiver.grant_interval[channel] = interval;
      u_receiver.return_latency[channel] = latency;
      u_receiver.withhold_from[channel] = -1;
      u_receiver.withhold_to[channel] = -1;
    end
  endtask

  // Serve register accesses from one process
  bit access_pending = 0;
  bit access_write = 0;
  logic [11:0] access_offset = '0;
  logic [31:0] access_data = '0;
  bit status_pending = 0;
  string status_where = "";

  initial begin
    forever begin
      wait (access_pending || status_pending);
      if (status_pending) begin
        step(60);
        u_ahb.read(REG_FAULT_STATUS, access_data);
        note($sformatf("FAULT_STATUS 0x%08h", access_data));
        u_model.check_status(access_data, status_where);
        status_pending = 0;
      end else if (access_write) begin
        u_ahb.write(access_offset, access_data);
        access_pending = 0;
      end else begin
        u_ahb.read(access_offset, access_data);
        access_pending = 0;
      end
    end
  end

  task automatic write_register(logic [11:0] offset, logic [31:0] value);
    access_offset = offset;
    access_data = value;
    access_write = 1;
    access_pending = 1;
    wait (!access_pending);
  endtask

  task automatic read_register(logic [11:0] offset, output logic [31:0] value);
    access_offset = offset;
    access_write = 0;
    access_pending = 1;
    wait (!access_pending);
    value = access_data;
  endtask

  task automatic expect_register(logic [11:0] offset, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] value;
    read_register(offset, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("AHB read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", offset, value, expected, care));
    end
  endtask

  // Program the control word and give the handshake time to reach the core
  task automatic write_control(logic [11:0] offset, int unsigned value);
    write_register(offset, value);
    case (offset)
      REG_CTRL: ctrl_mask = value & ((1 << FAULT_CAUSES) - 1);
      REG_SKEW_LIMIT: ctrl_skew_limit = value & 12'hFFF;
      REG_SNOOP_TIMEOUT: ctrl_snoop_timeout = value & 12'hFFF;
      default: ;
    endcase
    step(60);
  endtask

  // Let the status mirror settle, then compare FAULT_STATUS with the model
  task automatic check_status(string where);
    status_where = where;
    status_pending = 1;
    wait (!status_pending);
  endtask

  task automatic print_rate(string figure, int channel);
    longint window = u_model.out_last[channel] - u_model.out_first[channel] + 1;
    longint rate = (window > 0) ? (u_model.out_count[channel] * 1000) / window : 0;
    $display("FIGURE %s %0d", figure, rate);
  endtask

  task automatic expect_no_fault(string where);
    if (fault !== 1'b0 || u_model.fault_seen) fail($sformatf("%s: fault output is high", where));
    check_status(where);
  endtask

  `include "lsc_tb_macros.svh"
  `include "lsc_tb_tests.svh"

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    clear_snoop_owners();
    $display("[0] %s: start, SNOOP_ENTRIES %0d", test_name, SNOOP_ENTRIES);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "skew120": test_skew120();
      "skew120_dat": test_skew120_dat();
      "latency": test_latency();
      "faults": test_faults();
      "resets": test_resets();
      "bist": test_bist();
      "readout_crc": test_readout_crc();
      "backpressure": test_backpressure();
      "snoop_cases": test_snoop_cases();
      "credits": test_credits();
      "fill": test_fill();
      "collision": test_collision();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    step(2);
    note($sformatf("macro reads/writes%s", macro_counts()));
    $display("[%0d] %s: done, %0d fill cycles checked", cycle, test_name, fill_checked);
    finished = 1;
    if (error_count != 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
