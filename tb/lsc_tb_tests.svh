// Hacksaw-LSC bench runs

  // One outbound credit on REQ, two on RSP and DAT: the block keeps one snoop credit in reserve,
  // so a single RSP or DAT credit would never reach the trailing copy
  task automatic set_single_credits();
    set_receiver(1, 1, 1);
    u_receiver.credit_limit[CH_RSP] = 2;
    u_receiver.credit_limit[CH_DAT] = 2;
  endtask

  // Sustained workload at a skew that the table covers
  task automatic test_workload();
    // Take a skew that the table covers at one response per cycle: 40 cycles at 64 entries
    localparam int SKEW = SNOOP_ENTRIES * 5 / 8;
    localparam int COUNT = 2000;
    longint start;
    logic [31:0] max_skew;
    set_receiver(15, 1, 1);
    links_up();
    mirror_skew = SKEW;
    u_model.clear_statistics();
    start = cycle + 10;
    offer_stream(CH_REQ, COUNT, start);
    offer_stream(CH_DAT, COUNT, start);
    offer_stream(CH_RSP, COUNT, start);
    note($sformatf("offered %0d REQ, DAT and RSP flits per copy at %0d cycles of skew", COUNT, SKEW));
    wait_drain(COUNT * 2 + 1000, "workload");
    note($sformatf("drained: %0d REQ, %0d RSP, %0d DAT out, ordered latency %0d to %0d, snoop latency up to %0d",
                   u_model.out_count[CH_REQ], u_model.out_count[CH_RSP], u_model.out_count[CH_DAT],
                   u_model.ordered_latency_min, u_model.ordered_latency_max, u_model.snoop_latency_max));
    if (u_model.out_count[CH_REQ] != COUNT || u_model.out_count[CH_RSP] != COUNT ||
        u_model.out_count[CH_DAT] != COUNT) begin
      fail("workload: outbound flit count differs from the offered count");
    end
    print_rate("req_per_kcycle", CH_REQ);
    print_rate("dat_per_kcycle", CH_DAT);
    print_rate("rsp_per_kcycle", CH_RSP);
    expect_no_fault("workload");
    read_register(REG_MAX_SKEW, max_skew);
    note($sformatf("MAX_SKEW %0d", max_skew[7:0]));
    if (max_skew[7:0] < SKEW - 4 || max_skew[7:0] > SKEW + 8) begin
      fail($sformatf("workload: MAX_SKEW reads %0d at %0d cycles of skew", max_skew[7:0], SKEW));
    end
    $display("FIGURE max_skew_register %0d", max_skew[7:0]);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Ordered traffic at the largest skew, with snoop responses limited by the table
  task automatic test_skew120();
    localparam int SKEW = 120;
    localparam int COUNT = 1200;
    localparam int SNOOPS = 1024;
    longint start;
    set_receiver(15, 1, 1);
    links_up();
    mirror_skew = SKEW;
    u_model.clear_statistics();
    u_model.reuse_check = 1;
    start = cycle + 10;
    offer_stream(CH_REQ, COUNT, start);
    offer_stream(CH_DAT, COUNT, start);
    offer_stream(CH_RSP, SNOOPS, start);
    note($sformatf("offered %0d REQ and DAT, %0d RSP per copy at %0d cycles of skew", COUNT, SNOOPS, SKEW));
    wait_drain(SNOOPS * 5 + 2000, "skew120");
    u_model.reuse_check = 0;
    if (u_model.out_count[CH_RSP] != SNOOPS) fail("skew120: outbound RSP count differs from the offered count");
    check_reuse_gap("skew120", SKEW);
    print_rate("req_per_kcycle_skew120", CH_REQ);
    print_rate("dat_per_kcycle_skew120", CH_DAT);
    print_rate("snoop_rate_skew120_per_kcycle", CH_RSP);
    expect_no_fault("skew120");
  endtask

  // Snoop data alone on DAT at the largest skew, with ordered REQ traffic beside it
  task automatic test_skew120_dat();
    localparam int SKEW = 120;
    localparam int SNOOPS = 1024;
    longint start;
    set_receiver(15, 1, 1);
    links_up();
    mirror_skew = SKEW;
    u_model.clear_statistics();
    u_model.reuse_check = 1;
    start = cycle + 10;
    offer_stream(CH_REQ, SNOOPS, start);
    offer_snoop_data_stream(SNOOPS, start);
    note($sformatf("offered %0d REQ and %0d snoop data flits per copy at %0d cycles of skew", SNOOPS, SNOOPS, SKEW));
    wait_drain(SNOOPS * 5 + 2000, "skew120_dat");
    u_model.reuse_check = 0;
    if (u_model.out_count[CH_DAT] != SNOOPS || u_model.out_count[CH_REQ] != SNOOPS) begin
      fail("skew120_dat: outbound flit count differs from the offered count");
    end
    check_reuse_gap("skew120_dat", SKEW);
    print_rate("snoop_dat_rate_skew120_per_kcycle", CH_DAT);
    expect_no_fault("skew120_dat");
  endtask

  // Check how soon the copies used each snoop index again. A stream of one response per cycle brings an index
  // back SNOOP_ENTRIES cycles after its last use, and its response leaves skew + 6 cycles after that use, so
  // no reuse may come later than the first legal cycle or that return, whichever is later.
  task automatic check_reuse_gap(string where, int skew);
    automatic int latest = (SNOOP_ENTRIES - skew - 6 > 1) ? SNOOP_ENTRIES - skew - 6 : 1;
    note($sformatf("%0d index reuses, %0d of them in the first legal cycle, the latest %0d cycles after the response",
                   u_model.reuse_count, u_model.reuse_first_legal, u_model.reuse_gap_max));
    if (u_model.reuse_count == 0) fail($sformatf("%s: no snoop index was used twice", where));
    if (u_model.reuse_gap_max > latest) begin
      fail($sformatf("%s: an index was used again %0d cycles after its response, expected at most %0d", where,
                     u_model.reuse_gap_max, latest));
    end
  endtask

  // Latency of the ordered and snoop paths without contention
  task automatic test_latency();
    longint ordered_worst = 0;
    longint snoop_worst = 0;
    int offsets[3] = '{3, 0, -3};
    links_up();
    mirror_skew = 0;

    // Check single ordered flits at zero skew
    for (int channel = 0; channel < 3; channel += 2) begin
      automatic int seq = next_seq++;
      automatic flit_t value = (channel == CH_REQ) ? make_req(seq, 12'h123) : make_write(seq, 12'h456);
      automatic longint sent = u_model.out_count[channel];
      automatic longint start = cycle;
      offer_pair(channel, value, value, cycle + 4, cycle + 4);
      wait_drain(100, "latency");
      while (u_model.out_count[channel] == sent && cycle - start < 100) step(1);
      if (u_model.out_count[channel] == sent) fail($sformatf("latency: %s ordered flit never left", channel_name(channel)));
      note($sformatf("%s ordered latency %0d", channel_name(channel), u_model.ordered_latency_last));
      if (u_model.ordered_latency_last > 6) fail($sformatf("latency: %s ordered latency %0d, limit 6",
                                                          channel_name(channel), u_model.ordered_latency_last));
      if (u_model.ordered_latency_last > ordered_worst) ordered_worst = u_model.ordered_latency_last;
    end

    // Check snoop responses: trailing later, same cycle, leading later
    for (int channel = 1; channel < 3; channel++) begin
      foreach (offsets[k]) begin
        automatic int seq = next_seq++;
        automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
        automatic flit_t value = (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
        automatic longint at = cycle + 6;
        automatic longint pairs = u_model.snoop_pairs;
        automatic longint start = cycle;
        offer_pair(channel, value, value, at, at + offsets[k]);
        wait_drain(100, "latency");
        // Wait for the response itself. The model is idle while both copies' flits of a same-cycle pair are on
        // the pins, so the drain can end before the response leaves.
        while (u_model.snoop_pairs == pairs && cycle - start < 100) step(1);
        if (u_model.snoop_pairs == pairs) fail($sformatf("latency: %s snoop response never left", channel_name(channel)));
        note($sformatf("%s snoop, trailing %0d cycles after leading: %0d cycles after the later copy",
                       channel_name(channel), offsets[k], u_model.snoop_latency_last));
        if (u_model.snoop_latency_last > 7) fail($sformatf("latency: %s snoop latency %0d, limit 7",
                                                          channel_name(channel), u_model.snoop_latency_last));
        // A same-cycle snoop data pair leaves one slot after its own, so only it may take 7 cycles
        if ((offsets[k] > 0 || (offsets[k] == 0 && channel == CH_RSP)) && u_model.snoop_latency_last > 6) begin
          fail($sformatf("latency: %s snoop latency %0d with the trailing copy %0d cycles later, limit 6",
                         channel_name(channel), u_model.snoop_latency_last, offsets[k]));
        end
        if (u_model.snoop_latency_last > snoop_worst) snoop_worst = u_model.snoop_latency_last;
      end
    end

    // Check the ordered latency under continuous traffic at zero skew
    u_model.clear_statistics();
    offer_stream(CH_REQ, 200, cycle + 4);
    offer_stream(CH_DAT, 200, cycle + 4);
    wait_drain(800, "latency");
    note($sformatf("continuous ordered latency %0d to %0d", u_model.ordered_latency_min, u_model.ordered_latency_max));
    if (u_model.ordered_latency_max > ordered_worst) ordered_worst = u_model.ordered_latency_max;
    $display("FIGURE ordered_latency_cycles %0d", ordered_worst);
    $display("FIGURE snoop_latency_cycles %0d", snoop_worst);
    expect_no_fault("latency");
  endtask

  // One fault cause: clean traffic, the fault, the status, and traffic that must not leave
  task automatic fault_case(int cause);
    automatic string name = $sformatf("cause %0d", cause);
    logic [31:0] count;
    longint start;
    note($sformatf("fault case %s", name));
    reset_core(8);
    links_up();
    mirror_skew = 3;
    offer_stream(CH_REQ, 4, cycle + 2);
    offer_stream(CH_RSP, 4, cycle + 2);
    offer_stream(CH_DAT, 4, cycle + 2);
    wait_drain(200, name);
    start = cycle + 12;

    // Keep checked flits in flight on the other channels when the fault comes; none may leave after it
    for (int channel = 0; channel < 3; channel++) begin
      if (channel != fault_channel(cause)) offer_stream(channel, 30, start - 10);
    end
    begin
      automatic int seq = next_seq++;
      automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
      automatic flit_t good;
      automatic flit_t bad;
      case (cause)
        CAUSE_REQ_MISMATCH: begin
          good = make_req(seq, 12'h0A1);
          bad = good;
          bad[100] = ~bad[100];
          offer_pair(CH_REQ, good, bad, start, start + 3);
        end
        CAUSE_DAT_MISMATCH: begin
          good = make_write(seq, 12'h0A2);
          bad = good;
          bad[300] = ~bad[300];
          offer_pair(CH_DAT, good, bad, start, start + 3);
        end
        CAUSE_SNOOP_HEADER: begin
          good = make_rsp(seq, txnid);
          bad = good;
          bad[40] = ~bad[40];
          offer_pair(CH_RSP, good, bad, start, start + 3);
        end
        CAUSE_CRC_COPIES: begin
          good = make_snoop_data(seq, txnid);
          bad = good;
          bad[200] = ~bad[200];
          offer_pair(CH_DAT, good, bad, start, start + 3);
        end
        CAUSE_SNOOP_TIMEOUT: begin
          offer(LEAD, CH_RSP, make_rsp(seq, txnid), start);
        end
        CAUSE_SKEW_WATCHDOG: begin
          offer(LEAD, CH_REQ, make_req(seq, 12'h0A3), start);
        end
        CAUSE_TRAIL_AHEAD: begin
          offer(TRAIL, CH_REQ, make_req(seq, 12'h0A4), start);
        end
        default: begin
          // Protocol: an RSP opcode with no meaning
          good = make_rsp(seq, txnid);
          good[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h05;
          offer(LEAD, CH_RSP, good, start);
        end
      endcase
    end
    wait_fault(fault_limit(cause), name);
    if (!u_model.predicted[cause] && !u_model.possible[cause]) begin
      fail($sformatf("%s: the model did not predict cause %0d", name, cause));
    end
    check_status(name);
    read_register(REG_FAULT_COUNT, count);
    if (count[15:0] == 0) fail($sformatf("%s: FAULT_COUNT is zero after the fault", name));
    send_after_fault(name);
  endtask

  // Keep both copies sending after the fault, more than a channel's credits, and the leading copy
  // alone past the FIFO depth; none may leave and neither copy may stall
  task automatic send_after_fault(string name);
    mirror_skew = 3;
    offer_stream(CH_REQ, 20, cycle + 2);
    offer_stream(CH_DAT, 20, cycle + 2);
    for (int i = 0; i < 20; i++) begin
      automatic int seq = next_seq++;
      offer(LEAD, CH_RSP, make_rsp(seq, take_snoop_txnid()), cycle + 2 + i, 1, 0, seq);
    end
    for (int i = 0; i < FIFO_DEPTH + 20; i++) begin
      offer(LEAD, CH_REQ, make_req(next_seq++, 12'h0E0), cycle + 30 + i);
      offer(LEAD, CH_DAT, make_write(next_seq++, 12'h0E1), cycle + 30 + i);
    end
    wait_sent(1000, name);
    step(20);
    if (fault !== 1'b1) fail($sformatf("%s: fault output fell", name));
  endtask

  function automatic int fault_channel(int cause);
    case (cause)
      CAUSE_DAT_MISMATCH, CAUSE_CRC_COPIES: return CH_DAT;
      CAUSE_SNOOP_HEADER, CAUSE_SNOOP_TIMEOUT, CAUSE_PROTOCOL: return CH_RSP;
      default: return CH_REQ;
    endcase
  endfunction

  function automatic int fault_limit(int cause);
    case (cause)
      CAUSE_SNOOP_TIMEOUT: return int'(ctrl_snoop_timeout) + CREDIT_TURNAROUND + SNOOP_ENTRIES + 100;
      CAUSE_SKEW_WATCHDOG: return int'(ctrl_skew_limit) + CREDIT_TURNAROUND + 100;
      default: return 60;
    endcase
  endfunction

  // A protocol error from a given copy and channel, with the cause unmasked
  task automatic protocol_case(string name, int copy, int channel, flit_t value, bit force_send);
    note($sformatf("fault case %s", name));
    reset_core(8);
    links_up();
    offer(copy, channel, value, cycle + 2, 0, 0, -1, force_send);
    wait_fault(60, name);
    if (!u_model.predicted[CAUSE_PROTOCOL]) fail($sformatf("%s: the model did not predict a protocol error", name));
    check_status(name);
  endtask

  // Mirrored snoop responses whose TxnIDs leave one table index free
  task automatic offer_rsp_stream_avoiding(int index, int count, longint start);
    for (int i = 0; i < count; i++) begin
      automatic int seq = next_seq++;
      automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
      if (snoop_index(txnid) == index) txnid = take_snoop_txnid();
      offer(LEAD, CH_RSP, make_rsp(seq, txnid), start + i, 1, 1, seq);
    end
  endtask

  task automatic test_faults();
    int fault_cases[8] = '{CAUSE_REQ_MISMATCH, CAUSE_DAT_MISMATCH, CAUSE_SNOOP_HEADER, CAUSE_CRC_COPIES,
                           CAUSE_TRAIL_AHEAD, CAUSE_PROTOCOL, CAUSE_SNOOP_TIMEOUT, CAUSE_SKEW_WATCHDOG};
    flit_t value;
    logic [31:0] status;
    links_up();
    foreach (fault_cases[k]) begin
      if (fault_cases[k] == CAUSE_SNOOP_TIMEOUT) begin
        write_control(REG_SNOOP_TIMEOUT, 40);
      end else if (fault_cases[k] == CAUSE_SKEW_WATCHDOG) begin
        write_control(REG_SKEW_LIMIT, 30);
      end
      fault_case(fault_cases[k]);
    end

    // Time out a lone first arrival of either copy on either channel, with the partner's copy
    // holding credits on that channel
    for (int k = 1; k < 4; k++) begin
      automatic int copy = (k % 2 == 1) ? TRAIL : LEAD;
      automatic int channel = (k < 2) ? CH_RSP : CH_DAT;
      automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
      automatic int seq = next_seq++;
      note($sformatf("fault case snoop timeout, %s %s first", copy_name(copy), channel_name(channel)));
      reset_core(8);
      links_up();
      step(20);
      offer(copy, channel, (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid), cycle + 2);
      wait_fault(fault_limit(CAUSE_SNOOP_TIMEOUT), "snoop timeout");
      if (!u_model.possible[CAUSE_SNOOP_TIMEOUT]) fail("snoop timeout: the model did not expect it");
      check_status("snoop timeout");
    end

    // Time out a lone first arrival by the missing copy's other flits on that channel. That copy sends
    // one every cycle, so it gives no stall ticks and only its flits can age the entry.
    for (int k = 0; k < 4; k++) begin
      automatic int copy = (k % 2 == 0) ? TRAIL : LEAD;
      automatic int channel = (k < 2) ? CH_RSP : CH_DAT;
      automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
      automatic int seq = next_seq++;
      automatic flit_t lone = (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
      automatic longint at;
      note($sformatf("fault case snoop timeout by %s %s flits", copy_name(1 - copy), channel_name(channel)));
      reset_core(8);
      links_up();
      mirror_skew = 3;
      at = cycle + 4;
      if (channel == CH_RSP) offer_rsp_stream_avoiding(snoop_index(txnid), 160, at);
      else offer_stream(CH_DAT, 160, at);

      // The lone flit goes in among the leading copy's stream, or ahead of the trailing copy's
      if (copy == TRAIL) offer(TRAIL, channel, lone, at + 12);
      else if (channel == CH_RSP) lead_rsp_q.insert(12, '{lone, at + 12, 0, 0, 0, seq});
      else lead_dat_q.insert(12, '{lone, at + 12, 0, 0, 0, seq});
      wait_fault(fault_limit(CAUSE_SNOOP_TIMEOUT), "snoop timeout by flits");
      if (!u_model.possible[CAUSE_SNOOP_TIMEOUT]) fail("snoop timeout by flits: the model did not expect it");
      check_status("snoop timeout by flits");
    end
    write_control(REG_SNOOP_TIMEOUT, SNOOP_TIMEOUT_DEFAULT);
    write_control(REG_SKEW_LIMIT, SKEW_LIMIT_DEFAULT);

    // Check the other protocol errors
    value = make_snoop_data(next_seq++, take_snoop_txnid());
    value[DAT_BE_LSB + 5] = 1'b0;
    protocol_case("snoop data with partial byte enables", TRAIL, CH_DAT, value, 0);
    value = make_write(next_seq++, 12'h0B1);
    value[DAT_OPCODE_LSB +: DAT_OPCODE_W] = 4'h9;
    protocol_case("DAT opcode 0x9", LEAD, CH_DAT, value, 0);
    note("fault case REQ flit while the link is stopped");
    reset_core(8);
    links_up();
    u_lead.want_link = 0;
    while (!u_lead.stopped()) step(1);
    step(4);
    offer(LEAD, CH_REQ, make_req(next_seq++, 12'h0B2), cycle + 2, 0, 0, -1, 1);
    wait_fault(60, "REQ flit while the link is stopped");
    if (!u_model.predicted[CAUSE_PROTOCOL]) fail("REQ flit while the link is stopped: no protocol error predicted");
    check_status("REQ flit while the link is stopped");
    u_lead.want_link = 1;

    // A masked protocol error sets its status bit, leaves fault low and stops no traffic
    note("fault case masked protocol error");
    reset_core(8);
    links_up();
    write_control(REG_CTRL, 1 << CAUSE_PROTOCOL);
    value = make_rsp(next_seq++, take_snoop_txnid());
    value[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h1F;
    offer(TRAIL, CH_RSP, value, cycle + 2);
    mirror_skew = 5;
    offer_stream(CH_REQ, 30, cycle + 4);
    offer_stream(CH_RSP, 30, cycle + 4);
    offer_stream(CH_DAT, 30, cycle + 4);
    wait_drain(400, "masked protocol error");
    if (fault !== 1'b0) fail("masked protocol error raised the fault output");
    check_status("masked protocol error");

    // Clear the status bit by writing one
    write_register(REG_FAULT_STATUS, 1 << CAUSE_PROTOCOL);
    u_model.clear_causes(1 << CAUSE_PROTOCOL);
    check_status("status cleared by write one");
    write_control(REG_CTRL, 0);
    note("causes 4 (readout CRC) and 10 (BIST) need a faulty macro, which the readout_crc and bist runs give");
  endtask

  // rst_n alone and hresetn alone in mid-traffic
  task automatic test_resets();
    logic [31:0] patterns[2] = '{32'h5555_5555, 32'hAAAA_AAAA};
    logic [31:0] value;
    flit_t bad;
    longint release_cycle;
    set_receiver(15, 1, 1);
    links_up();

    // Check the register map with alternating bit patterns
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 0);
    expect_register(REG_SKEW_LIMIT, SKEW_LIMIT_DEFAULT, 32'hFFF);
    expect_register(REG_SNOOP_TIMEOUT, SNOOP_TIMEOUT_DEFAULT, 32'hFFF);
    expect_register(12'h024, 0);
    expect_register(12'hFFC, 0);
    foreach (patterns[k]) begin
      write_register(REG_CTRL, patterns[k]);
      write_register(REG_SKEW_LIMIT, patterns[k]);
      write_register(REG_SNOOP_TIMEOUT, patterns[k]);
      expect_register(REG_CTRL, patterns[k], 32'h7FF);
      expect_register(REG_SKEW_LIMIT, patterns[k], 32'hFFF);
      expect_register(REG_SNOOP_TIMEOUT, patterns[k], 32'hFFF);
    end
    write_control(REG_CTRL, 0);
    write_control(REG_SKEW_LIMIT, SKEW_LIMIT_DEFAULT);
    write_control(REG_SNOOP_TIMEOUT, SNOOP_TIMEOUT_DEFAULT);

    // Program a non-default control word
    write_control(REG_CTRL, 1 << CAUSE_PROTOCOL);
    write_control(REG_SKEW_LIMIT, 40);
    write_control(REG_SNOOP_TIMEOUT, 60);

    // Assert rst_n alone in mid-traffic
    mirror_skew = 20;
    offer_stream(CH_REQ, 300, cycle + 2);
    offer_stream(CH_RSP, 300, cycle + 2);
    offer_stream(CH_DAT, 300, cycle + 2);
    step(150);
    note("rst_n asserted in mid-traffic");
    set_single_credits();
    reset_core(20);
    release_cycle = cycle;
    note("rst_n released, the receiver grants one credit per channel in the first cycle that the link runs");
    links_up();
    step(4);
    for (int channel = 0; channel < 3; channel++) begin
      if (u_receiver.first_credit_cycle[channel] != u_receiver.first_run_cycle) begin
        fail($sformatf("resets: bench gave the first %s credit in cycle %0d, the link ran from %0d",
                       channel_name(channel), u_receiver.first_credit_cycle[channel], u_receiver.first_run_cycle));
      end
    end
    note($sformatf("links running %0d cycles after release", u_receiver.first_run_cycle - release_cycle));
    offer_stream(CH_REQ, 40, cycle + 2);
    offer_stream(CH_RSP, 40, cycle + 2);
    offer_stream(CH_DAT, 40, cycle + 2);
    wait_drain(2000, "traffic after rst_n");
    set_receiver(15, 1, 1);

    // Check that the control word was kept and is used
    expect_register(REG_CTRL, 1 << CAUSE_PROTOCOL, 32'h7FF);
    expect_register(REG_SKEW_LIMIT, 40, 32'hFFF);
    expect_register(REG_SNOOP_TIMEOUT, 60, 32'hFFF);
    bad = make_rsp(next_seq++, take_snoop_txnid());
    bad[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h11;
    offer(LEAD, CH_RSP, bad, cycle + 2);
    step(40);
    if (fault !== 1'b0) fail("resets: the kept fault mask was not applied after rst_n");
    offer(LEAD, CH_REQ, make_req(next_seq++, 12'h0C1), cycle + 2);
    wait_fault(40 + CREDIT_TURNAROUND + 60, "kept SKEW_LIMIT");
    if (!u_model.possible[CAUSE_SKEW_WATCHDOG]) fail("resets: the skew watchdog did not use the kept limit");
    check_status("kept control word");

    // Clear the fault with rst_n alone, then leave a masked cause pending
    reset_core(8);
    links_up();
    expect_register(REG_SKEW_LIMIT, 40, 32'hFFF);
    bad = make_rsp(next_seq++, take_snoop_txnid());
    bad[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h12;
    offer(TRAIL, CH_RSP, bad, cycle + 2);
    step(40);
    check_status("masked cause pending");

    // Assert hresetn alone in mid-traffic, then write and read in the first cycle after it
    write_control(REG_SKEW_LIMIT, SKEW_LIMIT_DEFAULT);
    write_control(REG_SNOOP_TIMEOUT, SNOOP_TIMEOUT_DEFAULT);
    mirror_skew = 20;
    offer_stream(CH_REQ, 300, cycle + 2);
    offer_stream(CH_RSP, 300, cycle + 2);
    offer_stream(CH_DAT, 300, cycle + 2);
    step(100);
    note("hresetn asserted in mid-traffic");
    @(posedge tb_hclk);
    hresetn <= 0;
    repeat (6) @(posedge tb_hclk);
    hresetn <= 1;
    ctrl_mask = 0;
    ctrl_skew_limit = SKEW_LIMIT_DEFAULT;
    ctrl_snoop_timeout = SNOOP_TIMEOUT_DEFAULT;
    u_ahb.write_read_now(REG_CTRL, 32'h0000_0155, value);
    note($sformatf("first-cycle write and read of CTRL after hresetn gave 0x%08h", value));
    if (value[10:0] !== 11'h155) fail($sformatf("resets: CTRL read 0x%08h after a first-cycle write of 0x155", value));
    ctrl_mask = 32'h155;
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_SKEW_LIMIT, SKEW_LIMIT_DEFAULT, 32'hFFF);
    check_status("status after hresetn");
    wait_drain(3000, "traffic through hresetn");
    if (fault !== 1'b0) fail("resets: fault output high after hresetn");

    // Assert hresetn alone with the fault output high, then read the status back
    write_control(REG_CTRL, 0);
    bad = make_rsp(next_seq++, take_snoop_txnid());
    bad[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h13;
    offer(LEAD, CH_RSP, bad, cycle + 2);
    wait_fault(60, "fault before hresetn");
    note("hresetn asserted with the fault output high");
    @(posedge tb_hclk);
    hresetn <= 0;
    repeat (6) @(posedge tb_hclk);
    hresetn <= 1;
    check_status("fault status after hresetn");
    if (fault !== 1'b1) fail("resets: hresetn cleared the fault output");
  endtask

  // One BIST run with stuck-at-one cells in the macros of a mask: the pins, the registers, the fault output
  // and each macro's reads and writes, which are March C-'s five of each per row of the macro
  task automatic bist_run(string name, logic [MACROS-1:0] faulty);
    // March C- over 128 addresses, then 8 cycles for the last compare
    localparam int BIST_CYCLES = 10 * 128 + 8;
    longint start;
    longint reads_before[MACROS];
    longint writes_before[MACROS];
    note($sformatf("%s: bist_start with faulty macros 0x%06h", name, faulty));
    for (int m = 0; m < MACROS; m++) begin
      lsc_sram_sim::stuck[m] = faulty[m];
      reads_before[m] = lsc_sram_sim::reads[m];
      writes_before[m] = lsc_sram_sim::writes[m];
    end
    if (faulty != 0) u_model.predict(CAUSE_BIST, BIST_CYCLES + 40, "BIST run over stuck cells");
    // Hold bist_start high for the whole run: only its rising edge may start the controller
    bist_start <= 1;
    step(1);
    start = cycle;
    while (bist_done !== 1'b1) begin
      if (lead_linkactiveack || trail_linkactiveack) fail("bist: a copy link was acknowledged in BIST mode");
      if (out_linkactivereq) fail("bist: the outbound link was requested in BIST mode");
      if (cycle - start > 2000) begin
        fail($sformatf("%s: bist_done did not rise within 2,000 cycles", name));
        return;
      end
      step(1);
    end
    bist_start <= 0;
    if (faulty == 0) $display("FIGURE bist_cycles %0d", cycle - start);
    note($sformatf("%s: bist_done after %0d cycles, bist_fail %0d", name, cycle - start, bist_fail));
    if (cycle - start != BIST_CYCLES) begin
      fail($sformatf("%s: bist_done after %0d cycles, the run takes %0d", name, cycle - start, BIST_CYCLES));
    end
    if (bist_fail !== (faulty != 0)) fail($sformatf("%s: bist_fail is %0d", name, bist_fail));
    for (int m = 0; m < MACROS; m++) begin
      automatic longint reads = lsc_sram_sim::reads[m] - reads_before[m];
      automatic longint writes = lsc_sram_sim::writes[m] - writes_before[m];
      if (reads != 5 * macro_depth(m) || writes != 5 * macro_depth(m)) begin
        fail($sformatf("%s: %s read %0d and written %0d times, March C- takes %0d of each", name, macro_name(m),
                       reads, writes, 5 * macro_depth(m)));
      end
    end
    check_macros_idle(name);
    expect_register(REG_BIST_STATUS, (faulty != 0) ? 32'h3 : 32'h1, 32'h3);
    expect_register(REG_BIST_FAIL, 32'(faulty), 32'h3F_FFFF);
    if (fault !== (faulty != 0)) fail($sformatf("%s: the fault output is %0d after the run", name, fault));
    if (faulty != 0) check_status(name);
    for (int m = 0; m < MACROS; m++) lsc_sram_sim::stuck[m] = 0;
  endtask

  // Memory BIST through the pins and the registers: good macros, a stuck cell in every macro, then in one
  task automatic test_bist();
    // The DAT FIFO macro of lane 8: a faulty macro alone must flag only its own bit
    localparam int ONE_MACRO = M_DAT + 8;
    bist_mode <= 1;
    reset_core(8);
    u_lead.want_link = 1;
    u_trail.want_link = 1;
    step(20);
    bist_run("good macros", '0);
    if (lead_linkactiveack || trail_linkactiveack) fail("bist: a copy link was acknowledged in BIST mode");
    reset_core(8);
    step(4);
    bist_run("every macro faulty", '1);
    reset_core(8);
    step(4);
    bist_run("one macro faulty", MACROS'(1) << ONE_MACRO);

    // Leave BIST mode in reset and carry traffic
    bist_mode <= 0;
    reset_core(8);
    links_up();
    mirror_skew = 10;
    offer_stream(CH_REQ, 200, cycle + 2);
    offer_stream(CH_RSP, 200, cycle + 2);
    offer_stream(CH_DAT, 200, cycle + 2);
    wait_drain(1500, "traffic after BIST");
    expect_no_fault("bist");
  endtask

  // Line buffer macro 5 (BIST_FAIL bit 19) takes the stuck cell in the readout CRC runs
  localparam int STUCK_LINE = 5;

  // One snoop data response whose line is read out of the line buffer, with the stuck cell or without it.
  // Both copies send the same line with a 0 at the stuck bit, so the header and the CRC between the copies
  // agree and only the readout CRC can see the cell.
  task automatic readout_case(string path, int lead_delay, int trail_delay, bit write_behind, bit stuck);
    automatic string name = {"readout ", path};
    automatic int row = lsc_sram_sim::stuck_address;
    automatic int line_bit = 64 * STUCK_LINE + lsc_sram_sim::stuck_bit;
    automatic int later = (lead_delay > trail_delay) ? lead_delay : trail_delay;
    automatic logic [TXNID_W-1:0] txnid;
    automatic flit_t line;
    logic [31:0] count;
    longint start;
    if (stuck) name = {name, ", stuck cell"};
    else name = {name, ", good macros"};
    note($sformatf("fault case %s", name));
    reset_core(8);
    links_up();
    mirror_skew = 3;
    offer_stream(CH_REQ, 4, cycle + 2);
    offer_stream(CH_RSP, 4, cycle + 2);
    offer_stream(CH_DAT, 4, cycle + 2);
    wait_drain(200, name);
    lsc_sram_sim::stuck[M_LINE + STUCK_LINE] = stuck;
    start = cycle + 12;

    // Keep checked REQ and RSP flits in flight, none of them at the stuck row
    offer_stream(CH_REQ, 30, start - 10);
    offer_rsp_stream_avoiding(row, 30, start - 10);

    // Send the line at the stuck row
    do txnid = take_snoop_txnid();
    while (snoop_index(txnid) != row);
    line = make_snoop_data(next_seq++, txnid);
    line[line_bit] = 1'b0;
    offer_pair(CH_DAT, line, line, start + lead_delay, start + trail_delay);
    note($sformatf("%s: TxnID 0x%03h, line bit %0d is 0, line buffer %0d row %0d", name, txnid, line_bit, STUCK_LINE,
                   row));

    // Keep the slot after a same-cycle pair with write data, so that the pair is made ready
    if (write_behind) begin
      automatic flit_t write_flit = make_write(next_seq++, 12'h0F1);
      offer_pair(CH_DAT, write_flit, write_flit, start + 1, start + 1);
    end

    // Check that good macros send the response
    if (!stuck) begin
      wait_drain(400, name);
      expect_no_fault(name);
      return;
    end

    // Check the fault, the status and the count. The model awaits no response with this TxnID, so one that
    // leaves fails the run.
    wait_fault(60, name);
    note($sformatf("%s: fault output high %0d cycles after the later copy's flit", name,
                   u_model.fault_cycle - (start + later)));
    if (!u_model.predicted[CAUSE_CRC_READOUT]) fail($sformatf("%s: the model did not predict the readout CRC cause", name));
    check_status(name);
    read_register(REG_FAULT_COUNT, count);
    if (count[15:0] != 1) fail($sformatf("%s: FAULT_COUNT is %0d after one readout CRC cause", name, count[15:0]));
    send_after_fault(name);
    lsc_sram_sim::stuck[M_LINE + STUCK_LINE] = 0;
  endtask

  // The readout CRC cause through each way that a line is read out of the line buffer
  task automatic test_readout_crc();
    set_receiver(15, 1, 1);
    links_up();
    for (int stuck = 0; stuck < 2; stuck++) readout_case("trailing copy later", 0, 3, 0, stuck);
    for (int stuck = 0; stuck < 2; stuck++) readout_case("leading copy later", 3, 0, 0, stuck);
    for (int stuck = 0; stuck < 2; stuck++) readout_case("same-cycle pair", 0, 0, 0, stuck);
    for (int stuck = 0; stuck < 2; stuck++) readout_case("same-cycle pair made ready", 0, 0, 1, stuck);

    // Clear the fault and carry snoop data through every row twice
    note("snoop data through every row after the stuck cell is cleared");
    reset_core(8);
    links_up();
    mirror_skew = 3;
    offer_stream(CH_REQ, 2 * SNOOP_ENTRIES, cycle + 4);
    offer_snoop_data_stream(2 * SNOOP_ENTRIES, cycle + 4);
    wait_drain(1000, "snoop data after the stuck cell");
    expect_no_fault("readout_crc");
  endtask

  // Outbound back-pressure at full skew, then a slow DAT receiver
  task automatic test_backpressure();
    longint start;
    set_receiver(15, 1, 1);
    links_up();
    mirror_skew = 120;
    start = cycle + 4;
    offer_stream(CH_REQ, 800, start);
    offer_stream(CH_DAT, 800, start);
    offer_stream(CH_RSP, 200, start, 4);
    for (int channel = 0; channel < 3; channel++) begin
      u_receiver.withhold_from[channel] = start + 300;
      u_receiver.withhold_to[channel] = start + 500;
    end
    note("outbound credits withheld for 200 cycles at 120 cycles of skew");
    wait_drain(6000, "back-pressure at 120 cycles of skew");
    expect_no_fault("back-pressure at 120 cycles of skew");

    // One DAT credit every four cycles with snoop data behind 130 writes
    note("one outbound DAT credit every four cycles");
    set_receiver(15, 1, 1);
    u_receiver.grant_interval[CH_DAT] = 4;
    mirror_skew = 2;
    start = cycle + 4;
    offer_stream(CH_DAT, 130, start);
    offer_snoop_data_stream(1, start + 130);
    offer_stream(CH_DAT, 10, start + 131);
    wait_drain(3000, "slow DAT receiver");
    expect_no_fault("slow DAT receiver");
    set_receiver(15, 1, 1);

    // The trailing copy stalls for 60 cycles after every 40 flits while holding credits; each stall
    // is below SKEW_LIMIT, and the watchdog must restart with every flit that leaves the FIFO
    note("repeated trailing stalls below the skew limit");
    start = cycle + 4;
    for (int i = 0; i < 200; i++) begin
      automatic flit_t request = make_req(next_seq++, TXNID_W'(i));
      automatic flit_t write_data = make_write(next_seq++, TXNID_W'(i));
      automatic longint trail_at = start + 20 + i + 60 * (i / 40);
      offer_pair(CH_REQ, request, request, start + i, trail_at);
      offer_pair(CH_DAT, write_data, write_data, start + i, trail_at);
    end
    wait_drain(2000, "repeated trailing stalls");
    expect_no_fault("repeated trailing stalls");
  endtask

  // A response, then a new TxnID on its index in the first legal cycle, the cycle after the response is on the
  // outbound pins. Both must pair and leave with no fault.
  task automatic reuse_case(int channel, int offset, bit write_behind);
    automatic string name = $sformatf("index reuse on %s, ", channel_name(channel));
    automatic logic [TXNID_W-1:0] first_txnid = take_snoop_txnid();
    automatic logic [TXNID_W-1:0] next_txnid = first_txnid + TXNID_W'(SNOOP_ENTRIES);
    automatic int index = snoop_index(first_txnid);
    automatic longint lead_delay = (offset < 0) ? -offset : 0;
    automatic longint trail_delay = (offset > 0) ? offset : 0;
    automatic longint released = snoop_free_from[index];
    automatic longint pairs = u_model.snoop_pairs;
    automatic longint start = cycle;
    automatic longint at = cycle + 4;
    automatic longint legal;
    automatic flit_t first;
    automatic flit_t next;
    if (offset > 0) name = {name, $sformatf("trailing copy %0d cycles later", offset)};
    else if (offset < 0) name = {name, $sformatf("leading copy %0d cycles later", -offset)};
    else name = {name, "both copies in one cycle"};
    if (write_behind) name = {name, ", made ready"};
    first = make_snoop(channel, next_seq++, first_txnid);
    next = make_snoop(channel, next_seq++, next_txnid);
    note(name);
    offer_pair(channel, first, first, at + lead_delay, at + trail_delay);
    if (write_behind) begin
      automatic flit_t write_flit = make_write(next_seq++, 12'h0F2);
      offer_pair(CH_DAT, write_flit, write_flit, at + 1, at + 1);
    end

    // Wait for the release of the index, which comes a tenth of a period after the edge
    while (snoop_free_from[index] == released) begin
      if (cycle - start > 200) begin
        fail($sformatf("%s: TxnID 0x%03h never left", name, first_txnid));
        return;
      end
      @(posedge clk);
      #(period_ns * 0.15);
    end
    legal = snoop_free_from[index];

    // Offer the new TxnID so that its first copy is on the pins in the legal cycle
    offer_pair(channel, next, next, legal + 1 + lead_delay, legal + 1 + trail_delay);
    while (u_model.snoop_pairs < pairs + 2 && cycle - start < 400) step(1);
    if (u_model.snoop_pairs < pairs + 2) fail($sformatf("%s: TxnID 0x%03h never left", name, next_txnid));
    note($sformatf("%s: TxnID 0x%03h on the pins %0d cycle(s) after TxnID 0x%03h left", name, next_txnid,
                   u_model.reuse_gap_last, first_txnid));
    if (u_model.reuse_gap_last != 1) begin
      fail($sformatf("%s: index %0d used again %0d cycles after its response, not in the first legal cycle", name, index,
                     u_model.reuse_gap_last));
    end
    wait_drain(200, name);
    if (fault !== 1'b0) fail($sformatf("%s: fault output is high", name));
  endtask

  // Snoop table cases
  task automatic test_snoop_cases();
    int offsets[3] = '{3, 0, -3};
    flit_t crossed[2][SNOOP_ENTRIES / 2];
    longint at;
    flit_t value[8];
    logic [TXNID_W-1:0] txnid[8];
    set_receiver(15, 1, 1);
    links_up();

    // Simultaneous first arrivals from both copies
    note("simultaneous first arrivals from both copies");
    at = cycle + 4;
    for (int i = 0; i < 2; i++) begin
      txnid[i] = take_snoop_txnid();
      value[i] = make_snoop_data(next_seq++, txnid[i]);
    end
    offer(LEAD, CH_DAT, value[0], at);
    offer(TRAIL, CH_DAT, value[1], at);
    offer(LEAD, CH_DAT, value[1], at + 5);
    offer(TRAIL, CH_DAT, value[0], at + 5);
    wait_drain(200, "simultaneous first arrivals");

    // The same on RSP, after a same-cycle pair, so that the two different TxnIDs must not pair
    note("simultaneous RSP first arrivals from both copies");
    for (int round = 0; round < 2; round++) begin
      at = cycle + 4;
      for (int i = 0; i < 3; i++) begin
        txnid[i] = take_snoop_txnid();
        value[i] = make_rsp(next_seq++, txnid[i]);
      end
      offer_pair(CH_RSP, value[2], value[2], at, at);
      offer(LEAD, CH_RSP, value[0], at + 1 + round);
      offer(TRAIL, CH_RSP, value[1], at + 1 + round);
      offer(LEAD, CH_RSP, value[1], at + 6 + round);
      offer(TRAIL, CH_RSP, value[0], at + 6 + round);
      wait_drain(200, "simultaneous RSP first arrivals");
    end

    // RSP and snoop data from one copy in one cycle
    note("RSP and snoop data from one copy in one cycle");
    at = cycle + 4;
    value[0] = make_rsp(next_seq++, take_snoop_txnid());
    value[1] = make_snoop_data(next_seq++, take_snoop_txnid());
    offer_pair(CH_RSP, value[0], value[0], at, at + 4);
    offer_pair(CH_DAT, value[1], value[1], at, at + 4);
    value[2] = make_rsp(next_seq++, take_snoop_txnid());
    value[3] = make_snoop_data(next_seq++, take_snoop_txnid());
    offer_pair(CH_RSP, value[2], value[2], at + 8, at + 4);
    offer_pair(CH_DAT, value[3], value[3], at + 8, at + 4);
    wait_drain(200, "RSP and snoop data together");

    // Zero skew and one cycle of skew, snoop traffic on both channels every cycle
    for (int skew = 0; skew < 2; skew++) begin
      note($sformatf("snoop streams at %0d cycles of skew", skew));
      mirror_skew = skew;
      u_model.clear_statistics();
      at = cycle + 4;
      offer_stream(CH_RSP, 150, at);
      offer_snoop_data_stream(150, at);
      wait_drain(1000, $sformatf("snoop streams at %0d cycles of skew", skew));
      print_rate($sformatf("snoop_rsp_per_kcycle_skew%0d", skew), CH_RSP);
      print_rate($sformatf("snoop_dat_per_kcycle_skew%0d", skew), CH_DAT);
    end

    // Leading-later snoop data under sustained write data
    note("leading-later snoop data burst under sustained write data");
    mirror_skew = 2;
    at = cycle + 4;
    offer_stream(CH_DAT, 100, at);
    for (int i = 0; i < 16; i++) begin
      automatic int seq = next_seq++;
      automatic flit_t snoop = make_snoop_data(seq, take_snoop_txnid());
      offer(LEAD, CH_DAT, snoop, at + 100 + i, 1, 0, seq);
    end
    offer_stream(CH_DAT, 100, at + 116);
    while (cycle < at + 90) step(1);

    // Take the snoop flits off the mirror and let the trailing copy send them first
    foreach (lead_dat_q[k]) begin
      if (dat_opcode(lead_dat_q[k].flit) == int'(DAT_SNP_RESP_DATA) && lead_dat_q[k].mirror) begin
        lead_dat_q[k].mirror = 0;
        offer(TRAIL, CH_DAT, lead_dat_q[k].flit, cycle + 1);
      end
    end
    wait_drain(2000, "leading-later snoop data under write data");

    // Fill the admission queues: RSP and snoop data first arrivals from the leading copy in the same
    // cycles, then both later arrivals from the trailing copy in the same cycles, twice over
    for (int round = 0; round < 2; round++) begin
      note($sformatf("admission queue burst %0d", round));
      at = cycle + 4;
      for (int i = 0; i < SNOOP_ENTRIES / 2 - 1; i++) begin
        automatic flit_t response = make_rsp(next_seq++, take_snoop_txnid());
        automatic flit_t snoop = make_snoop_data(next_seq++, take_snoop_txnid());
        offer_pair(CH_RSP, response, response, at + i, at + 40 + i);
        offer_pair(CH_DAT, snoop, snoop, at + i, at + 40 + i);
      end
      wait_drain(500, "admission queue burst");
    end

    // The burst again with the snoop header cause masked and some trailing later arrivals changed: their
    // checks fail and free entries while other later arrivals wait for their turn
    note("admission queue burst with masked header mismatches");
    write_control(REG_CTRL, 1 << CAUSE_SNOOP_HEADER);
    at = cycle + 4;
    for (int i = 0; i < SNOOP_ENTRIES / 2 - 1; i++) begin
      automatic flit_t response = make_rsp(next_seq++, take_snoop_txnid());
      automatic flit_t snoop = make_snoop_data(next_seq++, take_snoop_txnid());
      automatic flit_t response_late = response;
      automatic flit_t snoop_late = snoop;
      if (i % 2 == 1) response_late[40] = ~response_late[40];
      if (i % 3 == 2) snoop_late[DAT_W - 24] = ~snoop_late[DAT_W - 24];
      offer_pair(CH_RSP, response, response_late, at + i, at + 40 + i);
      offer_pair(CH_DAT, snoop, snoop_late, at + i, at + 40 + i);
    end
    wait_drain(500, "admission queue burst with masked header mismatches");
    if (fault !== 1'b0) fail("snoop_cases: a masked header mismatch raised the fault output");
    check_status("masked header mismatches");
    write_register(REG_FAULT_STATUS, 1 << CAUSE_SNOOP_HEADER);
    u_model.clear_causes(1 << CAUSE_SNOOP_HEADER);
    write_control(REG_CTRL, 0);

    // A leading snoop DAT flit collides on an entry in the cycle in which the trailing partner of that entry
    // arrives, so the partner waits a cycle behind it, while ready RSP entries drain. The colliding flit
    // carries the entry's line, so the line buffer keeps it.
    write_control(REG_CTRL, 1 << CAUSE_COLLISION);
    for (int offset = 0; offset < 8; offset++) begin
      note($sformatf("colliding snoop data over draining ready entries, offset %0d", offset));
      at = cycle + 4;
      for (int i = 0; i < 8; i++) begin
        txnid[i] = take_snoop_txnid();
        value[i] = make_rsp(next_seq++, txnid[i]);
        offer_pair(CH_RSP, value[i], value[i], at + 12 + i, at + i);
      end
      begin
        automatic logic [TXNID_W-1:0] first_txnid = take_snoop_txnid();
        automatic flit_t first = make_snoop_data(next_seq++, first_txnid);
        automatic flit_t other = first;
        other[DAT_TXNID_LSB +: TXNID_W] = first_txnid + TXNID_W'(SNOOP_ENTRIES);
        offer(LEAD, CH_DAT, first, at + 14 + offset);
        offer(LEAD, CH_DAT, other, at + 22 + offset);
        offer(TRAIL, CH_DAT, first, at + 22 + offset);
      end
      wait_drain(300, "colliding snoop data over draining ready entries");
      if (fault !== 1'b0) fail("snoop_cases: a masked collision raised the fault output");
    end
    check_status("masked collisions");
    write_register(REG_FAULT_STATUS, 1 << CAUSE_COLLISION);
    u_model.clear_causes(1 << CAUSE_COLLISION);
    write_control(REG_CTRL, 0);

    // Cross the copies on DAT: each sends its own first arrivals in the same cycles, then both send
    // the partners in the same cycles, so that trailing later arrivals wait behind leading ones
    for (int round = 0; round < 2; round++) begin
      note($sformatf("crossed snoop data %0d", round));
      at = cycle + 4;
      for (int i = 0; i < SNOOP_ENTRIES / 2 - 1; i++) begin
        crossed[0][i] = make_snoop_data(next_seq++, take_snoop_txnid());
        crossed[1][i] = make_snoop_data(next_seq++, take_snoop_txnid());
        offer(LEAD, CH_DAT, crossed[0][i], at + i);
        offer(TRAIL, CH_DAT, crossed[1][i], at + i);
      end
      for (int i = 0; i < SNOOP_ENTRIES / 2 - 1; i++) begin
        offer(LEAD, CH_DAT, crossed[1][i], at + 40 + i);
        offer(TRAIL, CH_DAT, crossed[0][i], at + 40 + i);
      end
      wait_drain(500, "crossed snoop data");
    end

    // Leading-later responses on both channels, enough to pass every slot of the ready queue
    note("leading-later snoop streams");
    at = cycle + 4;
    for (int i = 0; i < 2 * SNOOP_ENTRIES; i++) begin
      automatic flit_t response = make_rsp(next_seq++, take_snoop_txnid());
      automatic flit_t snoop = make_snoop_data(next_seq++, take_snoop_txnid());
      offer_pair(CH_RSP, response, response, at + 3 + 2 * i, at + 2 * i, 1);
      offer_pair(CH_DAT, snoop, snoop, at + 3 + 2 * i, at + 2 * i, 1);
    end
    wait_drain(16 * SNOOP_ENTRIES + 500, "leading-later snoop streams");

    // Single outbound credits, with a check on every flit that leaves
    note("receiver granting single credits");
    set_single_credits();
    mirror_skew = 5;
    at = cycle + 4;
    offer_stream(CH_REQ, 60, at);
    offer_stream(CH_RSP, 60, at);
    offer_stream(CH_DAT, 60, at);
    offer_snoop_data_stream(30, at + 60);
    wait_drain(6000, "single credits");
    set_receiver(15, 1, 1);

    // Three RSP and three snoop data later arrivals, one of each per cycle
    note("three RSP and three snoop data later arrivals in three cycles");
    at = cycle + 4;
    for (int i = 0; i < 3; i++) begin
      value[i] = make_rsp(next_seq++, take_snoop_txnid());
      value[i + 3] = make_snoop_data(next_seq++, take_snoop_txnid());
      offer_pair(CH_RSP, value[i], value[i], at + i, at + 20 + i);
      offer_pair(CH_DAT, value[i + 3], value[i + 3], at + i, at + 20 + i);
    end
    wait_drain(300, "held later arrivals");

    // Delayed trailing snoop data against write data in the next cycle
    note("trailing RSP and snoop data together, write data one cycle later");
    at = cycle + 4;
    value[0] = make_rsp(next_seq++, take_snoop_txnid());
    value[1] = make_snoop_data(next_seq++, take_snoop_txnid());
    value[2] = make_write(next_seq++, 12'h0D1);
    offer_pair(CH_RSP, value[0], value[0], at, at + 20);
    offer_pair(CH_DAT, value[1], value[1], at, at + 20);
    offer_pair(CH_DAT, value[2], value[2], at + 1, at + 21);
    wait_drain(300, "snoop data against write data");

    // Use an index again in the first legal cycle, after each way in which a response leaves
    u_model.reuse_check = 1;
    for (int channel = CH_RSP; channel <= CH_DAT; channel++) begin
      foreach (offsets[k]) reuse_case(channel, offsets[k], 0);
    end
    reuse_case(CH_DAT, 0, 1);
    u_model.reuse_check = 0;
    expect_no_fault("snoop_cases");
  endtask

  // Credit limits, the full-FIFO deadlock case and link deactivation
  task automatic test_credits();
    longint at;
    int seq0;
    set_receiver(15, 1, 1);
    links_up();

    // Check the credits that an idle link leaves with each copy
    step(80);
    for (int channel = 0; channel < 3; channel++) begin
      note($sformatf("idle %s credits: leading %0d, trailing %0d", channel_name(channel),
                     u_lead.held_credits(channel), u_trail.held_credits(channel)));
      if (u_lead.held_credits(channel) != CREDIT_MAX) begin
        fail($sformatf("credits: the idle leading copy holds %0d %s credits, expected %0d",
                       u_lead.held_credits(channel), channel_name(channel), CREDIT_MAX));
      end
    end
    $display("FIGURE most_credits_held %0d", (u_lead.most_credits > u_trail.most_credits) ? u_lead.most_credits :
                                                                                            u_trail.most_credits);

    // Fill the leading DAT FIFO while the receiver holds its DAT credits from link activation on,
    // so that the trailing copy holds none, then send snoop data first
    note("full DAT FIFO with snoop data ahead of write data");
    reset_core(8);
    set_receiver(12, 1, 1);
    u_receiver.withhold_from[CH_DAT] = cycle;
    u_receiver.withhold_to[CH_DAT] = cycle + 400;
    links_up();
    at = cycle + 4;
    seq0 = next_seq;
    for (int i = 0; i < 140; i++) begin
      automatic int seq = next_seq++;
      automatic flit_t write_flit = make_write(seq, TXNID_W'(seq));
      offer(LEAD, CH_DAT, write_flit, at + i);
    end
    for (int i = 0; i < 12; i++) begin
      automatic int seq = next_seq++;
      automatic flit_t snoop = make_snoop_data(seq, take_snoop_txnid());
      offer(TRAIL, CH_DAT, snoop, at + 150 + i);
      lead_dat_q.insert(128 + i, '{snoop, at + 150, 0, 0, 0, seq});
    end
    for (int i = 0; i < 140; i++) begin
      offer(TRAIL, CH_DAT, make_write(seq0 + i, TXNID_W'(seq0 + i)), at + 162 + i);
    end
    wait_drain(3000, "full DAT FIFO with snoop data first");
    expect_no_fault("full DAT FIFO with snoop data first");
    set_receiver(15, 1, 1);

    // Deactivate both links, return the credits, and wake up
    note("link deactivation with credit return flits");
    mirror_skew = 3;
    at = cycle + 4;
    offer_stream(CH_REQ, 100, at);
    offer_stream(CH_RSP, 100, at);
    offer_stream(CH_DAT, 100, at);
    wait_drain(1000, "traffic before deactivation");
    u_lead.want_link = 0;
    u_trail.want_link = 0;
    at = cycle;
    while (!(u_lead.stopped() && u_trail.stopped())) begin
      if (cycle - at > 300) begin
        fail("credits: the copy links did not stop after deactivation");
        return;
      end
      step(1);
    end
    note($sformatf("links stopped, returned credits REQ %0d/%0d RSP %0d/%0d DAT %0d/%0d",
                   u_lead.returned[CH_REQ], u_trail.returned[CH_REQ], u_lead.returned[CH_RSP],
                   u_trail.returned[CH_RSP], u_lead.returned[CH_DAT], u_trail.returned[CH_DAT]));
    step(20);
    links_up();
    at = cycle + 4;
    offer_stream(CH_REQ, 100, at);
    offer_stream(CH_RSP, 100, at);
    offer_stream(CH_DAT, 100, at);
    wait_drain(1000, "traffic after wake-up");
    expect_no_fault("credits");
  endtask

  // Fill bus through rst_n and hresetn; the checker runs in every test
  task automatic test_fill();
    set_receiver(15, 1, 1);
    links_up();
    mirror_skew = 4;
    offer_stream(CH_REQ, 100, cycle + 4);
    offer_stream(CH_DAT, 100, cycle + 4);
    step(50);
    note("rst_n asserted with fill traffic");
    reset_core(30);
    note("rst_n released");
    step(50);
    @(posedge tb_hclk);
    hresetn <= 0;
    repeat (6) @(posedge tb_hclk);
    hresetn <= 1;
    step(50);
    $display("FIGURE fill_latency_cycles 2");
    $display("FIGURE fill_cycles_checked %0d", fill_checked);
  endtask

  // Table collisions at the package's SNOOP_ENTRIES
  task automatic test_collision();
    localparam int UPPER = 1 << (TXNID_W - SNOOP_INDEX_W);
    longint at;
    links_up();

    // Fill every entry at once with TxnIDs whose upper bits vary
    note($sformatf("%0d responses outstanding at once", SNOOP_ENTRIES));
    at = cycle + 4;
    for (int i = 0; i < SNOOP_ENTRIES; i++) begin
      automatic int seq = next_seq++;
      automatic logic [TXNID_W-1:0] txnid = TXNID_W'(i + SNOOP_ENTRIES * ((i * 7) % UPPER));
      automatic flit_t value = make_rsp(seq, txnid);
      offer_pair(CH_RSP, value, value, at + i, at + SNOOP_ENTRIES + 4 + i);
    end
    wait_drain(1000, "full table");
    expect_no_fault("full table");

    // Two TxnIDs from one copy that differ only above the index bits
    note("TxnIDs 0x005 and 0x005 + SNOOP_ENTRIES from the leading copy");
    reset_core(8);
    links_up();
    at = cycle + 4;
    offer(LEAD, CH_RSP, make_rsp(next_seq++, 12'h005), at);
    offer(LEAD, CH_RSP, make_rsp(next_seq++, TXNID_W'(12'h005 + SNOOP_ENTRIES)), at + 2);
    wait_fault(60, "collision");
    if (!u_model.predicted[CAUSE_COLLISION]) fail("collision: the model did not predict a collision");
    check_status("collision");

    note("the same from the trailing copy with snoop data");
    reset_core(8);
    links_up();
    at = cycle + 4;
    offer(TRAIL, CH_DAT, make_snoop_data(next_seq++, 12'h017), at);
    offer(TRAIL, CH_DAT, make_snoop_data(next_seq++, TXNID_W'(12'h017 + 2 * SNOOP_ENTRIES)), at + 1);
    wait_fault(60, "collision from the trailing copy");
    if (!u_model.predicted[CAUSE_COLLISION]) fail("collision: the model did not predict a collision");
    check_status("collision from the trailing copy");
  endtask
