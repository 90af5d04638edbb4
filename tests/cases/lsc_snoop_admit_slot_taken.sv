// Snoop admission stage, bad case: the slot after a pair counts as free beside any trailing snoop data
module lsc_snoop_admit
  import lsc_pkg::*;
#(
  parameter int ENTRIES = SNOOP_ENTRIES,
  parameter int INDEX_W = SNOOP_INDEX_W,
  parameter int UPPER_W = TXNID_W - SNOOP_INDEX_W,
  parameter int STAMP_W = 13,
  parameter int QUEUE_DEPTH = 16,
  parameter int FREES = 3
) (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            test_en,
  input  logic                            quiet,

  // Port registers: 0 leading DAT, 1 trailing DAT, 2 trailing RSP, 3 leading RSP
  input  logic [3:0]                      p1_valid,
  input  logic [3:0][63:0]                p1_word,
  input  logic [31:0]                     lead_crc,
  input  logic [31:0]                     trail_crc,
  input  logic [3:0][STAMP_W-1:0]         ticks,
  input  logic                            dat_ordered_p1,

  // Flits of each stream for one entry that wait at admission
  input  logic [INDEX_W-1:0]              probe_index,
  output logic [3:0]                      probe_hit,

  // Entry lookups
  output logic [3:0][INDEX_W-1:0]         look_index,
  input  logic [3:0][1:0]                 look_state,
  input  logic [3:0][UPPER_W-1:0]         look_upper,
  input  logic [3:0]                      look_channel,

  // Entry writes
  output logic                            alloc_en,
  output logic [INDEX_W-1:0]              alloc_index,
  output logic [ENTRIES-1:0]              alloc_select,
  output logic [1:0]                      alloc_state,
  output logic [UPPER_W-1:0]              alloc_upper,
  output logic                            alloc_channel,
  output logic [STAMP_W-1:0]              alloc_stamp,
  output logic                            pair_en,
  output logic [INDEX_W-1:0]              pair_index,
  output logic [ENTRIES-1:0]              pair_select,
  output logic [1:0]                      pair_state,
  input  logic [FREES-1:0]                free_en,
  input  logic [FREES-1:0][INDEX_W-1:0]   free_index,

  // Payload and CRC macros
  output logic                            payload_write,
  output logic [63:0]                     payload_data,
  output logic                            crc_write,
  output logic [63:0]                     crc_data,
  output logic [63:0]                     crc_mask,
  output logic                            read_request,
  output logic                            line_read,
  output logic                            pair_write,
  output logic                            dat_slot_free,

  // Readout state
  input  logic                            ready_empty,
  input  logic                            pool_ok_rsp,
  input  logic                            pool_ok_dat,

  // Own-slot later arrivals per channel (0 RSP, 1 DAT), and RSP same-cycle pairs
  output logic [1:0]                      slot_valid,
  output logic                            slot_pair,
  output logic [1:0][63:0]                slot_later,
  output logic [63:0]                     slot_lead,
  output logic [31:0]                     slot_later_crc,

  // Other later arrivals
  output logic                            later_valid,
  output logic                            later_present,
  output logic                            later_channel,
  output logic                            later_first,
  output logic                            later_bad,
  output logic                            later_carried,
  output logic [63:0]                     later_word,
  output logic [31:0]                     later_crc,

  // Credits and faults
  output logic                            return_rsp,
  output logic                            return_dat,
  output logic                            cause_collision,
  output logic [4:0]                      lead_rsp_queue_free
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LEAD_FIRST = 2'd1;
  localparam logic [1:0] TRAIL_FIRST = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  localparam int LD = 0;
  localparam int TD = 1;
  localparam int TR = 2;
  localparam int LR = 3;
  localparam logic [3:0] IS_TRAIL = 4'b0110;
  localparam logic [3:0] IS_DAT = 4'b0011;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;

  // Candidate registers
  logic [3:0]                c_valid;
  logic [3:0]                c_fresh;
  logic [3:0][63:0]          c_word;
  logic [3:0][1:0]           c_state;
  logic [3:0][UPPER_W-1:0]   c_upper;
  logic [3:0]                c_channel;
  logic [31:0]               c_td_crc;
  logic                      c_td_crc_now;
  logic [31:0]               td_crc;

  // Queues
  logic [3:1]                q_push;
  logic [3:1]                q_pop;
  logic [3:1]                q_empty;
  logic [3:1][63:0]          q_head;
  logic [3:1][COUNT_W-1:0]   q_count;
  logic                      crc_q_push;
  logic                      crc_q_pop;
  logic                      crc_q_empty;
  logic [31:0]               crc_q_head;
  logic [COUNT_W-1:0]        crc_q_count;
  logic                      td_pushed;
  logic [31:0]               td_pop_crc;
  logic [3:1]                q_probe_hit;
  logic                      crc_probe_unused;

  // Next candidates
  logic [3:0]                next_valid;
  logic [3:0]                next_from_queue;
  logic [3:0][63:0]          next_word;

  // Decision
  logic [3:0][INDEX_W-1:0]   c_index;
  logic [3:0]                is_first;
  logic [3:0]                is_later;
  logic [3:0]                is_bad;
  logic [3:0][3:0]           same;
  logic [3:0][3:0]           same_next;
  logic                      match_dat;
  logic                      match_rsp;
  logic                      match_dat_next;
  logic                      match_rsp_next;
  logic                      pair_dat;
  logic                      pair_rsp;
  logic                      pair_now;
  logic [3:0]                written;
  logic [3:0]                in_pair;
  logic [3:0]                blocked;
  logic [3:0]                active;
  logic [3:0]                request_first;
  logic [3:0]                request_later;
  logic [3:0]                collide;
  logic [3:0]                grant_first;
  logic [3:0]                grant_later;
  logic [3:0]                consumed;
  logic [3:0]                load;
  logic [1:0]                first_pointer;
  logic [1:0]                later_pointer;
  logic                      own_slot;
  logic                      bypass;
  logic [INDEX_W-1:0]        read_index;

  // Snapshot updates
  logic [3:0][1:0]           next_state;
  logic [3:0][UPPER_W-1:0]   next_upper;
  logic [3:0]                next_channel;

  // Queue the trailing DAT, trailing RSP and leading RSP streams
  for (genvar k = 1; k < 4; k++) begin : g_queue
    lsc_snoop_queue #(
      .WIDTH (64),
      .DEPTH (QUEUE_DEPTH),
      .KEY_W (INDEX_W)
    ) u_queue (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .test_en    (test_en),
      .push       (q_push[k]),
      .push_data  (p1_word[k]),
      .pop        (q_pop[k]),
      .head_data  (q_head[k]),
      .empty      (q_empty[k]),
      .count      (q_count[k]),
      .probe_key  (probe_index),
      .probe_hit  (q_probe_hit[k])
    );
  end

  // The trailing input CRC arrives one cycle after its flit, so it follows the header queue one push behind.
  lsc_snoop_queue #(
    .WIDTH (32),
    .DEPTH (QUEUE_DEPTH)
  ) u_crc_queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_en    (test_en),
    .push       (crc_q_push),
    .push_data  (trail_crc),
    .pop        (crc_q_pop),
    .head_data  (crc_q_head),
    .empty      (crc_q_empty),
    .count      (crc_q_count),
    .probe_key  (1'b0),
    .probe_hit  (crc_probe_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      td_pushed <= 1'b0;
    end else begin
      td_pushed <= q_push[TD];
    end
  end

  assign crc_q_push = td_pushed && !(q_pop[TD] && crc_q_empty);
  assign crc_q_pop = q_pop[TD] && !crc_q_empty;
  assign td_pop_crc = crc_q_empty ? trail_crc : crc_q_head;
  assign td_crc = c_td_crc_now ? trail_crc : c_td_crc;

  // Find the probed entry's flits in the port registers, the candidates and the queues
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      probe_hit[k] = (p1_valid[k] && p1_word[k][INDEX_W-1:0] == probe_index)
                     || (c_valid[k] && c_word[k][INDEX_W-1:0] == probe_index);
    end
    probe_hit[3:1] = probe_hit[3:1] | q_probe_hit;
  end

  // Pick the next candidate of each stream, queue first
  always_comb begin
    next_valid[LD] = p1_valid[LD];
    next_from_queue[LD] = 1'b0;
    next_word[LD] = p1_word[LD];
    for (int k = 1; k < 4; k++) begin
      next_from_queue[k] = !q_empty[k];
      next_valid[k] = !q_empty[k] || p1_valid[k];
      next_word[k] = q_empty[k] ? p1_word[k] : q_head[k];
    end
    for (int k = 0; k < 4; k++) begin
      look_index[k] = next_word[k][INDEX_W-1:0];
    end
  end

  // Classify each candidate against its entry
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c_index[k] = c_word[k][INDEX_W-1:0];
    end
    for (int k = 0; k < 4; k++) begin
      is_first[k] = (c_state[k] == EMPTY);
      is_later[k] = (c_state[k] == (IS_TRAIL[k] ? LEAD_FIRST : TRAIL_FIRST))
                    && (c_upper[k] == c_word[k][TXNID_W-1:INDEX_W]);
      is_bad[k] = (c_channel[k] != IS_DAT[k]);
    end
  end

  // Compare the keys of two candidates for the next cycle, each loading or holding
  function automatic logic key_match(input logic load_a, input logic [TXNID_W-1:0] held_a,
                                     input logic [TXNID_W-1:0] next_a, input logic load_b,
                                     input logic [TXNID_W-1:0] held_b, input logic [TXNID_W-1:0] next_b,
                                     input logic held_match, input int width);
    logic [TXNID_W-1:0] mask;
    logic               result;
    mask = TXNID_W'((1 << width) - 1);
    case ({load_a, load_b})
      2'b01: result = ((held_a & mask) == (next_b & mask));
      2'b10: result = ((next_a & mask) == (held_b & mask));
      2'b11: result = ((next_a & mask) == (next_b & mask));
      default: result = held_match;
    endcase
    return result;
  endfunction

  // Compare the candidates' indexes and TxnIDs a cycle ahead, so the decision starts from flops
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        same_next[j][k] = key_match(load[j], c_word[j][TXNID_W-1:0], next_word[j][TXNID_W-1:0], load[k],
                                    c_word[k][TXNID_W-1:0], next_word[k][TXNID_W-1:0], same[j][k], INDEX_W);
      end
    end
    match_dat_next = key_match(load[LD], c_word[LD][TXNID_W-1:0], next_word[LD][TXNID_W-1:0], load[TD],
                               c_word[TD][TXNID_W-1:0], next_word[TD][TXNID_W-1:0], match_dat, TXNID_W);
    match_rsp_next = key_match(load[TR], c_word[TR][TXNID_W-1:0], next_word[TR][TXNID_W-1:0], load[LR],
                               c_word[LR][TXNID_W-1:0], next_word[LR][TXNID_W-1:0], match_rsp, TXNID_W);
  end

  always_ff @(posedge clk) begin
    same <= same_next;
    match_dat <= match_dat_next;
    match_rsp <= match_rsp_next;
  end

  // Make same-cycle pairs and block the lower candidate of two on one entry
  assign pair_dat = c_valid[LD] && c_valid[TD] && c_fresh[TD] && is_first[TD] && match_dat;
  assign blocked[LD] = 1'b0;
  assign blocked[TD] = c_valid[LD] && same[LD][TD] && !pair_dat;
  assign blocked[TR] = (c_valid[LD] && same[LD][TR]) || (c_valid[TD] && same[TD][TR]);
  assign pair_rsp = c_valid[TR] && c_valid[LR] && c_fresh[TR] && is_first[TR] && !blocked[TR] && match_rsp;
  assign blocked[LR] = (c_valid[LD] && same[LD][LR]) || (c_valid[TD] && same[TD][LR])
                       || (c_valid[TR] && same[TR][LR] && !pair_rsp);
  assign in_pair = {pair_rsp, pair_rsp, pair_dat, pair_dat};

  // Request the write port for first arrivals and the read port for later ones
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      active[k] = c_valid[k] && !quiet && !blocked[k] && !in_pair[k];
      request_first[k] = active[k] && is_first[k];
      request_later[k] = active[k] && is_later[k];
      collide[k] = active[k] && !is_first[k] && !is_later[k];
    end
  end

  // A snoop data pair holds the read place too, so that no ready entry reads out beside it
  assign read_request = (|request_later) || pair_dat;

  // Grant one among three in turn, starting at the pointer
  function automatic logic [2:0] rotate(input logic [2:0] request, input logic [1:0] pointer);
    logic [2:0] grant;
    case (pointer)
      2'd1: grant = request[1] ? 3'b010 : (request[2] ? 3'b100 : (request[0] ? 3'b001 : 3'b000));
      2'd2: grant = request[2] ? 3'b100 : (request[0] ? 3'b001 : (request[1] ? 3'b010 : 3'b000));
      default: grant = request[0] ? 3'b001 : (request[1] ? 3'b010 : (request[2] ? 3'b100 : 3'b000));
    endcase
    return grant;
  endfunction

  function automatic logic [1:0] advance(input logic [2:0] grant, input logic [1:0] pointer);
    logic [1:0] result;
    result = pointer;
    if (grant[0]) begin
      result = 2'd1;
    end else if (grant[1]) begin
      result = 2'd2;
    end else if (grant[2]) begin
      result = 2'd0;
    end
    return result;
  endfunction

  // Leading DAT always wins, since its line is never queued, and a snoop data pair takes both places
  always_comb begin
    grant_first[LD] = request_first[LD];
    grant_later[LD] = request_later[LD];
    grant_first[3:1] = (request_first[LD] || pair_dat) ? 3'b000 : rotate(request_first[3:1], first_pointer);
    grant_later[3:1] = (request_later[LD] || pair_dat) ? 3'b000 : rotate(request_later[3:1], later_pointer);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_pointer <= 2'd0;
      later_pointer <= 2'd0;
    end else begin
      first_pointer <= advance(grant_first[3:1], first_pointer);
      later_pointer <= advance(grant_later[3:1], later_pointer);
    end
  end

  // Consume the candidates that were decided
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      consumed[k] = c_valid[k] && (quiet || in_pair[k] || collide[k] || grant_first[k] || grant_later[k]);
      load[k] = !c_valid[k] || consumed[k];
    end
  end

  // Find whether the slot after a snoop data pair's own is free. Trailing snoop data with the index of the
  // leading port register is paired with it or blocked behind it next cycle, so it never keeps its slot.
  assign dat_slot_free = !dat_ordered_p1;

  // Write a snoop data pair as a trailing first arrival, and read it out at once when it can leave
  assign pair_write = pair_dat && !quiet;
  assign pair_now = pair_write && ready_empty && dat_slot_free;
  assign written = grant_first | {3'b000, pair_write};

  // Decode the candidates' entries ahead of the grants
  always_comb begin
    alloc_select = '0;
    pair_select = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (c_index[k] == INDEX_W'(i)) begin
          alloc_select[i] = alloc_select[i] || written[k];
          pair_select[i] = pair_select[i] || grant_later[k];
        end
      end
    end
  end

  // Write the first arrival
  always_comb begin
    alloc_en = |written;
    alloc_index = '0;
    alloc_state = EMPTY;
    alloc_upper = '0;
    alloc_channel = 1'b0;
    alloc_stamp = '0;
    payload_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant_first[k]) begin
        alloc_index = c_index[k];
        alloc_state = IS_TRAIL[k] ? TRAIL_FIRST : LEAD_FIRST;
        alloc_upper = c_word[k][TXNID_W-1:INDEX_W];
        alloc_channel = IS_DAT[k];
        payload_data = c_word[k];
      end
    end
    if (pair_write) begin
      alloc_index = c_index[LD];
      alloc_state = pair_now ? EMPTY : READY;
      alloc_upper = c_word[TD][TXNID_W-1:INDEX_W];
      alloc_channel = 1'b1;
      payload_data = c_word[TD];
    end
    // Stamp with the missing copy's ticks on the same channel
    alloc_stamp = grant_first[LD] ? ticks[3] :
                  grant_first[TD] ? ticks[1] :
                  grant_first[TR] ? ticks[0] : ticks[2];
    payload_write = alloc_en;
    crc_write = grant_first[LD] || grant_first[TD] || pair_write;
    // Place both copies' CRCs in their halves and let the mask pick one, so the grant drives no data mux
    crc_data = {td_crc, lead_crc};
    crc_mask = grant_first[LD] ? {32'h0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'h0};
  end

  // Read the first arrival back for a later one
  always_comb begin
    read_index = c_index[LD];
    for (int k = 1; k < 4; k++) begin
      if (grant_later[k]) begin
        read_index = c_index[k];
      end
    end
    own_slot = (grant_later[TD] && c_fresh[TD] && !is_bad[TD]) || (grant_later[TR] && c_fresh[TR] && !is_bad[TR]);
    bypass = (grant_later[LD] && !is_bad[LD] && ready_empty && dat_slot_free && pool_ok_dat)
             || (grant_later[LR] && !is_bad[LR] && ready_empty && !p1_valid[TR] && pool_ok_rsp);
    pair_en = |grant_later;
    pair_index = read_index;
    pair_state = (own_slot || bypass) ? EMPTY : READY;
    line_read = (grant_later[LD] && bypass) || pair_now;
  end

  // Hand own-slot flits and RSP pairs to the readout
  assign slot_valid[1] = grant_later[TD] && own_slot;
  assign slot_later[1] = c_word[TD];
  assign slot_valid[0] = (grant_later[TR] && own_slot) || (pair_rsp && !quiet);
  assign slot_pair = pair_rsp;
  assign slot_later[0] = c_word[TR];
  assign slot_lead = c_word[LR];
  assign slot_later_crc = td_crc;

  // Hand the other later arrivals and snoop data pairs to the readout. A pair read out at once carries its
  // trailing credit to the slot after its own.
  always_comb begin
    later_valid = (pair_en && !own_slot) || pair_write;
    later_present = bypass || pair_now;
    later_channel = grant_later[LD] || grant_later[TD] || pair_write;
    later_first = grant_later[LD] || grant_later[LR] || pair_write;
    later_bad = |(grant_later & is_bad);
    later_carried = pair_now;
    later_word = c_word[LD];
    for (int k = 1; k < 4; k++) begin
      if (grant_later[k]) begin
        later_word = c_word[k];
      end
    end
    later_crc = (grant_later[LD] || pair_write) ? lead_crc : td_crc;
  end

  // Return the credit of every trailing flit that does not keep its slot or carry a pair
  assign return_dat = consumed[TD] && !(grant_later[TD] && own_slot) && !pair_now;
  assign return_rsp = consumed[TR] && !(pair_rsp && !quiet) && !(grant_later[TR] && own_slot);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cause_collision <= 1'b0;
    end else begin
      cause_collision <= |collide;
    end
  end

  // Count the leading RSP queue's room, less the flit in the port register
  assign lead_rsp_queue_free = 5'(QUEUE_DEPTH) - 5'(q_count[LR]) - 5'(p1_valid[LR]);

  // Fill the candidate registers from the queue, or straight from the port register
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      q_pop[k] = load[k] && !q_empty[k];
      q_push[k] = p1_valid[k] && !(load[k] && q_empty[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_valid <= '0;
      c_fresh <= '0;
      c_td_crc_now <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load[k]) begin
          c_valid[k] <= next_valid[k];
          c_fresh[k] <= next_valid[k] && !next_from_queue[k];
        end else begin
          c_fresh[k] <= 1'b0;
        end
      end
      if (load[TD]) begin
        c_td_crc_now <= p1_valid[TD] && q_empty[TD];
      end else begin
        c_td_crc_now <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (load[k]) begin
        c_word[k] <= next_word[k];
      end
    end
    if (load[TD]) begin
      c_td_crc <= td_pop_crc;
    end else if (c_td_crc_now) begin
      c_td_crc <= trail_crc;
    end
  end

  // Keep each candidate's view of its entry current with this cycle's writes. The index compares use the
  // candidate registers, so only the grants arrive late.
  always_comb begin
    logic [3:0] held_alloc;
    logic [3:0] held_pair;
    logic [3:0] new_alloc;
    logic [3:0] new_pair;
    logic       held_free;
    logic       new_free;
    logic [1:0]         held_state;
    logic [1:0]         new_state;
    logic [UPPER_W-1:0] held_upper;
    logic [UPPER_W-1:0] new_upper;
    logic               held_channel;
    logic               new_channel;
    for (int k = 0; k < 4; k++) begin
      held_free = 1'b0;
      new_free = 1'b0;
      for (int j = 0; j < 4; j++) begin
        held_alloc[j] = written[j] && same[j][k];
        held_pair[j] = grant_later[j] && same[j][k];
        new_alloc[j] = written[j] && (c_index[j] == look_index[k]);
        new_pair[j] = grant_later[j] && (c_index[j] == look_index[k]);
      end
      for (int f = 0; f < FREES; f++) begin
        held_free = held_free || (free_en[f] && free_index[f] == c_index[k]);
        new_free = new_free || (free_en[f] && free_index[f] == look_index[k]);
      end
      held_state = c_state[k];
      held_upper = c_upper[k];
      held_channel = c_channel[k];
      if (|held_alloc) begin
        held_state = alloc_state;
        held_upper = alloc_upper;
        held_channel = alloc_channel;
      end else if (|held_pair) begin
        held_state = pair_state;
      end else if (held_free) begin
        held_state = EMPTY;
      end
      new_state = look_state[k];
      new_upper = look_upper[k];
      new_channel = look_channel[k];
      if (|new_alloc) begin
        new_state = alloc_state;
        new_upper = alloc_upper;
        new_channel = alloc_channel;
      end else if (|new_pair) begin
        new_state = pair_state;
      end else if (new_free) begin
        new_state = EMPTY;
      end
      next_state[k] = load[k] ? new_state : held_state;
      next_upper[k] = load[k] ? new_upper : held_upper;
      next_channel[k] = load[k] ? new_channel : held_channel;
    end
  end

  always_ff @(posedge clk) begin
    c_state <= next_state;
    c_upper <= next_upper;
    c_channel <= next_channel;
  end

  // The CRC queue runs at most one push behind its header queue
  assert property (@(posedge clk) disable iff (!rst_sync_n) crc_q_count <= q_count[TD] && q_count[TD] <= crc_q_count + 1'b1);

  // Leading DAT is decided in the cycle after its port register
  assert property (@(posedge clk) disable iff (!rst_sync_n) c_valid[LD] |-> consumed[LD]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) $onehot0(grant_first) && $onehot0(grant_later));

  // The early compares agree with the candidates
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   c_valid[LD] && c_valid[TD] |-> match_dat == (c_word[LD][TXNID_W-1:0] == c_word[TD][TXNID_W-1:0]));
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   c_valid[TR] && c_valid[LR] |-> match_rsp == (c_word[TR][TXNID_W-1:0] == c_word[LR][TXNID_W-1:0]));
  for (genvar j = 0; j < 4; j++) begin : g_same_check
    for (genvar k = 0; k < 4; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_sync_n)
                       c_valid[j] && c_valid[k] |-> same[j][k] == (c_index[j] == c_index[k]));
    end
  end

endmodule
