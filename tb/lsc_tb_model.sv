// Reference model and outbound scoreboard
module lsc_tb_model
  import lsc_pkg::*;
  import lsc_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fault,
  input  logic               lead_req_flitv,
  input  logic [REQ_W-1:0]   lead_req_flit,
  input  logic               lead_rsp_flitv,
  input  logic [RSP_W-1:0]   lead_rsp_flit,
  input  logic               lead_dat_flitv,
  input  logic [DAT_W-1:0]   lead_dat_flit,
  input  logic               lead_linkactiveack,
  input  logic               lead_req_lcrdv,
  input  logic               lead_rsp_lcrdv,
  input  logic               lead_dat_lcrdv,
  input  logic               trail_req_flitv,
  input  logic [REQ_W-1:0]   trail_req_flit,
  input  logic               trail_rsp_flitv,
  input  logic [RSP_W-1:0]   trail_rsp_flit,
  input  logic               trail_dat_flitv,
  input  logic [DAT_W-1:0]   trail_dat_flit,
  input  logic               trail_linkactiveack,
  input  logic               trail_req_lcrdv,
  input  logic               trail_rsp_lcrdv,
  input  logic               trail_dat_lcrdv,
  input  logic               out_req_flitv,
  input  logic [REQ_W-1:0]   out_req_flit,
  input  logic               out_rsp_flitv,
  input  logic [RSP_W-1:0]   out_rsp_flit,
  input  logic               out_dat_flitv,
  input  logic [DAT_W-1:0]   out_dat_flit
);

  // Timer windows: the block's counters may differ from this model's by a few ticks, and the snoop
  // timeout may be found late because entries are scanned one per cycle.
  localparam int TIMER_SLACK = 6;
  localparam int FAULT_DEADLINE = 16;

  // A ready entry's line is read out only in a free slot, which the trailing flits in flight can hold off
  // for about one credit loop
  localparam int READOUT_DEADLINE = FAULT_DEADLINE + CREDIT_MAX + CREDIT_TURNAROUND;

  // First line buffer macro in the bit order of BIST_FAIL
  localparam int LINE_MACRO_FIRST = REQ_MACROS + DAT_MACROS + 2;
  int timeout_deadline = SNOOP_ENTRIES + 16;
  bit trace = 0;

  typedef struct {
    flit_t  flit;
    longint cycle;
  } arrival_t;

  typedef struct {
    flit_t  flit;
    longint lead_cycle;
    longint trail_cycle;
  } expect_t;

  typedef struct {
    bit          valid;
    int          copy;
    int          channel;
    logic [TXNID_W-1:0] txnid;
    flit_t       flit;
    longint      cycle;
    longint      stamp;
  } entry_t;

  // Queues are separate variables; see the stimulus queues in the package
  arrival_t lead_req[$];
  arrival_t lead_dat[$];
  arrival_t trail_req[$];
  arrival_t trail_dat[$];
  expect_t expect_req[$];
  expect_t expect_dat[$];
  expect_t expect_rsp_snoop[int];
  expect_t expect_dat_snoop[int];
  entry_t table_entry[SNOOP_ENTRIES];

  // Predicted causes: certain ones, and timer causes that the block may raise by now
  logic [FAULT_CAUSES-1:0] predicted = '0;
  logic [FAULT_CAUSES-1:0] possible = '0;
  longint predicted_cycle[FAULT_CAUSES];
  longint deadline[FAULT_CAUSES];

  bit idle_now = 1;
  bit report_backlog = 0;
  bit fault_seen = 0;
  longint fault_cycle = -1;

  // Input flits seen at a bench edge were on the pins in the cycle before it
  longint arrival = 0;
  int reset_age = 0;

  // Progress ticks per copy and channel
  longint ticks[2][3];
  longint stall_ticks[2][3];
  int outstanding[2][3];
  int hold[2][3];
  longint watchdog[3];

  // Statistics
  longint out_count[3];
  longint out_first[3];
  longint out_last[3];
  longint in_count[2][3];
  longint ordered_latency_max = 0;
  longint ordered_latency_min = 1 << 30;
  longint snoop_latency_max = 0;
  longint snoop_latency_last = 0;
  longint ordered_latency_last = 0;
  longint snoop_pairs = 0;

  // Snoop index reuse. With reuse_check set, an index is busy from its first arrival until its response
  // is on the outbound pins, and a copy may send a new TxnID on it from the cycle after that.
  bit reuse_check = 0;
  bit index_busy[SNOOP_ENTRIES];
  bit index_paired[SNOOP_ENTRIES];
  int index_copy[SNOOP_ENTRIES];
  logic [TXNID_W-1:0] index_txnid[SNOOP_ENTRIES];
  longint index_left[SNOOP_ENTRIES];
  longint reuse_count = 0;
  longint reuse_first_legal = 0;
  longint reuse_gap_max = 0;
  longint reuse_gap_last = 0;

  // Unpaired ordered flits by copy and channel
  function automatic int unpaired(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req.size();
      2: return lead_dat.size();
      3: return trail_req.size();
      5: return trail_dat.size();
      default: return 0;
    endcase
  endfunction

  function automatic void push_unpaired(int copy, int channel, arrival_t item);
    case (copy * 3 + channel)
      0: lead_req.push_back(item);
      2: lead_dat.push_back(item);
      3: trail_req.push_back(item);
      default: trail_dat.push_back(item);
    endcase
  endfunction

  function automatic arrival_t pop_unpaired(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req.pop_front();
      2: return lead_dat.pop_front();
      3: return trail_req.pop_front();
      default: return trail_dat.pop_front();
    endcase
  endfunction

  // Expected outbound flits
  function automatic int awaited(int channel);
    return (channel == CH_REQ) ? expect_req.size() : expect_dat.size();
  endfunction

  function automatic void push_awaited(int channel, expect_t item);
    if (channel == CH_REQ) expect_req.push_back(item);
    else expect_dat.push_back(item);
  endfunction

  function automatic expect_t pop_awaited(int channel);
    if (channel == CH_REQ) return expect_req.pop_front();
    return expect_dat.pop_front();
  endfunction

  function automatic bit snoop_awaited(int channel, int txnid);
    if (channel == CH_RSP) return expect_rsp_snoop.exists(txnid);
    return expect_dat_snoop.exists(txnid);
  endfunction

  function automatic void add_snoop_awaited(int channel, int txnid, expect_t item);
    if (channel == CH_RSP) expect_rsp_snoop[txnid] = item;
    else expect_dat_snoop[txnid] = item;
  endfunction

  function automatic expect_t take_snoop_awaited(int channel, int txnid);
    expect_t item;
    if (channel == CH_RSP) begin
      item = expect_rsp_snoop[txnid];
      expect_rsp_snoop.delete(txnid);
    end else begin
      item = expect_dat_snoop[txnid];
      expect_dat_snoop.delete(txnid);
    end
    return item;
  endfunction

  function automatic void clear_all();
    for (int copy = 0; copy < 2; copy++) begin
      for (int channel = 0; channel < 3; channel++) begin
        ticks[copy][channel] = 0;
        stall_ticks[copy][channel] = 0;
        outstanding[copy][channel] = 0;
        hold[copy][channel] = 0;
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      watchdog[channel] = 0;
    end
    lead_req.delete();
    lead_dat.delete();
    trail_req.delete();
    trail_dat.delete();
    expect_req.delete();
    expect_dat.delete();
    expect_rsp_snoop.delete();
    expect_dat_snoop.delete();
    foreach (table_entry[i]) table_entry[i].valid = 0;
    foreach (index_busy[i]) begin
      index_busy[i] = 0;
      index_left[i] = -1;
    end
    predicted = '0;
    possible = '0;
    fault_seen = 0;
    fault_cycle = -1;
  endfunction

  function automatic void clear_statistics();
    for (int channel = 0; channel < 3; channel++) begin
      out_count[channel] = 0;
      out_first[channel] = -1;
      out_last[channel] = -1;
      in_count[0][channel] = 0;
      in_count[1][channel] = 0;
    end
    ordered_latency_max = 0;
    ordered_latency_min = 1 << 30;
    snoop_latency_max = 0;
    snoop_pairs = 0;
    reuse_count = 0;
    reuse_first_legal = 0;
    reuse_gap_max = 0;
  endfunction

  initial begin
    clear_all();
    clear_statistics();
    foreach (predicted_cycle[i]) begin
      predicted_cycle[i] = -1;
      deadline[i] = -1;
    end
  end

  function automatic void predict(int cause, int slack, string why);
    if (predicted[cause]) return;
    predicted[cause] = 1;
    possible[cause] = 1;
    predicted_cycle[cause] = cycle;
    deadline[cause] = ctrl_mask[cause] ? (64'd1 << 40) : cycle + slack;
    $display("[%0d] model: cause %0d expected (%s)", cycle, cause, why);
  endfunction

  // Clear causes that software wrote one to
  function automatic void clear_causes(logic [FAULT_CAUSES-1:0] bits);
    predicted &= ~bits;
    possible &= ~bits;
  endfunction

  function automatic bit idle();
    if (lead_req.size() != 0 || lead_dat.size() != 0 || trail_req.size() != 0 || trail_dat.size() != 0) return 0;
    if (expect_req.size() != 0 || expect_dat.size() != 0) return 0;
    if (expect_rsp_snoop.num() != 0 || expect_dat_snoop.num() != 0) return 0;
    foreach (table_entry[i]) begin
      if (table_entry[i].valid) return 0;
    end
    return 1;
  endfunction

  function automatic string backlog();
    int entries;
    entries = 0;
    foreach (table_entry[i]) entries += table_entry[i].valid;
    return $sformatf("unpaired REQ %0d/%0d DAT %0d/%0d, table %0d, awaited REQ %0d RSP %0d DAT %0d+%0d",
                     lead_req.size(), trail_req.size(), lead_dat.size(), trail_dat.size(), entries,
                     expect_req.size(), expect_rsp_snoop.num(), expect_dat.size(), expect_dat_snoop.num());
  endfunction

  // Compare the status word read over AHB with the prediction
  function automatic void check_status(logic [31:0] status, string where);
    logic [FAULT_CAUSES-1:0] causes;
    causes = status[FAULT_CAUSES-1:0];
    if ((causes & predicted) != predicted || (causes & ~(predicted | possible)) != 0) begin
      fail($sformatf("%s: FAULT_STATUS causes 0x%03h, expected 0x%03h (0x%03h allowed)", where, causes,
                     predicted, predicted | possible));
    end
    if (status[31] != fault_seen) begin
      fail($sformatf("%s: FAULT_STATUS[31] is %0d, the fault output was %0d", where, status[31], fault_seen));
    end
  endfunction

  // Ordered pairing
  function automatic void pair_ordered(int channel);
    while (unpaired(LEAD, channel) != 0 && unpaired(TRAIL, channel) != 0) begin
      automatic arrival_t lead = pop_unpaired(LEAD, channel);
      automatic arrival_t trail = pop_unpaired(TRAIL, channel);
      watchdog[channel] = 0;
      if (lead.flit == trail.flit) begin
        push_awaited(channel, '{trail.flit, lead.cycle, trail.cycle});
      end else begin
        predict(channel == CH_REQ ? CAUSE_REQ_MISMATCH : CAUSE_DAT_MISMATCH, FAULT_DEADLINE,
                $sformatf("%s flits differ, cycles %0d and %0d", channel_name(channel), lead.cycle, trail.cycle));
      end
    end
  endfunction

  function automatic void take_ordered(int copy, int channel, flit_t value);
    if (copy == TRAIL && unpaired(LEAD, channel) == 0) begin
      predict(CAUSE_TRAIL_AHEAD, FAULT_DEADLINE, $sformatf("trailing %s flit ahead", channel_name(channel)));
      return;
    end
    push_unpaired(copy, channel, '{value, arrival});
    pair_ordered(channel);
  endfunction

  // The leading line as the line buffer reads it back, with the stuck cells of the SRAM models at its row
  function automatic logic [LINE_W-1:0] buffered_line(flit_t value, int index);
    logic [LINE_W-1:0] line;
    line = value[LINE_W-1:0];
    for (int m = 0; m < LINE_W / 64; m++) begin
      line[64 * m +: 64] = line[64 * m +: 64] | lsc_sram_sim::stuck_bits(LINE_MACRO_FIRST + m, index);
    end
    return line;
  endfunction

  // Fail a snoop flit that reuses an index before the previous response on it has left
  function automatic void check_reuse(int copy, int channel, logic [TXNID_W-1:0] txnid, int index);
    if (index_busy[index]) begin
      if (index_txnid[index] == txnid && index_copy[index] != copy && !index_paired[index]) begin
        index_paired[index] = 1;
      end else begin
        fail($sformatf("bench: %s %s TxnID 0x%03h in cycle %0d reuses index %0d, whose response for TxnID 0x%03h has not left",
                       copy_name(copy), channel_name(channel), txnid, arrival, index, index_txnid[index]));
      end
      return;
    end
    if (index_left[index] >= 0) begin
      if (arrival <= index_left[index]) begin
        fail($sformatf("bench: %s %s TxnID 0x%03h in cycle %0d reuses index %0d, whose response left in cycle %0d",
                       copy_name(copy), channel_name(channel), txnid, arrival, index, index_left[index]));
      end
      reuse_gap_last = arrival - index_left[index];
      reuse_count++;
      if (reuse_gap_last == 1) reuse_first_legal++;
      if (reuse_gap_last > reuse_gap_max) reuse_gap_max = reuse_gap_last;
    end
    index_busy[index] = 1;
    index_paired[index] = 0;
    index_copy[index] = copy;
    index_txnid[index] = txnid;
  endfunction

  // Snoop pairing by TxnID
  function automatic void take_snoop(int copy, int channel, flit_t value);
    logic [TXNID_W-1:0] txnid;
    int index;
    txnid = txnid_of(channel, value);
    index = snoop_index(txnid);
    if (reuse_check) check_reuse(copy, channel, txnid, index);
    if (!table_entry[index].valid) begin
      table_entry[index] = '{1, copy, channel, txnid, value, arrival, ticks[1-copy][channel]};
    end else if (table_entry[index].copy == copy) begin
      predict(CAUSE_COLLISION, FAULT_DEADLINE, $sformatf("%s TxnID 0x%03h meets 0x%03h in entry %0d",
                                                         copy_name(copy), txnid, table_entry[index].txnid, index));
    end else if (table_entry[index].txnid != txnid) begin
      fail($sformatf("bench: TxnIDs 0x%03h and 0x%03h of different copies share entry %0d", txnid,
                     table_entry[index].txnid, index));
    end else begin
      automatic entry_t first = table_entry[index];
      automatic flit_t lead_flit = (copy == LEAD) ? value : first.flit;
      automatic flit_t trail_flit = (copy == LEAD) ? first.flit : value;
      automatic longint lead_cycle = (copy == LEAD) ? arrival : first.cycle;
      automatic longint trail_cycle = (copy == LEAD) ? first.cycle : arrival;
      table_entry[index].valid = 0;
      if (first.channel != channel) begin
        predict(CAUSE_SNOOP_HEADER, FAULT_DEADLINE, $sformatf("TxnID 0x%03h on RSP and DAT", txnid));
      end else if (channel == CH_RSP && lead_flit[RSP_W-1:0] != trail_flit[RSP_W-1:0]) begin
        predict(CAUSE_SNOOP_HEADER, FAULT_DEADLINE, $sformatf("RSP TxnID 0x%03h differs", txnid));
      end else if (channel == CH_DAT && lead_flit[DAT_W-1:LINE_W] != trail_flit[DAT_W-1:LINE_W]) begin
        predict(CAUSE_SNOOP_HEADER, FAULT_DEADLINE, $sformatf("DAT header TxnID 0x%03h differs", txnid));
      end else if (channel == CH_DAT && lead_flit[LINE_W-1:0] != trail_flit[LINE_W-1:0]) begin
        predict(CAUSE_CRC_COPIES, FAULT_DEADLINE, $sformatf("snoop line TxnID 0x%03h differs", txnid));
      end else if (channel == CH_DAT && buffered_line(lead_flit, index) != lead_flit[LINE_W-1:0]) begin
        predict(CAUSE_CRC_READOUT, READOUT_DEADLINE, $sformatf("stuck cell in the buffered line TxnID 0x%03h", txnid));
      end else begin
        add_snoop_awaited(channel, int'(txnid), '{trail_flit, lead_cycle, trail_cycle});
      end
    end
  endfunction

  // Decode one flit that a copy sent
  function automatic void take_flit(int copy, int channel, flit_t value, bit acknowledged);
    int opcode;
    in_count[copy][channel]++;
    if (!acknowledged) begin
      predict(CAUSE_PROTOCOL, FAULT_DEADLINE, $sformatf("%s %s flit without link", copy_name(copy),
                                                        channel_name(channel)));
      return;
    end
    case (channel)
      CH_REQ: begin
        if (req_opcode(value) != int'(REQ_LCRD_RETURN)) take_ordered(copy, channel, value);
      end
      CH_RSP: begin
        opcode = rsp_opcode(value);
        if (opcode == int'(RSP_SNP_RESP)) begin
          take_snoop(copy, channel, value);
        end else if (opcode != int'(RSP_LCRD_RETURN)) begin
          predict(CAUSE_PROTOCOL, FAULT_DEADLINE, $sformatf("%s RSP opcode 0x%02h", copy_name(copy), opcode));
        end
      end
      default: begin
        opcode = dat_opcode(value);
        if (opcode == int'(DAT_SNP_RESP_DATA)) begin
          if (value[DAT_BE_LSB +: BE_W] != '1) begin
            predict(CAUSE_PROTOCOL, FAULT_DEADLINE, $sformatf("%s snoop data with partial byte enables",
                                                              copy_name(copy)));
          end else begin
            take_snoop(copy, channel, value);
          end
        end else if (opcode == int'(DAT_COPYBACK_WR) || opcode == int'(DAT_NONCOPYBACK_WR)) begin
          take_ordered(copy, channel, value);
        end else if (opcode != int'(DAT_LCRD_RETURN)) begin
          predict(CAUSE_PROTOCOL, FAULT_DEADLINE, $sformatf("%s DAT opcode 0x%01h", copy_name(copy), opcode));
        end
      end
    endcase
  endfunction

  // Match one outbound flit against the prediction
  function automatic void take_out(int channel, flit_t value);
    automatic bit snoop = (channel == CH_RSP) || (channel == CH_DAT && dat_opcode(value) == int'(DAT_SNP_RESP_DATA));
    automatic int txnid = int'(txnid_of(channel, value));
    automatic expect_t item;
    if (fault_seen && cycle > fault_cycle) begin
      fail($sformatf("outbound %s flit TxnID 0x%03h after the fault", channel_name(channel), txnid));
      return;
    end
    if (snoop) begin
      if (!snoop_awaited(channel, txnid)) begin
        fail($sformatf("unexpected outbound %s snoop flit TxnID 0x%03h", channel_name(channel), txnid));
        return;
      end
      item = take_snoop_awaited(channel, txnid);
      if (item.flit != value) begin
        fail($sformatf("outbound %s snoop flit TxnID 0x%03h has the wrong content", channel_name(channel), txnid));
      end
      snoop_latency_last = cycle - ((item.lead_cycle > item.trail_cycle) ? item.lead_cycle : item.trail_cycle);
      if (snoop_latency_last > snoop_latency_max) snoop_latency_max = snoop_latency_last;
      snoop_pairs++;
      index_busy[snoop_index(txnid_of(channel, value))] = 0;
      index_left[snoop_index(txnid_of(channel, value))] = cycle;
    end else begin
      if (awaited(channel) == 0) begin
        fail($sformatf("unexpected outbound %s flit TxnID 0x%03h", channel_name(channel), txnid));
        return;
      end
      item = pop_awaited(channel);
      if (item.flit != value) begin
        fail($sformatf("outbound %s flit TxnID 0x%03h out of order or wrong, expected TxnID 0x%03h",
                       channel_name(channel), txnid, int'(txnid_of(channel, item.flit))));
      end
      ordered_latency_last = cycle - item.trail_cycle;
      if (ordered_latency_last > ordered_latency_max) ordered_latency_max = ordered_latency_last;
      if (ordered_latency_last < ordered_latency_min) ordered_latency_min = ordered_latency_last;
      if (item.lead_cycle <= item.trail_cycle && ordered_latency_last > 6) begin
        fail($sformatf("outbound %s flit TxnID 0x%03h left %0d cycles after the trailing copy's", channel_name(channel),
                       txnid, ordered_latency_last));
      end
    end
    if (out_first[channel] < 0) out_first[channel] = cycle;
    out_last[channel] = cycle;
    out_count[channel]++;
  endfunction

  // Count progress ticks from the pins; a credit return flit clears the stall count but ticks no timer
  function automatic bit credit_return(int channel, flit_t value);
    case (channel)
      CH_REQ: return req_opcode(value) == int'(REQ_LCRD_RETURN);
      CH_RSP: return rsp_opcode(value) == int'(RSP_LCRD_RETURN);
      default: return dat_opcode(value) == int'(DAT_LCRD_RETURN);
    endcase
  endfunction

  function automatic void tick(int copy, int channel, bit credit, bit flit, bit acknowledged, bit returned);
    outstanding[copy][channel] += credit;
    if (flit && acknowledged && outstanding[copy][channel] > 0) outstanding[copy][channel]--;
    if (flit) begin
      if (!returned) ticks[copy][channel]++;
      hold[copy][channel] = 0;
    end else if (outstanding[copy][channel] > 0) begin
      hold[copy][channel]++;
      if (hold[copy][channel] > CREDIT_TURNAROUND) begin
        ticks[copy][channel]++;
        stall_ticks[copy][channel]++;
        if (copy == TRAIL && channel != CH_RSP && unpaired(LEAD, channel) != 0) watchdog[channel]++;
      end
    end else begin
      hold[copy][channel] = 0;
    end
  endfunction

  function automatic void check_timers();
    for (int channel = 0; channel < 3; channel += 2) begin
      if (unpaired(LEAD, channel) == 0) watchdog[channel] = 0;
      if (watchdog[channel] > longint'(ctrl_skew_limit) - TIMER_SLACK) possible[CAUSE_SKEW_WATCHDOG] = 1;
      if (watchdog[channel] > longint'(ctrl_skew_limit) + TIMER_SLACK) begin
        predict(CAUSE_SKEW_WATCHDOG, FAULT_DEADLINE, $sformatf("%s head waited %0d stall ticks", channel_name(channel),
                                                               watchdog[channel]));
      end
    end
    foreach (table_entry[i]) begin
      if (table_entry[i].valid) begin
        automatic entry_t entry = table_entry[i];
        automatic longint elapsed = ticks[1-entry.copy][entry.channel] - entry.stamp;
        if (elapsed > longint'(ctrl_snoop_timeout) - TIMER_SLACK) possible[CAUSE_SNOOP_TIMEOUT] = 1;
        if (elapsed > longint'(ctrl_snoop_timeout) + TIMER_SLACK) begin
          predict(CAUSE_SNOOP_TIMEOUT, timeout_deadline, $sformatf("entry %0d waited %0d ticks", i, elapsed));
        end
      end
    end
  endfunction

  // Pins by copy and channel
  function automatic bit flit_valid(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req_flitv;
      1: return lead_rsp_flitv;
      2: return lead_dat_flitv;
      3: return trail_req_flitv;
      4: return trail_rsp_flitv;
      default: return trail_dat_flitv;
    endcase
  endfunction

  function automatic flit_t flit_value(int copy, int channel);
    case (copy * 3 + channel)
      0: return flit_t'(lead_req_flit);
      1: return flit_t'(lead_rsp_flit);
      2: return lead_dat_flit;
      3: return flit_t'(trail_req_flit);
      4: return flit_t'(trail_rsp_flit);
      default: return trail_dat_flit;
    endcase
  endfunction

  function automatic bit credit_valid(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req_lcrdv;
      1: return lead_rsp_lcrdv;
      2: return lead_dat_lcrdv;
      3: return trail_req_lcrdv;
      4: return trail_rsp_lcrdv;
      default: return trail_dat_lcrdv;
    endcase
  endfunction

  function automatic bit out_valid(int channel);
    case (channel)
      CH_REQ: return out_req_flitv;
      CH_RSP: return out_rsp_flitv;
      default: return out_dat_flitv;
    endcase
  endfunction

  function automatic flit_t out_value(int channel);
    case (channel)
      CH_REQ: return flit_t'(out_req_flit);
      CH_RSP: return flit_t'(out_rsp_flit);
      default: return out_dat_flit;
    endcase
  endfunction

  initial void'($value$plusargs("timeout_deadline=%d", timeout_deadline));
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    idle_now = idle();
    if (report_backlog) begin
      $display("[%0d] model: %s", cycle, backlog());
      report_backlog = 0;
    end
    if (!rst_n) begin
      clear_all();
      reset_age++;
      if (checks_on && reset_age > 3 && fault) fail("fault output high during rst_n");
    end else begin
      reset_age = 0;

      // Count progress ticks and take the flits of both copies, the leading copy first
      arrival = cycle - 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 6; k++) begin
        automatic int copy = k / 3;
        automatic int channel = k % 3;
        automatic bit acknowledged = (copy == LEAD) ? lead_linkactiveack : trail_linkactiveack;
        automatic bit valid = flit_valid(copy, channel);
        tick(copy, channel, credit_valid(copy, channel), valid, acknowledged,
             valid && credit_return(channel, flit_value(copy, channel)));
        if (trace && credit_valid(copy, channel)) begin
          $display("[%0d] trace: %s %s credit", cycle, copy_name(copy), channel_name(channel));
        end
        if (valid) begin
          if (trace) begin
            $display("[%0d] trace: %s %s flit TxnID 0x%03h opcode %0d", cycle, copy_name(copy), channel_name(channel),
                     txnid_of(channel, flit_value(copy, channel)),
                     (channel == CH_DAT) ? dat_opcode(flit_value(copy, channel)) :
                     (channel == CH_RSP) ? rsp_opcode(flit_value(copy, channel)) : req_opcode(flit_value(copy, channel)));
          end
          if (!fault_seen) take_flit(copy, channel, flit_value(copy, channel), acknowledged);
        end
      end
      if (!fault_seen) check_timers();

      // Outbound flits
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        if (out_valid(channel)) begin
          if (trace) begin
            $display("[%0d] trace: outbound %s flit TxnID 0x%03h", cycle, channel_name(channel),
                     txnid_of(channel, out_value(channel)));
          end
          if (checks_on) take_out(channel, out_value(channel));
        end
      end

      // Fault output against the prediction
      if (checks_on) begin
        if (fault && !fault_seen) begin
          fault_seen = 1;
          fault_cycle = cycle;
          $display("[%0d] model: fault output rose, predicted 0x%03h, possible 0x%03h", cycle, predicted, possible);
          if (((predicted | possible) & ~FAULT_CAUSES'(ctrl_mask)) == 0) begin
            fail($sformatf("fault output rose with no unmasked cause predicted (0x%03h)", predicted));
          end
        end else if (!fault && fault_seen) begin
          fail("fault output fell without rst_n");
        end
        /*verilator unroll_disable*/
        for (int cause = 0; cause < FAULT_CAUSES; cause++) begin
          if (predicted[cause] && !fault && cycle > deadline[cause]) begin
            fail($sformatf("cause %0d predicted at cycle %0d but the fault output stayed low", cause,
                           predicted_cycle[cause]));
            deadline[cause] = 1 << 40;
          end
        end
      end
    end
  end

endmodule
