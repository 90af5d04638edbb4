// Trunk smoke test
`timescale 1ns/1ps
module trunk_smoke_tb;
  import lsc_pkg::*;

  localparam int LATENCY = 6;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              hclk = 1'b0;
  logic              hresetn = 1'b0;
  logic              lead_req_flitv = 1'b0;
  logic [REQ_W-1:0]  lead_req_flit = '0;
  logic              lead_rsp_flitv = 1'b0;
  logic [RSP_W-1:0]  lead_rsp_flit = '0;
  logic              lead_dat_flitv = 1'b0;
  logic [DAT_W-1:0]  lead_dat_flit = '0;
  logic              lead_linkactivereq = 1'b0;
  logic              lead_req_lcrdv;
  logic              lead_rsp_lcrdv;
  logic              lead_dat_lcrdv;
  logic              lead_linkactiveack;
  logic              trail_req_flitv = 1'b0;
  logic [REQ_W-1:0]  trail_req_flit = '0;
  logic              trail_rsp_flitv = 1'b0;
  logic [RSP_W-1:0]  trail_rsp_flit = '0;
  logic              trail_dat_flitv = 1'b0;
  logic [DAT_W-1:0]  trail_dat_flit = '0;
  logic              trail_linkactivereq = 1'b0;
  logic              trail_req_lcrdv;
  logic              trail_rsp_lcrdv;
  logic              trail_dat_lcrdv;
  logic              trail_linkactiveack;
  logic              out_req_flitv;
  logic [REQ_W-1:0]  out_req_flit;
  logic              out_rsp_flitv;
  logic [RSP_W-1:0]  out_rsp_flit;
  logic              out_dat_flitv;
  logic [DAT_W-1:0]  out_dat_flit;
  logic              out_linkactivereq;
  logic              out_req_lcrdv = 1'b0;
  logic              out_rsp_lcrdv = 1'b0;
  logic              out_dat_lcrdv = 1'b0;
  logic              out_linkactiveack = 1'b0;
  logic [FILL_W-1:0] fill_in = '0;
  logic [FILL_W-1:0] fill_out;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = '0;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready = 1'b1;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              fault;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [31:0]       scan_in = '0;
  logic [31:0]       scan_out;
  logic              bist_mode = 1'b0;
  logic              bist_start = 1'b0;
  logic              bist_done;
  logic              bist_fail;

  hacksaw_lsc dut (.*);

  always #0.4715 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Bench state, updated once per cycle at the falling edge
  int unsigned      edges;
  int               receiver_credits;
  int               receiver_delay;
  int unsigned      refill_edge [$];
  int               refill_channel [$];
  int               errors;
  int               lead_credits [3];
  int               trail_credits [3];
  int               receiver_held [3];
  logic [REQ_W-1:0] lead_req_queue [$];
  logic [REQ_W-1:0] trail_req_queue [$];
  logic [DAT_W-1:0] lead_dat_queue [$];
  logic [DAT_W-1:0] trail_dat_queue [$];
  logic [REQ_W-1:0] expect_req [$];
  int unsigned      expect_req_edge [$];
  logic [DAT_W-1:0] expect_dat [$];
  int unsigned      expect_dat_edge [$];
  int unsigned      lead_req_sent_edge [$];
  int unsigned      lead_dat_sent_edge [$];
  int unsigned      skew;
  bit               lockstep;
  bit               expect_out;
  int               req_out_count;
  int               dat_out_count;
  int unsigned      first_out_edge;
  int unsigned      last_out_edge;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  function automatic logic [REQ_W-1:0] random_req();
    logic [REQ_W-1:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom};
    flit[REQ_OPCODE_LSB +: REQ_OPCODE_W] = 7'h01 + 7'($urandom_range(0, 100));
    return flit;
  endfunction

  function automatic logic [DAT_W-1:0] random_dat();
    logic [DAT_W-1:0] flit;
    for (int i = 0; i < DAT_W / 16; i++) begin
      flit[i*16 +: 16] = 16'($urandom);
    end
    flit[DAT_OPCODE_LSB +: DAT_OPCODE_W] = ($urandom_range(0, 1) == 0) ? DAT_COPYBACK_WR : DAT_NONCOPYBACK_WR;
    return flit;
  endfunction

  // Sample the outputs of the last rising edge
  task automatic sample();
    logic [2:0] out_valid;
    if (lead_req_lcrdv) lead_credits[0]++;
    if (lead_rsp_lcrdv) lead_credits[1]++;
    if (lead_dat_lcrdv) lead_credits[2]++;
    if (trail_req_lcrdv) trail_credits[0]++;
    if (trail_rsp_lcrdv) trail_credits[1]++;
    if (trail_dat_lcrdv) trail_credits[2]++;
    for (int c = 0; c < 3; c++) begin
      if (lead_credits[c] > CREDIT_MAX || trail_credits[c] > CREDIT_MAX) begin
        $error("copy holds more than %0d credits on channel %0d", CREDIT_MAX, c);
        errors++;
      end
    end
    out_valid = {out_dat_flitv, out_rsp_flitv, out_req_flitv};
    for (int c = 0; c < 3; c++) begin
      if (out_valid[c]) begin
        refill_edge.push_back(edges + receiver_delay);
        refill_channel.push_back(c);
      end
    end
    while (refill_edge.size() != 0 && refill_edge[0] <= edges) begin
      receiver_held[refill_channel[0]]--;
      void'(refill_edge.pop_front());
      void'(refill_channel.pop_front());
    end
    if (out_valid != 3'b000) begin
      if (first_out_edge == 0) first_out_edge = edges;
      last_out_edge = edges;
    end
    if (out_rsp_flitv) begin
      $error("unexpected RSP flit on the outbound port");
      errors++;
    end
    if (out_req_flitv) begin
      req_out_count++;
      if (!expect_out || expect_req.size() == 0) begin
        $error("unexpected REQ flit at edge %0d", edges);
        errors++;
      end else begin
        if (out_req_flit !== expect_req[0] || edges != expect_req_edge[0]) begin
          $error("REQ flit at edge %0d, expected at edge %0d, data %0s", edges, expect_req_edge[0],
                 (out_req_flit === expect_req[0]) ? "equal" : "different");
          errors++;
        end
        void'(expect_req.pop_front());
        void'(expect_req_edge.pop_front());
      end
    end
    if (out_dat_flitv) begin
      dat_out_count++;
      if (!expect_out || expect_dat.size() == 0) begin
        $error("unexpected DAT flit at edge %0d", edges);
        errors++;
      end else begin
        if (out_dat_flit !== expect_dat[0] || edges != expect_dat_edge[0]) begin
          $error("DAT flit at edge %0d, expected at edge %0d, data %0s", edges, expect_dat_edge[0],
                 (out_dat_flit === expect_dat[0]) ? "equal" : "different");
          errors++;
        end
        void'(expect_dat.pop_front());
        void'(expect_dat_edge.pop_front());
      end
    end
    if (expect_out && expect_req.size() != 0 && edges > expect_req_edge[0]) begin
      $error("REQ flit due at edge %0d did not leave", expect_req_edge[0]);
      errors++;
      void'(expect_req.pop_front());
      void'(expect_req_edge.pop_front());
    end
    if (expect_out && expect_dat.size() != 0 && edges > expect_dat_edge[0]) begin
      $error("DAT flit due at edge %0d did not leave", expect_dat_edge[0]);
      errors++;
      void'(expect_dat.pop_front());
      void'(expect_dat_edge.pop_front());
    end
  endtask

  // Drive the outbound receiver: grant credits up to its limit, reusing each after a delay
  task automatic drive_receiver();
    logic [2:0] grant;
    out_linkactiveack = out_linkactivereq;
    for (int c = 0; c < 3; c++) begin
      grant[c] = out_linkactivereq && out_linkactiveack && receiver_held[c] < receiver_credits;
      if (grant[c]) receiver_held[c]++;
    end
    out_req_lcrdv = grant[0];
    out_rsp_lcrdv = grant[1];
    out_dat_lcrdv = grant[2];
  endtask

  // Drive both copies from their queues
  task automatic drive_copies();
    bit send_lead;
    bit send_trail;
    lead_req_flitv = 1'b0;
    lead_dat_flitv = 1'b0;
    trail_req_flitv = 1'b0;
    trail_dat_flitv = 1'b0;

    // REQ
    send_lead = lead_req_queue.size() != 0 && lead_credits[0] > 0;
    send_trail = trail_req_queue.size() != 0 && trail_credits[0] > 0;
    if (lockstep) begin
      send_lead = send_lead && send_trail;
      send_trail = send_lead;
    end else begin
      send_trail = send_trail && lead_req_sent_edge.size() != 0 && edges >= lead_req_sent_edge[0] + skew;
    end
    if (send_lead) begin
      lead_req_flitv = 1'b1;
      lead_req_flit = lead_req_queue.pop_front();
      lead_credits[0]--;
      lead_req_sent_edge.push_back(edges);
    end
    if (send_trail) begin
      trail_req_flitv = 1'b1;
      trail_req_flit = trail_req_queue.pop_front();
      trail_credits[0]--;
      void'(lead_req_sent_edge.pop_front());
      expect_req.push_back(trail_req_flit);
      expect_req_edge.push_back(edges + LATENCY);
    end

    // DAT
    send_lead = lead_dat_queue.size() != 0 && lead_credits[2] > 0;
    send_trail = trail_dat_queue.size() != 0 && trail_credits[2] > 0;
    if (lockstep) begin
      send_lead = send_lead && send_trail;
      send_trail = send_lead;
    end else begin
      send_trail = send_trail && lead_dat_sent_edge.size() != 0 && edges >= lead_dat_sent_edge[0] + skew;
    end
    if (send_lead) begin
      lead_dat_flitv = 1'b1;
      lead_dat_flit = lead_dat_queue.pop_front();
      lead_credits[2]--;
      lead_dat_sent_edge.push_back(edges);
    end
    if (send_trail) begin
      trail_dat_flitv = 1'b1;
      trail_dat_flit = trail_dat_queue.pop_front();
      trail_credits[2]--;
      void'(lead_dat_sent_edge.pop_front());
      expect_dat.push_back(trail_dat_flit);
      expect_dat_edge.push_back(edges + LATENCY);
    end
  endtask

  task automatic step();
    @(negedge clk);
    sample();
    drive_receiver();
    drive_copies();
  endtask

  task automatic run_until_drained(int limit);
    int waited;
    waited = 0;
    while ((lead_req_queue.size() != 0 || trail_req_queue.size() != 0 || lead_dat_queue.size() != 0
            || trail_dat_queue.size() != 0 || expect_req.size() != 0 || expect_dat.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      $error("traffic did not drain in %0d cycles", limit);
      errors++;
    end
    repeat (LATENCY + 2) step();
  endtask

  initial begin
    logic [REQ_W-1:0] req_flit;
    logic [DAT_W-1:0] dat_flit;
    int               flits;
    int               fault_edge;

    errors = 0;
    if (!$value$plusargs("receiver_credits=%d", receiver_credits)) begin
      receiver_credits = CREDIT_MAX;
    end
    if (!$value$plusargs("receiver_delay=%d", receiver_delay)) begin
      receiver_delay = 0;
    end
    lockstep = 1'b1;
    expect_out = 1'b1;
    for (int c = 0; c < 3; c++) begin
      lead_credits[c] = 0;
      trail_credits[c] = 0;
      receiver_held[c] = 0;
    end

    // Reset
    $display("smoke: reset, receiver grants %0d credits per channel, each reused after %0d cycles", receiver_credits,
             receiver_delay);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Bring the links up
    $display("smoke: link activation");
    lead_linkactivereq = 1'b1;
    trail_linkactivereq = 1'b1;
    for (int i = 0; i < 40 && !(lead_linkactiveack && trail_linkactiveack && out_linkactivereq); i++) begin
      step();
    end
    if (!(lead_linkactiveack && trail_linkactiveack && out_linkactivereq)) begin
      $error("links did not come up");
      errors++;
    end
    repeat (30) step();
    $display("smoke: credits lead %0d/%0d/%0d trail %0d/%0d/%0d", lead_credits[0], lead_credits[1], lead_credits[2],
             trail_credits[0], trail_credits[1], trail_credits[2]);
    if (lead_credits[0] != CREDIT_MAX || lead_credits[2] != CREDIT_MAX) begin
      $error("leading copy did not reach %0d REQ and DAT credits", CREDIT_MAX);
      errors++;
    end
    if (trail_credits[0] != receiver_credits || trail_credits[2] != receiver_credits - 1) begin
      $error("trailing credits differ from the pool less its reserve");
      errors++;
    end

    // Zero skew REQ and write data
    $display("smoke: zero skew, 200 REQ and 200 DAT flits");
    flits = 200;
    for (int i = 0; i < flits; i++) begin
      req_flit = random_req();
      dat_flit = random_dat();
      lead_req_queue.push_back(req_flit);
      trail_req_queue.push_back(req_flit);
      lead_dat_queue.push_back(dat_flit);
      trail_dat_queue.push_back(dat_flit);
    end
    first_out_edge = 0;
    req_out_count = 0;
    dat_out_count = 0;
    run_until_drained(20000);
    $display("smoke: %0d REQ and %0d DAT flits out over %0d cycles", req_out_count, dat_out_count,
             last_out_edge - first_out_edge + 1);
    if (req_out_count != flits || dat_out_count != flits) begin
      $error("flits lost at zero skew");
      errors++;
    end
    // The credit loop through the trailing copy needs 12 outbound credits for one flit per cycle.
    if (receiver_credits >= 12 && receiver_delay == 0 && last_out_edge - first_out_edge + 1 > flits + 2) begin
      $error("zero skew traffic below one flit per cycle");
      errors++;
    end

    // Leading copy ahead
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 40;
    end
    $display("smoke: %0d cycles of skew, 150 REQ and 150 DAT flits", skew);
    lockstep = 1'b0;
    for (int i = 0; i < 150; i++) begin
      req_flit = random_req();
      dat_flit = random_dat();
      lead_req_queue.push_back(req_flit);
      trail_req_queue.push_back(req_flit);
      lead_dat_queue.push_back(dat_flit);
      trail_dat_queue.push_back(dat_flit);
    end
    run_until_drained(20000);
    if (fault) begin
      $error("fault raised by clean traffic");
      errors++;
    end

    // One flipped bit in a trailing REQ flit
    $display("smoke: mismatch");
    lockstep = 1'b1;
    skew = 0;
    expect_out = 1'b0;
    req_flit = random_req();
    lead_req_queue.push_back(req_flit);
    req_flit[77] = ~req_flit[77];
    trail_req_queue.push_back(req_flit);
    fault_edge = -1;
    while (trail_req_queue.size() != 0) begin
      step();
    end
    for (int i = 0; i < LATENCY + 4; i++) begin
      step();
      if (fault && fault_edge < 0) fault_edge = int'(edges);
    end
    if (!fault) begin
      $error("mismatch did not raise fault");
      errors++;
    end
    $display("smoke: fault at edge %0d", fault_edge);

    // Quiet port keeps credits flowing
    $display("smoke: traffic after the fault");
    expect_req.delete();
    expect_req_edge.delete();
    for (int i = 0; i < 60; i++) begin
      req_flit = random_req();
      dat_flit = random_dat();
      lead_req_queue.push_back(req_flit);
      trail_req_queue.push_back(req_flit);
      lead_dat_queue.push_back(dat_flit);
      trail_dat_queue.push_back(dat_flit);
    end
    for (int i = 0; i < 20000 && (lead_req_queue.size() != 0 || lead_dat_queue.size() != 0); i++) begin
      step();
      expect_req.delete();
      expect_req_edge.delete();
      expect_dat.delete();
      expect_dat_edge.delete();
    end
    if (lead_req_queue.size() != 0 || lead_dat_queue.size() != 0) begin
      $error("copies stalled after the fault");
      errors++;
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("watchdog expired");
    $finish;
  end

endmodule
