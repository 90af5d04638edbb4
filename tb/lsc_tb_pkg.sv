// Testbench types and shared state
package lsc_tb_pkg;

  import lsc_pkg::*;

  // Channels
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;

  // Copies
  localparam int LEAD = 0;
  localparam int TRAIL = 1;

  typedef logic [DAT_W-1:0] flit_t;

  // One flit that a copy offers: REQ and RSP flits use the low bits
  typedef struct {
    flit_t   flit;
    longint  earliest;
    bit      mirror;
    bit      gated;
    bit      force_send;
    int      seq;
  } stim_t;

  // Bench time in core cycles, advanced by the top at every rising clk edge
  longint cycle = 0;

  // Flits waiting in each copy. Each queue is its own variable because Verilator 5.046 loses pushes
  // to an element of an array of queues inside an unrolled loop.
  stim_t lead_req_q[$];
  stim_t lead_rsp_q[$];
  stim_t lead_dat_q[$];
  stim_t trail_req_q[$];
  stim_t trail_rsp_q[$];
  stim_t trail_dat_q[$];

  // Offset of the trailing copy behind the leading copy for mirrored flits
  int mirror_skew = 0;

  // Snoop indices in use, by the stimulus sequence number that owns them, and the first cycle in which
  // each free index may be on a copy's pins again
  int snoop_owner[SNOOP_ENTRIES];
  longint snoop_free_from[SNOOP_ENTRIES] = '{default: 0};

  // Control word as the core should hold it
  int unsigned ctrl_mask = 0;
  int unsigned ctrl_skew_limit = SKEW_LIMIT_DEFAULT;
  int unsigned ctrl_snoop_timeout = SNOOP_TIMEOUT_DEFAULT;

  // Error collection
  int error_count = 0;
  string first_error = "";
  bit checks_on = 0;
  bit finished = 0;

  function automatic void fail(string message);
    if (finished) return;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count == 0) first_error = message;
    error_count++;
  endfunction

  function automatic void clear_snoop_owners();
    foreach (snoop_owner[i]) snoop_owner[i] = -1;
  endfunction

  function automatic int snoop_index(logic [TXNID_W-1:0] txnid);
    return int'(txnid) % SNOOP_ENTRIES;
  endfunction

  // Spread a sequence number over many bits
  function automatic logic [63:0] mix64(longint unsigned value);
    /*verilator no_inline_task*/
    longint unsigned x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic flit_t pattern(longint unsigned seed);
    logic [639:0] wide;
    /*verilator no_inline_task*/
    for (int i = 0; i < 10; i++) wide[i*64 +: 64] = mix64(seed * 16 + i);
    return wide[DAT_W-1:0];
  endfunction

  // Flit builders
  function automatic flit_t make_req(int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    flit_t value;
    value = pattern(64'h1000_0000 + seq);
    value[DAT_W-1:REQ_W] = '0;
    value[TXNID_W-1:0] = txnid;
    value[REQ_OPCODE_LSB +: REQ_OPCODE_W] = REQ_OPCODE_W'(1 + (seq % 126));
    return value;
  endfunction

  function automatic flit_t make_rsp(int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    flit_t value;
    value = pattern(64'h2000_0000 + seq);
    value[DAT_W-1:RSP_W] = '0;
    value[TXNID_W-1:0] = txnid;
    value[RSP_OPCODE_LSB +: RSP_OPCODE_W] = RSP_SNP_RESP;
    return value;
  endfunction

  function automatic flit_t make_write(int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    flit_t value;
    value = pattern(64'h3000_0000 + seq);
    value[DAT_TXNID_LSB +: TXNID_W] = txnid;
    value[DAT_OPCODE_LSB +: DAT_OPCODE_W] = (seq % 2 == 0) ? DAT_COPYBACK_WR : DAT_NONCOPYBACK_WR;
    return value;
  endfunction

  function automatic flit_t make_snoop_data(int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    flit_t value;
    value = pattern(64'h4000_0000 + seq);
    value[DAT_TXNID_LSB +: TXNID_W] = txnid;
    value[DAT_OPCODE_LSB +: DAT_OPCODE_W] = DAT_SNP_RESP_DATA;
    value[DAT_BE_LSB +: BE_W] = '1;
    return value;
  endfunction

  function automatic flit_t make_flit(int channel, int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    case (channel)
      CH_REQ: return make_req(seq, txnid);
      CH_RSP: return make_rsp(seq, txnid);
      default: return make_write(seq, txnid);
    endcase
  endfunction

  function automatic flit_t make_snoop(int channel, int seq, logic [TXNID_W-1:0] txnid);
    /*verilator no_inline_task*/
    return (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
  endfunction

  function automatic int dat_opcode(flit_t value);
    return int'(value[DAT_OPCODE_LSB +: DAT_OPCODE_W]);
  endfunction

  function automatic int rsp_opcode(flit_t value);
    return int'(value[RSP_OPCODE_LSB +: RSP_OPCODE_W]);
  endfunction

  function automatic int req_opcode(flit_t value);
    return int'(value[REQ_OPCODE_LSB +: REQ_OPCODE_W]);
  endfunction

  function automatic logic [TXNID_W-1:0] txnid_of(int channel, flit_t value);
    return (channel == CH_DAT) ? value[DAT_TXNID_LSB +: TXNID_W] : value[TXNID_W-1:0];
  endfunction

  function automatic string channel_name(int channel);
    return (channel == CH_REQ) ? "REQ" : (channel == CH_RSP) ? "RSP" : "DAT";
  endfunction

  function automatic string copy_name(int copy);
    return (copy == LEAD) ? "leading" : "trailing";
  endfunction

  // Stimulus queue access by copy and channel
  function automatic int stim_size(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req_q.size();
      1: return lead_rsp_q.size();
      2: return lead_dat_q.size();
      3: return trail_req_q.size();
      4: return trail_rsp_q.size();
      default: return trail_dat_q.size();
    endcase
  endfunction

  function automatic stim_t stim_head(int copy, int channel);
    case (copy * 3 + channel)
      0: return lead_req_q[0];
      1: return lead_rsp_q[0];
      2: return lead_dat_q[0];
      3: return trail_req_q[0];
      4: return trail_rsp_q[0];
      default: return trail_dat_q[0];
    endcase
  endfunction

  function automatic void stim_pop(int copy, int channel);
    case (copy * 3 + channel)
      0: void'(lead_req_q.pop_front());
      1: void'(lead_rsp_q.pop_front());
      2: void'(lead_dat_q.pop_front());
      3: void'(trail_req_q.pop_front());
      4: void'(trail_rsp_q.pop_front());
      default: void'(trail_dat_q.pop_front());
    endcase
  endfunction

  function automatic void stim_push(int copy, int channel, stim_t item);
    case (copy * 3 + channel)
      0: lead_req_q.push_back(item);
      1: lead_rsp_q.push_back(item);
      2: lead_dat_q.push_back(item);
      3: trail_req_q.push_back(item);
      4: trail_rsp_q.push_back(item);
      default: trail_dat_q.push_back(item);
    endcase
  endfunction

  // Queue a flit in one copy
  function automatic void offer(int copy, int channel, flit_t value, longint earliest, bit mirror = 0,
                                bit gated = 0, int seq = -1, bit force_send = 0);
    stim_t item;
    item.flit = value;
    item.earliest = earliest;
    item.mirror = mirror;
    item.gated = gated;
    item.force_send = force_send;
    item.seq = seq;
    stim_push(copy, channel, item);
  endfunction

  function automatic int pending_stimulus();
    return lead_req_q.size() + lead_rsp_q.size() + lead_dat_q.size() + trail_req_q.size() + trail_rsp_q.size() +
           trail_dat_q.size();
  endfunction

  function automatic void clear_stimulus();
    lead_req_q.delete();
    lead_rsp_q.delete();
    lead_dat_q.delete();
    trail_req_q.delete();
    trail_rsp_q.delete();
    trail_dat_q.delete();
    clear_snoop_owners();
  endfunction

endpackage
