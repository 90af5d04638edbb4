// Snoop alignment table unit bench
`timescale 1ns / 1ps
module snoop_tb;
  import lsc_pkg::*;

  localparam int MAX_CYCLES = 12000;
  int                      pool_init = 12;
  localparam int RETURN_DELAY = 4;
  localparam int LD = 0;
  localparam int TD = 1;
  localparam int TR = 2;
  localparam int LR = 3;
  localparam int RSP = 0;
  localparam int DAT = 1;

  logic                    clk = 1'b0;
  logic                    rst_sync_n = 1'b0;
  logic [11:0]             snoop_timeout = 12'd256;
  logic                    quiet = 1'b0;

  logic                    lead_rsp_valid = 1'b0;
  logic [RSP_W-1:0]        lead_rsp_flit = '0;
  logic                    lead_dat_valid = 1'b0;
  logic [DAT_W-1:0]        lead_dat_flit = '0;
  logic [31:0]             lead_dat_crc;
  logic                    trail_rsp_valid = 1'b0;
  logic [RSP_W-1:0]        trail_rsp_flit = '0;
  logic                    trail_dat_valid = 1'b0;
  logic [DAT_W-1:0]        trail_dat_flit = '0;
  logic [31:0]             trail_dat_crc;
  logic                    lead_tick_rsp = 1'b0;
  logic                    lead_tick_dat = 1'b0;
  logic                    trail_tick_rsp = 1'b0;
  logic                    trail_tick_dat = 1'b0;
  logic [LINE_W-1:0]       buf_line;
  logic [31:0]             buf_crc_clean;
  logic [31:0]             buf_crc;
  logic [31:0]             buf_crc_flip = '0;
  logic                    dat_ordered_p1 = 1'b0;
  logic [3:0]              pool_rsp = 4'd0;
  logic [3:0]              pool_dat = 4'd0;
  logic                    snp_rsp_valid;
  logic [RSP_W-1:0]        snp_rsp_flit;
  logic                    snp_rsp_pool;
  logic                    snp_dat_valid;
  logic [DAT_W-1:0]        snp_dat_flit;
  logic                    snp_dat_pool;
  logic                    snp_return_rsp;
  logic                    snp_return_dat;
  logic                    snp_ready_waiting;
  logic [4:0]              lead_rsp_queue_free;
  logic                    cause_header;
  logic                    cause_crc_copies;
  logic                    cause_crc_readout;
  logic                    cause_timeout;
  logic                    cause_collision;
  logic [SNOOP_MACROS-1:0] bist_fail_vec;
  logic                    unused_scan [3];
  logic                    forced_bit;

  // Stimulus schedule, one slot per stream and cycle
  bit                      sched_valid [4][MAX_CYCLES];
  logic [DAT_W-1:0]        sched_flit [4][MAX_CYCLES];
  bit                      sched_ordered [MAX_CYCLES];
  bit                      sched_shadow [MAX_CYCLES];
  logic [DAT_W-1:0]        shadow_flit [MAX_CYCLES];
  bit                      sched_tick [4][MAX_CYCLES];
  bit                      tick_with_flits = 1'b0;
  bit                      sent_trail [2][MAX_CYCLES];
  bit                      sent_ordered [MAX_CYCLES];

  // Expected outbound flits
  typedef struct {
    int               channel;
    logic [11:0]      txnid;
    logic [DAT_W-1:0] flit;
    int               deadline;
  } expect_t;
  expect_t                 expected [$];

  string                   test;
  int                      cycle = 0;
  int                      errors = 0;
  int                      pool [2];
  int                      receiver_return [2][MAX_CYCLES + 16];
  int                      cause_count [5];
  bit                      cause_allowed [5];
  bit                      quiet_on_fault = 1'b0;
  bit                      ordered_auto = 1'b0;
  bit                      tick_trail_rsp = 1'b0;
  int                      waiting_run = 0;
  int                      presented [2];
  int                      last_scheduled = 0;
  int                      yield_cycles = 0;
  bit                      need_yield = 1'b0;
  logic [11:0]             need_pool_txnid = '1;
  bit                      pool_txnid_seen = 1'b0;
  bit                      forbid_pool = 1'b0;
  bit                      forbid_waiting = 1'b0;
  int                      out_cycle [int];
  int                      bypass_cycles = 0;
  int                      need_bypass = 0;
  bit                      need_pool [int];
  int                      order_before [int];

  // Random traffic from two copies that run the same program at a varying skew
  typedef struct {
    int          kind;
    logic [11:0] txnid;
    int          ready_at;
  } item_t;
  item_t                   items [$];
  bit                      random_mode = 1'b0;
  int                      random_items = 0;
  int                      random_skew = 0;
  int                      lead_next = 0;
  int                      trail_next = 0;
  int                      held [2];
  bit                      index_busy [SNOOP_ENTRIES];
  int                      waiting_cycles = 0;
  int                      ordered_sent = 0;
  int                      trail_sent [2];

  always #0.4715 clk = ~clk;

  // Device under test and its CRC engines
  lsc_snoop dut (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .snoop_timeout       (snoop_timeout),
    .quiet               (quiet),
    .lead_rsp_valid      (lead_rsp_valid),
    .lead_rsp_flit       (lead_rsp_flit),
    .lead_dat_valid      (lead_dat_valid),
    .lead_dat_flit       (lead_dat_flit),
    .lead_dat_crc        (lead_dat_crc),
    .trail_rsp_valid     (trail_rsp_valid),
    .trail_rsp_flit      (trail_rsp_flit),
    .trail_dat_valid     (trail_dat_valid),
    .trail_dat_flit      (trail_dat_flit),
    .trail_dat_crc       (trail_dat_crc),
    .lead_tick_rsp       (lead_tick_rsp),
    .lead_tick_dat       (lead_tick_dat),
    .trail_tick_rsp      (trail_tick_rsp),
    .trail_tick_dat      (trail_tick_dat),
    .buf_line            (buf_line),
    .buf_crc             (buf_crc),
    .dat_ordered_p1      (dat_ordered_p1),
    .pool_rsp            (pool_rsp),
    .pool_dat            (pool_dat),
    .snp_rsp_valid       (snp_rsp_valid),
    .snp_rsp_flit        (snp_rsp_flit),
    .snp_rsp_pool        (snp_rsp_pool),
    .snp_dat_valid       (snp_dat_valid),
    .snp_dat_flit        (snp_dat_flit),
    .snp_dat_pool        (snp_dat_pool),
    .snp_return_rsp      (snp_return_rsp),
    .snp_return_dat      (snp_return_dat),
    .snp_ready_waiting   (snp_ready_waiting),
    .lead_rsp_queue_free (lead_rsp_queue_free),
    .cause_header        (cause_header),
    .cause_crc_copies    (cause_crc_copies),
    .cause_crc_readout   (cause_crc_readout),
    .cause_timeout       (cause_timeout),
    .cause_collision     (cause_collision),
    .bist_mode           (1'b0),
    .bist_cmd            ('0),
    .bist_fail_vec       (bist_fail_vec)
  );

  lsc_crc u_crc_lead (
    .clk      (clk),
    .data     (lead_dat_flit[LINE_W-1:0]),
    .crc      (lead_dat_crc),
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (unused_scan[0])
  );

  lsc_crc u_crc_trail (
    .clk      (clk),
    .data     (trail_dat_flit[LINE_W-1:0]),
    .crc      (trail_dat_crc),
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (unused_scan[1])
  );

  lsc_crc u_crc_buf (
    .clk      (clk),
    .data     (buf_line),
    .crc      (buf_crc_clean),
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (unused_scan[2])
  );

  assign buf_crc = buf_crc_clean ^ buf_crc_flip;

  // Flit contents follow from the TxnID and a salt, so both copies build the same flit
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [RSP_W-1:0] rsp_flit(input logic [11:0] txnid, input int salt);
    logic [63:0] bits;
    bits = mix({16'h5250, 16'(salt), 20'h0, txnid});
    return {bits[63:17], RSP_SNP_RESP, txnid};
  endfunction

  function automatic logic [DAT_W-1:0] dat_flit(input logic [11:0] txnid, input int salt);
    logic [DAT_W-1:0] flit;
    logic [63:0]      bits;
    for (int w = 0; w < 8; w++) begin
      flit[64 * w +: 64] = mix({16'h4441, 16'(salt), 4'(w), 16'h0, txnid});
    end
    flit[DAT_BE_LSB +: BE_W] = '1;
    bits = mix({16'h4844, 16'(salt), 20'h0, txnid});
    flit[DAT_HDR_LSB +: HDR_W] = {bits[31:0], DAT_SNP_RESP_DATA, txnid};
    return flit;
  endfunction

  // Schedule one flit of one stream at a cycle
  task automatic put(input int stream, input int at, input logic [DAT_W-1:0] flit);
    if (at >= MAX_CYCLES || sched_valid[stream][at] || ((stream == TD) && sched_ordered[at])) begin
      $display("ERROR bench schedule clash: stream %0d cycle %0d", stream, at);
      errors++;
    end
    sched_valid[stream][at] = 1'b1;
    sched_flit[stream][at] = flit;
    if (at > last_scheduled) begin
      last_scheduled = at;
    end
  endtask

  task automatic expect_flit(input int channel, input logic [11:0] txnid, input logic [DAT_W-1:0] flit,
                             input int deadline);
    expect_t e;
    e.channel = channel;
    e.txnid = txnid;
    e.flit = flit;
    e.deadline = deadline;
    expected.push_back(e);
  endtask

  // A snoop pair: leading copy at lead_at, trailing at trail_at, deadline from the later copy
  task automatic snoop(input int channel, input logic [11:0] txnid, input int salt, input int lead_at,
                       input int trail_at, input bit bounded);
    logic [DAT_W-1:0] lead;
    logic [DAT_W-1:0] trail;
    int               deadline;
    if (channel == RSP) begin
      lead = DAT_W'(rsp_flit(txnid, salt));
    end else begin
      lead = dat_flit(txnid, salt);
    end
    trail = lead;
    if (lead_at >= 0) begin
      put(channel == RSP ? LR : LD, lead_at, lead);
    end
    if (trail_at >= 0) begin
      put(channel == RSP ? TR : TD, trail_at, trail);
    end
    deadline = -1;
    if (bounded) begin
      // A same-cycle snoop data pair leaves one slot after its own
      deadline = (trail_at > lead_at || (trail_at == lead_at && channel == RSP)) ? trail_at + 4 : lead_at + 5;
    end
    if (lead_at >= 0 && trail_at >= 0) begin
      expect_flit(channel, txnid, lead, deadline);
    end
  endtask

  // Fill the schedule of the next cycle from the random program
  task automatic random_step(input int at);
    int          used;
    int          channel;
    int          index;
    int          tries;
    logic [DAT_W-1:0] flit;
    // Forward outbound credits to the trailing copy, keeping one for ready entries
    for (int c = 0; c < 2; c++) begin
      if (pool[c] > 1 && !snp_ready_waiting && held[c] < 15) begin
        pool[c]--;
        held[c]++;
      end
    end
    if (at % 64 == 0) begin
      random_skew = $urandom_range(40, 0);
    end
    // Grow the program while there is a free entry index
    while (items.size() < random_items && items.size() < lead_next + 4) begin
      item_t item;
      item.kind = $urandom_range(99, 0) < 40 ? RSP : ($urandom_range(99, 0) < 60 ? DAT : 2);
      item.ready_at = -1;
      if (item.kind != 2) begin
        index = -1;
        tries = 0;
        while (index < 0 && tries < 8) begin
          index = $urandom_range(SNOOP_ENTRIES - 1, 0);
          if (index_busy[index]) begin
            index = -1;
          end
          tries++;
        end
        if (index < 0) begin
          break;
        end
        index_busy[index] = 1'b1;
        item.txnid = 12'(index) | (12'($urandom_range(4095, 0)) & ~12'(SNOOP_ENTRIES - 1));
      end
      items.push_back(item);
    end
    // Leading copy: up to one flit a channel, in program order
    used = 0;
    while (lead_next < items.size()) begin
      if (items[lead_next].ready_at < 0) begin
        items[lead_next].ready_at = at;
      end
      if (items[lead_next].kind == 2) begin
        lead_next++;
        continue;
      end
      channel = items[lead_next].kind;
      if (used[channel] || $urandom_range(99, 0) >= 70 || (channel == RSP && lead_rsp_queue_free < 5'd4)) begin
        break;
      end
      used[channel] = 1'b1;
      flit = (channel == RSP) ? DAT_W'(rsp_flit(items[lead_next].txnid, 30)) : dat_flit(items[lead_next].txnid, 30);
      put(channel == RSP ? LR : LD, at, flit);
      expect_flit(channel, items[lead_next].txnid, flit, -1);
      lead_next++;
    end
    // Trailing copy: the same program, a skew later, on forwarded credits
    used = 0;
    while (trail_next < lead_next) begin
      channel = (items[trail_next].kind == RSP) ? RSP : DAT;
      if (at < items[trail_next].ready_at + random_skew || used[channel] || held[channel] == 0
          || $urandom_range(99, 0) >= 80) begin
        break;
      end
      used[channel] = 1'b1;
      held[channel]--;
      if (items[trail_next].kind == 2) begin
        sched_ordered[at] = 1'b1;
      end else begin
        flit = (channel == RSP) ? DAT_W'(rsp_flit(items[trail_next].txnid, 30)) : dat_flit(items[trail_next].txnid, 30);
        put(channel == RSP ? TR : TD, at, flit);
      end
      trail_next++;
    end
  endtask

  // Drive the port registers for the cycle that begins at this edge
  always @(posedge clk) begin
    int next;
    next = cycle + 1;
    cycle <= next;
    if (random_mode && next < MAX_CYCLES) begin
      random_step(next);
    end
    if (next < MAX_CYCLES) begin
      lead_dat_valid <= sched_valid[LD][next];
      // A leading flit that is no snoop data (write data, say) leaves its header in the port register
      lead_dat_flit <= sched_valid[LD][next] ? sched_flit[LD][next] : (sched_shadow[next] ? shadow_flit[next] : '0);
      trail_dat_valid <= sched_valid[TD][next];
      trail_dat_flit <= sched_valid[TD][next] ? sched_flit[TD][next] : '0;
      trail_rsp_valid <= sched_valid[TR][next];
      trail_rsp_flit <= sched_valid[TR][next] ? RSP_W'(sched_flit[TR][next]) : '0;
      lead_rsp_valid <= sched_valid[LR][next];
      lead_rsp_flit <= sched_valid[LR][next] ? RSP_W'(sched_flit[LR][next]) : '0;
      sent_trail[DAT][next] = sched_valid[TD][next];
      sent_trail[RSP][next] = sched_valid[TR][next];
      if (ordered_auto) begin
        sent_ordered[next] = !sched_valid[TD][next] && (waiting_run < 11);
      end else begin
        sent_ordered[next] = sched_ordered[next];
      end
      dat_ordered_p1 <= sent_ordered[next];
      // The trailing copy spends a forwarded credit on every flit
      if (!random_mode) begin
        pool[RSP] = pool[RSP] - int'(sched_valid[TR][next]);
        pool[DAT] = pool[DAT] - int'(sched_valid[TD][next]) - int'(sent_ordered[next]);
      end
      if (sent_ordered[next]) begin
        receiver_return[DAT][next + 5 + RETURN_DELAY]++;
      end
      trail_sent[RSP] += int'(sched_valid[TR][next]);
      trail_sent[DAT] += int'(sched_valid[TD][next]);
      ordered_sent += int'(sent_ordered[next]);
    end
    pool_rsp <= 4'((pool[RSP] < 0) ? 0 : (pool[RSP] > 15 ? 15 : pool[RSP]));
    pool_dat <= 4'((pool[DAT] < 0) ? 0 : (pool[DAT] > 15 ? 15 : pool[DAT]));
    // Tick each copy's channel for its own flits when asked, and for the scheduled ticks
    if (next < MAX_CYCLES) begin
      lead_tick_dat <= sched_tick[LD][next] || (tick_with_flits && sched_valid[LD][next]);
      trail_tick_dat <= sched_tick[TD][next] || (tick_with_flits && sched_valid[TD][next]);
      trail_tick_rsp <= tick_trail_rsp || sched_tick[TR][next] || (tick_with_flits && sched_valid[TR][next]);
      lead_tick_rsp <= sched_tick[LR][next] || (tick_with_flits && sched_valid[LR][next]);
    end
    waiting_run <= snp_ready_waiting ? waiting_run + 1 : 0;
    bypass_cycles <= bypass_cycles + int'(dut.u_readout.bypass_hit);
    waiting_cycles <= waiting_cycles + int'(snp_ready_waiting);
  end

  // Find whether a trailing DAT flit with this TxnID was sent in a cycle
  function automatic bit trail_at(input int at, input logic [11:0] txnid);
    return sent_trail[DAT][at] && sched_flit[TD][at][DAT_TXNID_LSB +: 12] == txnid;
  endfunction

  // Find whether the slot of a cycle is left free. Trailing snoop data with the index of the leading
  // snoop data beside it never keeps its slot.
  function automatic bit slot_free(input int channel, input int at);
    if (channel == RSP) begin
      return !sent_trail[RSP][at];
    end
    return !sent_ordered[at]
           && (!sent_trail[DAT][at]
               || (sched_valid[LD][at] && sched_flit[TD][at][DAT_TXNID_LSB +: SNOOP_INDEX_W]
                                          == sched_flit[LD][at][DAT_TXNID_LSB +: SNOOP_INDEX_W]));
  endfunction

  // Check what leaves, the credits and the faults
  task automatic check_out(input int channel, input logic [DAT_W-1:0] flit, input bit from_pool);
    logic [11:0] txnid;
    int          found;
    txnid = (channel == RSP) ? flit[11:0] : flit[DAT_TXNID_LSB +: 12];
    found = -1;
    foreach (expected[i]) begin
      if (found < 0 && expected[i].channel == channel && expected[i].txnid == txnid) begin
        found = i;
      end
    end
    if (found < 0) begin
      $display("ERROR cycle %0d: unexpected %s flit, TxnID 0x%03h", cycle, channel == RSP ? "RSP" : "DAT", txnid);
      errors++;
      return;
    end
    if ((channel == RSP && flit[RSP_W-1:0] != expected[found].flit[RSP_W-1:0])
        || (channel == DAT && flit != expected[found].flit)) begin
      $display("ERROR cycle %0d: wrong %s flit for TxnID 0x%03h", cycle, channel == RSP ? "RSP" : "DAT", txnid);
      errors++;
    end
    if (expected[found].deadline >= 0 && cycle > expected[found].deadline) begin
      $display("ERROR cycle %0d: TxnID 0x%03h presented %0d cycles late", cycle, txnid,
               cycle - expected[found].deadline);
      errors++;
    end
    expected.delete(found);
    index_busy[int'(txnid[SNOOP_INDEX_W-1:0])] = 1'b0;
    out_cycle[channel * 4096 + int'(txnid)] = cycle;
    // Own-slot flits need a trailing flit four cycles earlier; pool flits need a free slot and a credit
    if (from_pool) begin
      if (!slot_free(channel, cycle - 4)) begin
        $display("ERROR cycle %0d: pool flit in a slot owned by a trailing flit", cycle);
        errors++;
      end
      if (forbid_pool) begin
        $display("ERROR cycle %0d: TxnID 0x%03h left from the pool", cycle, txnid);
        errors++;
      end
      pool[channel]--;
      if (pool[channel] < 0) begin
        $display("ERROR cycle %0d: pool flit without an outbound credit", cycle);
        errors++;
      end
    end else if (channel == DAT && !trail_at(cycle - 4, txnid)) begin
      // A same-cycle pair read out at once takes the free slot after its own
      if (!trail_at(cycle - 5, txnid) || !sched_valid[LD][cycle - 5] || sched_flit[LD][cycle - 5][DAT_TXNID_LSB +: 12] != txnid) begin
        $display("ERROR cycle %0d: own-slot DAT flit TxnID 0x%03h without its trailing flit", cycle, txnid);
        errors++;
      end else if (!slot_free(DAT, cycle - 4)) begin
        $display("ERROR cycle %0d: same-cycle pair TxnID 0x%03h in a slot owned by a trailing flit", cycle, txnid);
        errors++;
      end
    end else if (!sent_trail[channel][cycle - 4]) begin
      $display("ERROR cycle %0d: own-slot flit without its trailing flit", cycle);
      errors++;
    end
    if (from_pool && txnid == need_pool_txnid) begin
      pool_txnid_seen = 1'b1;
    end
    if (from_pool && need_pool.exists(int'(txnid))) begin
      need_pool[int'(txnid)] = 1'b1;
    end
    receiver_return[channel][cycle + RETURN_DELAY]++;
    presented[channel]++;
  endtask

  always @(negedge clk) begin
    if (rst_sync_n) begin
      if (snp_rsp_valid) begin
        check_out(RSP, DAT_W'(snp_rsp_flit), snp_rsp_pool);
      end
      if (snp_dat_valid) begin
        check_out(DAT, snp_dat_flit, snp_dat_pool);
      end
      if (quiet && (snp_rsp_valid || snp_dat_valid)) begin
        $display("ERROR cycle %0d: flit presented while quiet", cycle);
        errors++;
      end
      pool[RSP] += int'(snp_return_rsp) + receiver_return[RSP][cycle];
      pool[DAT] += int'(snp_return_dat) + receiver_return[DAT][cycle];
      cause_count[0] += int'(cause_header);
      cause_count[1] += int'(cause_crc_copies);
      cause_count[2] += int'(cause_crc_readout);
      cause_count[3] += int'(cause_timeout);
      cause_count[4] += int'(cause_collision);
      if (quiet_on_fault && (cause_header || cause_crc_copies || cause_crc_readout || cause_timeout
                             || cause_collision)) begin
        quiet <= 1'b1;
      end
      // Count the cycles in which a ready RSP entry could leave but a later arrival holds the payload port
      if (!dut.u_readout.ready_empty && !dut.u_readout.head_channel && dut.read_request && !trail_rsp_valid
          && dut.pool_ok_rsp) begin
        yield_cycles++;
      end
      if (lead_rsp_queue_free > 5'd16) begin
        $display("ERROR cycle %0d: leading RSP queue room %0d", cycle, lead_rsp_queue_free);
        errors++;
      end
    end
  end

  // Wait until every expected flit has left, then let the pipeline drain
  task automatic finish(input int limit);
    int start;
    start = cycle;
    while ((expected.size() != 0 || cycle <= last_scheduled || (random_mode && trail_next < random_items))
           && cycle < start + limit && cycle < MAX_CYCLES - 40) begin
      @(posedge clk);
    end
    ordered_auto = 1'b0;
    repeat (40) @(posedge clk);
    foreach (expected[i]) begin
      $display("ERROR %s TxnID 0x%03h never left", expected[i].channel == RSP ? "RSP" : "DAT", expected[i].txnid);
      errors++;
    end
    for (int c = 0; c < 2; c++) begin
      if (pool[c] + held[c] != pool_init) begin
        $display("ERROR %s pool ends at %0d, not %0d: a trailing credit was lost or returned twice",
                 c == RSP ? "RSP" : "DAT", pool[c] + held[c], pool_init);
        errors++;
      end
    end
    if (snp_ready_waiting) begin
      $display("ERROR ready entries still wait at the end");
      errors++;
    end
    if (lead_rsp_queue_free != 5'd16) begin
      $display("ERROR leading RSP queue holds %0d flits at the end", 16 - int'(lead_rsp_queue_free));
      errors++;
    end
    if (need_yield && yield_cycles == 0) begin
      $display("ERROR no ready entry met a later arrival at the payload read port");
      errors++;
    end
    if (forbid_waiting && waiting_cycles != 0) begin
      $display("ERROR ready entries or pool readouts waited for %0d cycles", waiting_cycles);
      errors++;
    end
    if (bypass_cycles < need_bypass) begin
      $display("ERROR the write bypass was used in %0d cycles, not %0d", bypass_cycles, need_bypass);
      errors++;
    end
    foreach (need_pool[t]) begin
      if (!need_pool[t]) begin
        $display("ERROR TxnID 0x%03h did not leave as a ready entry", t);
        errors++;
      end
    end
    // Each listed flit leaves after the one it names, keyed by channel and TxnID
    foreach (order_before[k]) begin
      if (!out_cycle.exists(k) || !out_cycle.exists(order_before[k]) || out_cycle[k] <= out_cycle[order_before[k]]) begin
        $display("ERROR TxnID 0x%03h did not leave after TxnID 0x%03h", k % 4096, order_before[k] % 4096);
        errors++;
      end
    end
    if (need_pool_txnid != '1 && !pool_txnid_seen) begin
      $display("ERROR TxnID 0x%03h did not leave as a ready entry", need_pool_txnid);
      errors++;
    end
    for (int k = 0; k < 5; k++) begin
      if (cause_allowed[k] && cause_count[k] == 0) begin
        $display("ERROR expected fault cause %0d was not raised", k);
        errors++;
      end
      if (!cause_allowed[k] && cause_count[k] != 0) begin
        $display("ERROR fault cause %0d raised %0d times", k, cause_count[k]);
        errors++;
      end
    end
    $display("snoop_tb %s: %0d RSP and %0d DAT presented, %0d and %0d trailing flits sent, %0d write data, %0d cycles with ready entries waiting, %0d cycles",
             test, presented[RSP], presented[DAT], trail_sent[RSP], trail_sent[DAT], ordered_sent, waiting_cycles, cycle);
  endtask

  // Tests
  task automatic run_orders(input int base);
    // Leading first, then trailing
    snoop(RSP, 12'h011, 1, base, base + 20, 1'b1);
    snoop(DAT, 12'h012, 1, base + 1, base + 21, 1'b1);
    // Trailing first, then leading
    snoop(RSP, 12'h021, 2, base + 40, base + 30, 1'b1);
    snoop(DAT, 12'h022, 2, base + 41, base + 31, 1'b1);
  endtask

  task automatic run_same_cycle(input int base);
    snoop(RSP, 12'h031, 3, base, base, 1'b1);
    snoop(DAT, 12'h032, 3, base + 3, base + 3, 1'b1);
    // Both channels in one cycle
    snoop(RSP, 12'h033, 3, base + 6, base + 6, 1'b1);
    snoop(DAT, 12'h034, 3, base + 6, base + 6, 1'b1);
    // Back to back
    for (int i = 0; i < 6; i++) begin
      snoop(DAT, 12'h040 + 12'(i), 4, base + 10 + i, base + 10 + i, 1'b1);
    end
  endtask

  task automatic run_consecutive(input int base);
    snoop(RSP, 12'h051, 5, base, base + 1, 1'b1);
    snoop(DAT, 12'h052, 5, base + 4, base + 5, 1'b1);
    snoop(RSP, 12'h053, 5, base + 11, base + 10, 1'b1);
    snoop(DAT, 12'h054, 5, base + 21, base + 20, 1'b1);
  endtask

  task automatic run_first_both(input int base);
    // Leading DAT 7 and trailing DAT 9 are both first arrivals in one cycle
    snoop(DAT, 12'h007, 6, base, base + 8, 1'b0);
    snoop(DAT, 12'h009, 6, base + 9, base, 1'b0);
    snoop(RSP, 12'h017, 6, base + 20, base + 28, 1'b0);
    snoop(RSP, 12'h019, 6, base + 29, base + 20, 1'b0);
  endtask

  task automatic run_rsp_dat(input int base);
    // One copy sends RSP and DAT in one cycle, as first and as later arrivals
    snoop(RSP, 12'h061, 7, base, base + 12, 1'b0);
    snoop(DAT, 12'h062, 7, base, base + 12, 1'b0);
    snoop(RSP, 12'h063, 7, base + 30, base + 20, 1'b0);
    snoop(DAT, 12'h064, 7, base + 30, base + 20, 1'b0);
  endtask

  task automatic run_ordered(input int base);
    // Leading-later snoop data becomes a ready entry while write data holds every slot
    ordered_auto = 1'b1;
    snoop(DAT, 12'h071, 8, base + 20, base + 10, 1'b0);
    snoop(DAT, 12'h072, 8, base + 21, base + 11, 1'b0);
    snoop(RSP, 12'h073, 8, base + 22, base + 12, 1'b0);
  endtask

  task automatic run_header(input int base);
    logic [DAT_W-1:0] flit;
    quiet_on_fault = 1'b0;
    cause_allowed[0] = 1'b1;
    // A good pair first, then a trailing header that differs in one bit
    snoop(DAT, 12'h081, 9, base, base + 10, 1'b1);
    flit = dat_flit(12'h082, 9);
    put(LD, base + 1, flit);
    flit[DAT_HDR_LSB + 40] = ~flit[DAT_HDR_LSB + 40];
    put(TD, base + 11, flit);
    put(LR, base + 2, DAT_W'(rsp_flit(12'h083, 9)));
    put(TR, base + 12, DAT_W'(rsp_flit(12'h083, 10)));
  endtask

  task automatic run_crc(input int base);
    logic [DAT_W-1:0] flit;
    cause_allowed[1] = 1'b1;
    cause_allowed[2] = 1'b1;
    // Lines that differ between the copies
    flit = dat_flit(12'h091, 11);
    put(LD, base, flit);
    flit[100] = ~flit[100];
    put(TD, base + 10, flit);
    // A buffered line whose readout CRC is wrong
    flit = dat_flit(12'h092, 11);
    put(LD, base + 20, flit);
    put(TD, base + 30, flit);
  endtask

  task automatic run_collision(input int base);
    cause_allowed[4] = 1'b1;
    quiet_on_fault = 1'b1;
    // Two leading responses outstanding on one entry
    put(LR, base, DAT_W'(rsp_flit(12'h0a5, 12)));
    put(LR, base + 3, DAT_W'(rsp_flit(12'h0a5 + 12'(SNOOP_ENTRIES), 12)));
    put(TR, base + 10, DAT_W'(rsp_flit(12'h0a5, 12)));
    put(TR, base + 11, DAT_W'(rsp_flit(12'h0a5 + 12'(SNOOP_ENTRIES), 12)));
  endtask

  task automatic run_timeout(input int base);
    cause_allowed[3] = 1'b1;
    snoop_timeout = 12'd40;
    tick_trail_rsp = 1'b1;
    // The trailing response never comes
    put(LR, base, DAT_W'(rsp_flit(12'h0b1, 13)));
    // A pair that completes well within the limit
    snoop(DAT, 12'h0b2, 13, base + 2, base + 20, 1'b1);
  endtask

  task automatic run_overflow(input int base);
    // Three RSP and three DAT wait for the trailing copy, which sends one of each in three cycles
    for (int i = 0; i < 3; i++) begin
      snoop(RSP, 12'h0c0 + 12'(i), 14, base + i, base + 20 + i, 1'b0);
      snoop(DAT, 12'h0d0 + 12'(i), 14, base + 4 + i, base + 20 + i, 1'b0);
    end
    // The same with first arrivals from both copies
    for (int i = 0; i < 3; i++) begin
      snoop(RSP, 12'h0e0 + 12'(i), 15, base + 40 + i, base + 60 + i, 1'b0);
      snoop(DAT, 12'h0e8 + 12'(i), 15, base + 60 + i, base + 40 + i, 1'b0);
    end
  endtask

  task automatic run_write_data(input int base);
    // A and B wait in the table, the trailing copy sends them together and then write data
    snoop(RSP, 12'h0f1, 16, base, base + 10, 1'b0);
    snoop(DAT, 12'h0f2, 16, base + 1, base + 10, 1'b0);
    sched_ordered[base + 11] = 1'b1;
    sched_ordered[base + 12] = 1'b1;
  endtask

  task automatic run_quiet(input int base);
    cause_allowed[0] = 1'b1;
    quiet_on_fault = 1'b1;
    // A header mismatch makes the port quiet; later traffic is taken and dropped
    put(LR, base, DAT_W'(rsp_flit(12'h101, 17)));
    put(TR, base + 5, DAT_W'(rsp_flit(12'h101, 18)));
    for (int i = 0; i < 20; i++) begin
      put(LR, base + 20 + i, DAT_W'(rsp_flit(12'h110 + 12'(i), 19)));
      put(LD, base + 20 + i, dat_flit(12'h130 + 12'(i), 19));
      put(TR, base + 30 + i, DAT_W'(rsp_flit(12'h110 + 12'(i), 19)));
      put(TD, base + 30 + i, dat_flit(12'h130 + 12'(i), 19));
    end
  endtask

  task automatic run_stream(input int base, input int skew, input int count, input int seed);
    int lead_at;
    logic [11:0] txnid;
    // One response per cycle from each copy, RSP or DAT, TxnIDs that stay distinct in the index bits
    lead_at = base;
    for (int i = 0; i < count; i++) begin
      txnid = 12'(i % SNOOP_ENTRIES) | 12'((i / SNOOP_ENTRIES) % 2 << SNOOP_INDEX_W);
      if (mix(64'(seed * 1000 + i))[0]) begin
        snoop(RSP, txnid, seed, lead_at, lead_at + skew, 1'b0);
      end else begin
        snoop(DAT, txnid, seed, lead_at, lead_at + skew, 1'b0);
      end
      lead_at++;
      // Leave room so that an entry is free again before its index comes back
      if ((i % (SNOOP_ENTRIES / 2)) == (SNOOP_ENTRIES / 2) - 1) begin
        lead_at += skew + 12;
      end
    end
  endtask

  task automatic run_random(input int count);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    random_items = count;
    random_mode = 1'b1;
  endtask

  // Scan index of the timeout in a cycle, from one sample of the running scan
  function automatic int scan_index_at(input int at, input int sample_cycle, input int sample_index);
    return (sample_index + at - sample_cycle) % SNOOP_ENTRIES;
  endfunction

  task automatic run_timeout_edge(input int base);
    int          later_at;
    int          sample_cycle;
    int          sample_index;
    int          index;
    int          offsets [3] = '{2, 1, 3};
    bit          used [SNOOP_ENTRIES];
    logic [11:0] txnid;
    snoop_timeout = 12'd8;
    tick_with_flits = 1'b1;
    // Leading partner after exactly SNOOP_TIMEOUT write-data ticks
    snoop(DAT, 12'h0c3, 25, base + 12, base, 1'b1);
    for (int i = 0; i < 8; i++) begin
      sched_tick[LD][base + 2 + i] = 1'b1;
    end
    // Six leading-later DAT arrivals hold the read port while the trailing RSP partner of A waits
    later_at = base + 40;
    used[12'h0c3 % SNOOP_ENTRIES] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      snoop(DAT, 12'h0d0 + 12'(i), 25, later_at + i, base + 20 + i, 1'b0);
      used[(12'h0d0 + i) % SNOOP_ENTRIES] = 1'b1;
    end
    // Pick A's index so that the scan reads A while its partner waits
    @(negedge clk);
    sample_cycle = cycle;
    sample_index = int'(dut.u_timeout.scan_index);
    index = -1;
    foreach (offsets[i]) begin
      if (index < 0 && !used[scan_index_at(later_at + offsets[i], sample_cycle, sample_index)]) begin
        index = scan_index_at(later_at + offsets[i], sample_cycle, sample_index);
      end
    end
    txnid = 12'(index) | 12'h400;
    $display("snoop_tb: A is TxnID 0x%03h, read by the scan while its partner waits", txnid);
    snoop(RSP, txnid, 25, base + 30, later_at, 1'b0);
    for (int i = 0; i < 8; i++) begin
      sched_tick[TR][base + 32 + i] = 1'b1;
    end
  endtask

  task automatic run_timeout_edge_over(input int base);
    cause_allowed[3] = 1'b1;
    snoop_timeout = 12'd8;
    tick_with_flits = 1'b1;
    // One tick more than SNOOP_TIMEOUT before the partner, which comes after the scan has passed
    put(TD, base, dat_flit(12'h0c3, 26));
    for (int i = 0; i < 9; i++) begin
      sched_tick[LD][base + 2 + i] = 1'b1;
    end
    put(LD, base + 16 + SNOOP_ENTRIES, dat_flit(12'h0c3, 26));
  endtask

  task automatic run_ready_vs_later(input int base);
    // A is leading-later and waits as a ready entry while trailing RSP flits own every slot
    need_yield = 1'b1;
    need_pool_txnid = 12'h0f5;
    snoop(RSP, 12'h0f5, 28, base + 10, base + 1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      snoop(RSP, 12'h0e0 + 12'(i), 28, base + 25 + i, base + 11 + i, 1'b0);
    end
    // B's later arrival takes the payload read port in the first cycle without a trailing RSP
    snoop(RSP, 12'h0f6, 28, base, base + 17, 1'b1);
  endtask

  task automatic run_ready_next_cycle(input int base);
    // Leading DAT F takes the write port, so the trailing RSP of A waits a cycle beside the later DAT of E
    need_pool_txnid = 12'h0cb;
    snoop(DAT, 12'h0c9, 29, base, base + 10, 1'b1);
    snoop(DAT, 12'h0ca, 29, base + 10, base + 25, 1'b1);
    // A's leading RSP reaches the candidates as A's first arrival is written; a trailing RSP stops the bypass
    snoop(RSP, 12'h0cb, 29, base + 11, base + 10, 1'b0);
    snoop(RSP, 12'h0cc, 29, base + 20, base + 13, 1'b0);
  endtask

  task automatic run_crc_pair(input int base);
    cause_allowed[2] = 1'b1;
    // A same-cycle pair whose line is corrupted in the line read register, then a good pair
    put(LD, base, dat_flit(12'h0e5, 27));
    put(TD, base, dat_flit(12'h0e5, 27));
    snoop(DAT, 12'h0e6, 27, base + 10, base + 10, 1'b1);
  endtask

  task automatic run_pair_chain(input int base);
    forbid_pool = 1'b1;
    forbid_waiting = 1'b1;
    need_bypass = 200;
    // Snoop data pairs from both copies in every cycle, each out one slot after its own
    for (int i = 0; i < 200; i++) begin
      snoop(DAT, 12'(i % SNOOP_ENTRIES) | 12'((i / SNOOP_ENTRIES) % 4 << SNOOP_INDEX_W), 30, base + i, base + i, 1'b1);
    end
  endtask

  task automatic run_pair_behind_later(input int base);
    // B is a leading first arrival. Pair A is followed by B's trailing later arrival, which keeps its slot
    // and its line read, so A waits as a ready entry.
    need_pool[12'h005] = 1'b0;
    snoop(DAT, 12'h009, 38, base, base + 10, 1'b1);
    snoop(DAT, 12'h005, 38, base + 9, base + 9, 1'b0);
    // The same with a leading flit beside C's trailing later arrival that is no snoop data but has C's index
    need_pool[12'h006] = 1'b0;
    snoop(DAT, 12'h00c, 38, base + 20, base + 30, 1'b1);
    snoop(DAT, 12'h006, 38, base + 29, base + 29, 1'b0);
    sched_shadow[base + 30] = 1'b1;
    shadow_flit[base + 30] = dat_flit(12'h00c | 12'(2 * SNOOP_ENTRIES), 39);
  endtask

  task automatic run_pair_crc_ready(input int base);
    logic [DAT_W-1:0] flit;
    cause_allowed[1] = 1'b1;
    // Lines that differ between the copies of a pair made ready behind write data. The check-only path
    // raises the CRC-between-copies cause, and the entry is freed without a readout.
    flit = dat_flit(12'h0ba, 40);
    put(LD, base, flit);
    flit[300] = ~flit[300];
    put(TD, base, flit);
    sched_ordered[base + 1] = 1'b1;
    snoop(DAT, 12'h0bb, 40, base + 20, base + 20, 1'b1);
  endtask

  task automatic run_pair_then_write(input int base);
    // Write data right behind a pair holds the slot after its own, so the pair waits as a ready entry
    need_pool[12'h0a1] = 1'b0;
    need_pool[12'h0a2] = 1'b0;
    snoop(DAT, 12'h0a1, 31, base, base, 1'b0);
    sched_ordered[base + 1] = 1'b1;
    // The same with trailing snoop data of another entry right behind the pair
    snoop(DAT, 12'h0a2, 31, base + 20, base + 20, 1'b0);
    snoop(DAT, 12'h0a3, 31, base + 30, base + 21, 1'b0);
    // And with trailing snoop data of the same entry behind a pair at once, which never keeps its slot
    snoop(DAT, 12'h0a4, 31, base + 40, base + 40, 1'b1);
    snoop(DAT, 12'h0a5, 31, base + 41, base + 41, 1'b1);
  endtask

  task automatic run_pair_behind_ready(input int base);
    // A is leading-later RSP and waits as a ready entry while trailing RSP flits own every slot
    need_pool[12'h0f7] = 1'b0;
    order_before[DAT * 4096 + 12'h0f7] = RSP * 4096 + 12'h0f5;
    snoop(RSP, 12'h0f5, 32, base + 10, base + 1, 1'b0);
    for (int i = 0; i < 10; i++) begin
      snoop(RSP, 12'h0e0 + 12'(i), 32, base + 30 + i, base + 11 + i, 1'b0);
    end
    // A snoop data pair meanwhile is made ready and leaves after A
    snoop(DAT, 12'h0f7, 32, base + 16, base + 16, 1'b0);
  endtask

  task automatic run_pair_header(input int base);
    logic [DAT_W-1:0] flit;
    cause_allowed[0] = 1'b1;
    need_bypass = 2;
    // Headers that differ in one bit, read out at once
    flit = dat_flit(12'h0b5, 33);
    put(LD, base, flit);
    flit[DAT_HDR_LSB + 40] = ~flit[DAT_HDR_LSB + 40];
    put(TD, base, flit);
    // The same made ready behind write data
    flit = dat_flit(12'h0b6, 33);
    put(LD, base + 20, flit);
    flit[DAT_HDR_LSB + 40] = ~flit[DAT_HDR_LSB + 40];
    put(TD, base + 20, flit);
    sched_ordered[base + 21] = 1'b1;
    // A good pair after both
    snoop(DAT, 12'h0b7, 33, base + 40, base + 40, 1'b1);
  endtask

  task automatic run_pair_crc_copies(input int base);
    logic [DAT_W-1:0] flit;
    cause_allowed[1] = 1'b1;
    cause_allowed[2] = 1'b1;
    // Lines that differ between the copies of a pair read out at once
    flit = dat_flit(12'h0b8, 34);
    put(LD, base, flit);
    flit[300] = ~flit[300];
    put(TD, base, flit);
    snoop(DAT, 12'h0b9, 34, base + 20, base + 20, 1'b1);
  endtask

  task automatic run_pair_quiet(input int base);
    // Pair A leaves at once and C is made ready before the port turns quiet, B is decided after
    put(LD, base, dat_flit(12'h0c1, 35));
    put(TD, base, dat_flit(12'h0c1, 35));
    put(LD, base + 1, dat_flit(12'h0c3, 35));
    put(TD, base + 1, dat_flit(12'h0c3, 35));
    sched_ordered[base + 2] = 1'b1;
    put(LD, base + 10, dat_flit(12'h0c2, 35));
    put(TD, base + 10, dat_flit(12'h0c2, 35));
  endtask

  task automatic run_pair_vs_rsp(input int base);
    // The pair takes both places, so the leading RSP later arrival of its cycle waits one cycle
    snoop(RSP, 12'h0d1, 36, base + 10, base + 2, 1'b0);
    snoop(DAT, 12'h0d2, 36, base + 10, base + 10, 1'b1);
    snoop(DAT, 12'h0d3, 36, base + 30, base + 30, 1'b1);
    snoop(RSP, 12'h0d4, 36, base + 30, base + 30, 1'b1);
    // A trailing RSP later arrival beside a pair waits too, gives up its slot and leaves as a ready entry
    need_pool[12'h0da] = 1'b0;
    snoop(RSP, 12'h0da, 36, base + 40, base + 50, 1'b0);
    snoop(DAT, 12'h0db, 36, base + 50, base + 50, 1'b1);
  endtask

  task automatic run_pair_bypass_bad(input int base);
    cause_allowed[0] = 1'b1;
    // The write register of this pair is corrupted below, so its header check must fail
    put(LD, base, dat_flit(12'h0c5, 37));
    put(TD, base, dat_flit(12'h0c5, 37));
    snoop(DAT, 12'h0c6, 37, base + 10, base + 10, 1'b1);
  endtask

  task automatic run_inject(input int base);
    // Expect the trailing-later flit one cycle before its slot, which the bench must reject
    snoop(RSP, 12'h1f1, 24, base, base + 10, 1'b0);
    expected[expected.size() - 1].deadline = base + 10 + 3;
  endtask

  initial begin
    int base;
    if (!$value$plusargs("test=%s", test)) begin
      test = "orders";
    end
    if ($value$plusargs("pool=%d", pool_init)) begin
      $display("snoop_tb: %0d outbound credits a channel", pool_init);
    end
    pool[RSP] = pool_init;
    pool[DAT] = pool_init;
    held[RSP] = 0;
    held[DAT] = 0;
    repeat (4) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (2) @(posedge clk);
    base = cycle + 4;
    $display("snoop_tb: test %s, %0d entries", test, SNOOP_ENTRIES);
    case (test)
      "orders": run_orders(base);
      "same_cycle": run_same_cycle(base);
      "consecutive": run_consecutive(base);
      "first_both": run_first_both(base);
      "rsp_dat": run_rsp_dat(base);
      "ordered": run_ordered(base);
      "header": run_header(base);
      "crc": run_crc(base);
      "collision": run_collision(base);
      "timeout": run_timeout(base);
      "overflow": run_overflow(base);
      "write_data": run_write_data(base);
      "quiet": run_quiet(base);
      "stream": run_stream(base, 20, 600, 21);
      "stream_zero": run_stream(base, 0, 600, 22);
      "stream_near": run_stream(base, 2, 600, 23);
      "inject": run_inject(base);
      "crc_pair": run_crc_pair(base);
      "pair_chain": run_pair_chain(base);
      "pair_then_write": run_pair_then_write(base);
      "pair_behind_later": run_pair_behind_later(base);
      "pair_crc_ready": run_pair_crc_ready(base);
      "pair_behind_ready": run_pair_behind_ready(base);
      "pair_header": run_pair_header(base);
      "pair_crc_copies": run_pair_crc_copies(base);
      "pair_quiet": run_pair_quiet(base);
      "pair_vs_rsp": run_pair_vs_rsp(base);
      "pair_bypass_bad": run_pair_bypass_bad(base);
      "ready_vs_later": run_ready_vs_later(base);
      "ready_next_cycle": run_ready_next_cycle(base);
      "timeout_edge": run_timeout_edge(base);
      "timeout_edge_over": run_timeout_edge_over(base);
      "random": run_random(2500);
      "random_low": begin
        // Three outbound credits a channel, so one circulates and ready entries wait on the pool
        pool_init = 3;
        pool[RSP] = 3;
        pool[DAT] = 3;
        run_random(400);
      end
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase
    // The readout CRC case needs one corrupted result while its line is read out
    if (test == "crc") begin
      wait (cycle == base + 30 + 3);
      @(negedge clk);
      buf_crc_flip <= 32'h0000_0100;
      @(negedge clk);
      buf_crc_flip <= '0;
    end
    // Flip one bit of the pair's line in the line read register, before the readout CRC takes it
    if (test == "crc_pair") begin
      wait (cycle == base + 3);
      @(negedge clk);
      forced_bit = ~dut.u_readout.buf_line[9];
      force dut.u_readout.buf_line[9] = forced_bit;
      @(negedge clk);
      release dut.u_readout.buf_line[9];
    end
    // Flip one header bit of the pair's word in the write register
    if (test == "pair_bypass_bad") begin
      wait (cycle == base + 2);
      @(negedge clk);
      forced_bit = ~dut.write_word[20];
      force dut.write_word[20] = forced_bit;
      @(negedge clk);
      release dut.write_word[20];
    end
    // Turn the port quiet after pair A is decided and before it is presented
    if (test == "pair_quiet") begin
      wait (cycle == base + 3);
      @(negedge clk);
      quiet <= 1'b1;
    end
    finish(5000);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((MAX_CYCLES - 100) * 0.943);
    $display("ERROR watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
