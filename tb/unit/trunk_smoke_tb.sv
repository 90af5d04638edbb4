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
  logic [39:0]       scan_in = '0;
  logic [39:0]       scan_out;
  logic              bist_mode = 1'b0;
  logic              bist_start = 1'b0;
  logic              bist_done;
  logic              bist_fail;

  hacksaw_lsc dut (.*);

  always #0.4715 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Bench state, updated once per cycle at the falling edge
  int unsigned      edges;
  int               errors;
  int               receiver_credits;
  int               receiver_delay;
  int               lead_credits [3];
  int               trail_credits [3];
  int               receiver_held [3];
  int unsigned      refill_edge [$];
  int               refill_channel [$];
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
  bit               returning;
  bit               inject;
  int               req_out_count;
  int               dat_out_count;
  int unsigned      first_out_edge;
  int unsigned      last_out_edge;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  task automatic fail(input string message);
    $display("smoke: ERROR at edge %0d: %s", edges, message);
    errors++;
  endtask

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

  // Queue the same flits for both copies
  task automatic queue_traffic(input int flits);
    logic [REQ_W-1:0] req_flit;
    logic [DAT_W-1:0] dat_flit;
    for (int i = 0; i < flits; i++) begin
      req_flit = random_req();
      dat_flit = random_dat();
      lead_req_queue.push_back(req_flit);
      trail_req_queue.push_back(req_flit);
      lead_dat_queue.push_back(dat_flit);
      trail_dat_queue.push_back(dat_flit);
    end
  endtask

  // Sample the outputs of the last rising edge
  task automatic sample();
    logic [2:0] out_valid;
    logic [2:0] lead_lcrdv;
    logic [2:0] trail_lcrdv;
    if ($isunknown({lead_req_lcrdv, lead_rsp_lcrdv, lead_dat_lcrdv, lead_linkactiveack, trail_req_lcrdv,
                    trail_rsp_lcrdv, trail_dat_lcrdv, trail_linkactiveack, out_req_flitv, out_rsp_flitv,
                    out_dat_flitv, out_linkactivereq, fault, bist_done, bist_fail, ahb_hreadyout, ahb_hresp,
                    scan_out})) begin
      fail("a control output is unknown");
    end
    lead_lcrdv = {lead_dat_lcrdv, lead_rsp_lcrdv, lead_req_lcrdv};
    trail_lcrdv = {trail_dat_lcrdv, trail_rsp_lcrdv, trail_req_lcrdv};
    for (int c = 0; c < 3; c++) begin
      if (lead_lcrdv[c]) lead_credits[c]++;
      if (trail_lcrdv[c]) trail_credits[c]++;
      if (lead_credits[c] > CREDIT_MAX || trail_credits[c] > CREDIT_MAX) begin
        fail($sformatf("a copy holds more than %0d credits on channel %0d", CREDIT_MAX, c));
      end
    end
    if (returning && (lead_lcrdv != 3'b000 || trail_lcrdv != 3'b000)) begin
      fail("credit granted while the link is deactivating");
    end

    // Outbound receiver reuses each credit after its delay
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

    // Compare with the expected flits and their edges
    if (out_rsp_flitv) begin
      fail("unexpected RSP flit");
    end
    if (out_req_flitv) begin
      req_out_count++;
      if (!expect_out || expect_req.size() == 0) begin
        fail("unexpected REQ flit");
      end else begin
        if (out_req_flit !== expect_req[0] || edges != expect_req_edge[0]) begin
          fail($sformatf("REQ flit expected at edge %0d, data %0s", expect_req_edge[0],
                         (out_req_flit === expect_req[0]) ? "equal" : "different"));
        end
        void'(expect_req.pop_front());
        void'(expect_req_edge.pop_front());
      end
    end
    if (out_dat_flitv) begin
      dat_out_count++;
      if (!expect_out || expect_dat.size() == 0) begin
        fail("unexpected DAT flit");
      end else begin
        if (out_dat_flit !== expect_dat[0] || edges != expect_dat_edge[0]) begin
          fail($sformatf("DAT flit expected at edge %0d, data %0s", expect_dat_edge[0],
                         (out_dat_flit === expect_dat[0]) ? "equal" : "different"));
        end
        void'(expect_dat.pop_front());
        void'(expect_dat_edge.pop_front());
      end
    end
    if (expect_out && expect_req.size() != 0 && edges > expect_req_edge[0]) begin
      fail($sformatf("REQ flit due at edge %0d did not leave", expect_req_edge[0]));
      void'(expect_req.pop_front());
      void'(expect_req_edge.pop_front());
    end
    if (expect_out && expect_dat.size() != 0 && edges > expect_dat_edge[0]) begin
      fail($sformatf("DAT flit due at edge %0d did not leave", expect_dat_edge[0]));
      void'(expect_dat.pop_front());
      void'(expect_dat_edge.pop_front());
    end
  endtask

  // Drive the outbound receiver: grant credits up to its limit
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

  // Return every held credit as credit return flits
  task automatic drive_returns();
    lead_req_flitv = lead_credits[0] > 0;
    lead_rsp_flitv = lead_credits[1] > 0;
    lead_dat_flitv = lead_credits[2] > 0;
    trail_req_flitv = trail_credits[0] > 0;
    trail_rsp_flitv = trail_credits[1] > 0;
    trail_dat_flitv = trail_credits[2] > 0;
    lead_req_flit = '0;
    lead_rsp_flit = '0;
    lead_dat_flit = '0;
    trail_req_flit = '0;
    trail_rsp_flit = '0;
    trail_dat_flit = '0;
    for (int c = 0; c < 3; c++) begin
      if (lead_credits[c] > 0) lead_credits[c]--;
      if (trail_credits[c] > 0) trail_credits[c]--;
    end
  endtask

  // Drive both copies from their queues
  task automatic drive_copies();
    bit send_lead;
    bit send_trail;
    lead_req_flitv = 1'b0;
    lead_rsp_flitv = 1'b0;
    lead_dat_flitv = 1'b0;
    trail_req_flitv = 1'b0;
    trail_rsp_flitv = 1'b0;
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
      // A deliberately wrong expectation, which the bench must report
      if (inject && expect_req.size() == 3) begin
        expect_req[2][5] = ~expect_req[2][5];
      end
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
    if (returning) begin
      drive_returns();
    end else begin
      drive_copies();
    end
  endtask

  task automatic run_until_drained(input int limit);
    int waited;
    waited = 0;
    while ((lead_req_queue.size() != 0 || trail_req_queue.size() != 0 || lead_dat_queue.size() != 0
            || trail_dat_queue.size() != 0 || expect_req.size() != 0 || expect_dat.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
    end
    repeat (LATENCY + 2) step();
  endtask

  // Clear the bench's view of every link, as rst_n does to the copies and the receiver
  task automatic reset_links();
    for (int c = 0; c < 3; c++) begin
      lead_credits[c] = 0;
      trail_credits[c] = 0;
      receiver_held[c] = 0;
    end
    refill_edge.delete();
    refill_channel.delete();
    expect_req.delete();
    expect_req_edge.delete();
    expect_dat.delete();
    expect_dat_edge.delete();
    lead_req_queue.delete();
    trail_req_queue.delete();
    lead_dat_queue.delete();
    trail_dat_queue.delete();
    lead_req_sent_edge.delete();
    lead_dat_sent_edge.delete();
  endtask

  task automatic activate_links();
    lead_linkactivereq = 1'b1;
    trail_linkactivereq = 1'b1;
    for (int i = 0; i < 60 && !(lead_linkactiveack && trail_linkactiveack && out_linkactivereq); i++) begin
      step();
    end
    if (!(lead_linkactiveack && trail_linkactiveack && out_linkactivereq)) begin
      fail("links did not come up");
    end
    repeat (30) step();
    while (refill_edge.size() != 0) begin
      step();
    end
    repeat (10) step();
    $display("smoke: credits lead %0d/%0d/%0d trail %0d/%0d/%0d", lead_credits[0], lead_credits[1], lead_credits[2],
             trail_credits[0], trail_credits[1], trail_credits[2]);
    if (lead_credits[0] != CREDIT_MAX || lead_credits[2] != CREDIT_MAX) begin
      fail($sformatf("leading copy did not reach %0d REQ and DAT credits", CREDIT_MAX));
    end
    if (trail_credits[0] != receiver_credits || trail_credits[2] != receiver_credits - 1) begin
      fail("trailing credits differ from the pool less its reserve");
    end
  endtask

  task automatic zero_skew(input int flits);
    $display("smoke: zero skew, %0d REQ and %0d DAT flits", flits, flits);
    lockstep = 1'b1;
    expect_out = 1'b1;
    queue_traffic(flits);
    first_out_edge = 0;
    req_out_count = 0;
    dat_out_count = 0;
    run_until_drained(20000);
    $display("smoke: %0d REQ and %0d DAT flits out over %0d cycles", req_out_count, dat_out_count,
             last_out_edge - first_out_edge + 1);
    if (req_out_count != flits || dat_out_count != flits) begin
      fail("flits lost at zero skew");
    end
    // The credit loop through the trailing copy needs 12 outbound credits for one flit per cycle.
    if (receiver_credits >= 12 && receiver_delay == 0 && last_out_edge - first_out_edge + 1 > flits + 2) begin
      fail("zero skew traffic below one flit per cycle");
    end
  endtask

  task automatic skewed(input int flits);
    $display("smoke: %0d cycles of skew, %0d REQ and %0d DAT flits", skew, flits, flits);
    lockstep = 1'b0;
    expect_out = 1'b1;
    queue_traffic(flits);
    run_until_drained(20000);
    if (fault) begin
      fail("fault raised by clean traffic");
    end
  endtask

  task automatic deactivate_links();
    $display("smoke: link deactivation and credit return");
    returning = 1'b1;
    lead_linkactivereq = 1'b0;
    trail_linkactivereq = 1'b0;
    for (int i = 0; i < 60 && (lead_linkactiveack || trail_linkactiveack); i++) begin
      step();
    end
    if (lead_linkactiveack || trail_linkactiveack) begin
      fail("a copy link stayed acknowledged after its credits returned");
    end
    returning = 1'b0;
    repeat (5) step();
  endtask

  task automatic mismatch();
    logic [REQ_W-1:0] req_flit;
    int               fault_edge;
    $display("smoke: mismatch");
    lockstep = 1'b1;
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
      fail("mismatch did not raise fault");
    end
    $display("smoke: fault at edge %0d", fault_edge);
  endtask

  task automatic quiet_traffic(input int flits);
    $display("smoke: %0d flits per channel after the fault", flits);
    expect_out = 1'b0;
    queue_traffic(flits);
    for (int i = 0; i < 20000 && (lead_req_queue.size() != 0 || lead_dat_queue.size() != 0); i++) begin
      step();
      expect_req.delete();
      expect_req_edge.delete();
      expect_dat.delete();
      expect_dat_edge.delete();
    end
    if (lead_req_queue.size() != 0 || lead_dat_queue.size() != 0) begin
      fail("copies stalled after the fault");
    end
    repeat (LATENCY + 2) step();
  endtask

  task automatic core_reset();
    $display("smoke: rst_n in mid-traffic");
    lockstep = 1'b1;
    queue_traffic(40);
    repeat (20) step();
    rst_n = 1'b0;
    lead_linkactivereq = 1'b0;
    trail_linkactivereq = 1'b0;
    reset_links();
    repeat (4) step();
    if (fault || lead_linkactiveack || trail_linkactiveack || out_linkactivereq) begin
      fail("fault or a link still up during rst_n");
    end
    rst_n = 1'b1;
    activate_links();
  endtask

  initial begin
    errors = 0;
    returning = 1'b0;
    inject = $test$plusargs("inject");
    if (!$value$plusargs("receiver_credits=%d", receiver_credits)) begin
      receiver_credits = CREDIT_MAX;
    end
    if (!$value$plusargs("receiver_delay=%d", receiver_delay)) begin
      receiver_delay = 0;
    end
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 40;
    end
    reset_links();

    $display("smoke: reset, receiver grants %0d credits per channel, each reused after %0d cycles", receiver_credits,
             receiver_delay);
    repeat (5) @(negedge clk);
    if ($isunknown({lead_linkactiveack, trail_linkactiveack, out_linkactivereq, out_req_flitv, out_dat_flitv, fault})) begin
      fail("a control output is unknown in reset");
    end
    rst_n = 1'b1;
    hresetn = 1'b1;

    $display("smoke: link activation");
    activate_links();
    zero_skew(200);
    skewed(150);
    deactivate_links();
    activate_links();
    zero_skew(20);
    mismatch();
    quiet_traffic(60);
    core_reset();
    zero_skew(50);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("smoke: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("smoke: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
