// Snoop readout, checks and presentation
module lsc_snoop_readout
  import lsc_pkg::*;
#(
  parameter int ENTRIES = SNOOP_ENTRIES,
  parameter int INDEX_W = SNOOP_INDEX_W
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       quiet,

  // Own-slot later arrivals per channel (0 RSP, 1 DAT), and RSP same-cycle pairs
  input  logic [1:0]                 slot_valid,
  input  logic                       slot_pair,
  input  logic [1:0][63:0]           slot_later,
  input  logic [63:0]                slot_lead,
  input  logic [31:0]                slot_later_crc,

  // Other later arrivals
  input  logic                       later_valid,
  input  logic                       later_present,
  input  logic                       later_channel,
  input  logic                       later_first,
  input  logic                       later_bad,
  input  logic                       later_carried,
  input  logic [INDEX_W-1:0]         later_index,
  input  logic [63:0]                later_word,
  input  logic [31:0]                later_crc,

  // Admission state
  input  logic                       read_request,
  input  logic                       admit_return_rsp,
  input  logic                       admit_return_dat,

  // Port registers and outbound state
  input  logic                       trail_rsp_p1,
  input  logic                       dat_slot_free,
  input  logic [3:0]                 pool_rsp,
  input  logic [3:0]                 pool_dat,

  // Macro read data and line reads
  input  logic [63:0]                payload_rd_data,
  input  logic [63:0]                crc_rd_data,
  input  logic [LINE_W-1:0]          line_rd_data,
  input  logic                       line_read_issued,

  // Write register of snoop data pairs
  input  logic                       write_hit,
  input  logic [63:0]                write_word,
  input  logic [31:0]                write_crc,

  // Ready entries
  output logic                       fetch,
  output logic                       fetch_line,
  output logic [INDEX_W-1:0]         fetch_index,
  output logic                       ready_empty,
  output logic                       pool_ok_rsp,
  output logic                       pool_ok_dat,
  output logic [1:0]                 free_en,
  output logic [1:0][INDEX_W-1:0]    free_index,

  // Readout CRC
  output logic [LINE_W-1:0]          buf_line,
  input  logic [31:0]                buf_crc,

  // Outbound
  output logic                       snp_rsp_valid,
  output logic [RSP_W-1:0]           snp_rsp_flit,
  output logic                       snp_rsp_pool,
  output logic                       snp_dat_valid,
  output logic [DAT_W-1:0]           snp_dat_flit,
  output logic                       snp_dat_pool,
  output logic                       snp_return_rsp,
  output logic                       snp_return_dat,
  output logic                       snp_ready_waiting,
  output logic                       cause_header,
  output logic                       cause_crc_copies,
  output logic                       cause_crc_readout
);

  localparam int RSP = 0;
  localparam int DAT = 1;

  logic test_en;

  // Ready list
  logic                  ready_push;
  logic                  ready_pop;
  logic [INDEX_W+1:0]    ready_head;
  logic [$clog2(ENTRIES):0] ready_count;
  logic                  head_first;
  logic                  head_channel;
  logic                  drain;
  logic                  ready_probe_unused;

  // Stage 3: pool readouts, four cycles before presentation
  logic [1:0]            s3_valid;
  logic [1:0]            s3_check;
  logic [1:0]            s3_first;
  logic                  s3_own;
  logic [1:0][63:0]      s3_later;
  logic [31:0]           s3_later_crc;

  // Stages 2 and 1
  logic [1:0]            s2_valid;
  logic [1:0]            s2_pool;
  logic [1:0]            s2_own;
  logic                  s2_pair;
  logic [1:0]            s2_direct;
  logic [1:0]            s2_check;
  logic [1:0]            s2_first;
  logic [1:0][63:0]      s2_later;
  logic [63:0]           s2_lead;
  logic [31:0]           s2_later_crc;

  logic [1:0]            s1_valid;
  logic [1:0]            s1_pool;
  logic [1:0]            s1_own;
  logic                  s1_pair;
  logic [1:0]            s1_direct;
  logic [1:0]            s1_check;
  logic [1:0]            s1_first;
  logic [1:0][63:0]      s1_later;
  logic [63:0]           s1_lead;
  logic [31:0]           s1_later_crc;

  // Check-only path for later arrivals that wait as ready entries
  logic                  k1_valid;
  logic                  k1_channel;
  logic                  k1_first;
  logic                  k1_bad;
  logic [INDEX_W-1:0]    k1_index;
  logic [63:0]           k1_later;
  logic [31:0]           k1_later_crc;
  logic                  k2_valid;
  logic                  k2_channel;
  logic                  k2_first;
  logic                  k2_bad;
  logic [INDEX_W-1:0]    k2_index;
  logic [63:0]           k2_later;
  logic [31:0]           k2_later_crc;
  logic                  k3_valid;
  logic                  k3_ok;
  logic                  k3_first;
  logic                  k3_channel;
  logic [INDEX_W-1:0]    k3_index;

  // Macro read registers and the write bypass
  logic [63:0]           payload_now;
  logic [63:0]           payload_old;
  logic [63:0]           payload_seen;
  logic [63:0]           crc_now;
  logic [63:0]           crc_old;
  logic [63:0]           crc_seen;
  logic                  bypass_hit;
  logic [63:0]           bypass_word;
  logic [31:0]           bypass_crc;
  logic                  gclk_bypass;

  // Line path
  logic                  line_read_done;
  logic [LINE_W-1:0]     line_s1;
  logic [LINE_W-1:0]     line_out;
  logic                  gclk_read;
  logic                  gclk_s1;
  logic                  gclk_out;

  // Compare
  logic [1:0][63:0]      stored;
  logic [63:0]           stored_crc_word;
  logic [31:0]           stored_crc;
  logic [1:0]            header_ok;
  logic                  copies_ok;
  logic                  readout_ok;
  logic [1:0]            flit_ok;
  logic [1:0]            own_lost;
  logic [31:0]           k_crc;
  logic                  k_header_ok;
  logic                  k_copies_ok;
  logic                  k_ok;

  // Credits
  logic [1:0][2:0]       in_flight;
  logic [1:0][4:0]       pending;
  logic [1:0][5:0]       pending_total;
  logic [1:0]            return_event_admit;
  logic [1:0]            return_event_own;

  logic [47:0]           dat_header;

  assign test_en = test_mode | scan_en;

  // Ready entries, oldest first
  lsc_snoop_queue #(
    .WIDTH (INDEX_W + 2),
    .DEPTH (ENTRIES)
  ) u_ready (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_en    (test_en),
    .push       (ready_push),
    .push_data  ({k3_first, k3_channel, k3_index}),
    .pop        (ready_pop),
    .head_data  (ready_head),
    .empty      (ready_empty),
    .count      (ready_count),
    .probe_key  (1'b0),
    .probe_hit  (ready_probe_unused)
  );

  assign head_first = ready_head[INDEX_W+1];
  assign head_channel = ready_head[INDEX_W];
  assign fetch_index = ready_head[INDEX_W-1:0];

  // Count the pool credits that readouts in flight will take
  always_comb begin
    in_flight[RSP] = 3'(s3_valid[RSP]) + 3'(s2_valid[RSP] & s2_pool[RSP]) + 3'(s1_valid[RSP] & s1_pool[RSP])
                     + 3'(snp_rsp_valid & snp_rsp_pool);
    in_flight[DAT] = 3'(s3_valid[DAT] & !s3_own) + 3'(s2_valid[DAT] & s2_pool[DAT]) + 3'(s1_valid[DAT] & s1_pool[DAT])
                     + 3'(snp_dat_valid & snp_dat_pool);
  end

  assign pool_ok_rsp = (pool_rsp > 4'(in_flight[RSP]));
  assign pool_ok_dat = (pool_dat > 4'(in_flight[DAT]));

  // Read out the oldest ready entry when its slot, the read ports and a pool credit are free
  always_comb begin
    if (head_channel) begin
      fetch = !ready_empty && !quiet && !read_request && dat_slot_free && pool_ok_dat;
    end else begin
      fetch = !ready_empty && !quiet && !read_request && !trail_rsp_p1 && pool_ok_rsp;
    end
    fetch_line = fetch && head_channel;
    drain = !ready_empty && quiet;
    ready_pop = fetch || drain;
  end

  // Free the entries that leave the table
  assign free_en[0] = ready_pop;
  assign free_index[0] = fetch_index;
  assign free_en[1] = k3_valid && !(k3_ok && !quiet);
  assign free_index[1] = k3_index;
  assign ready_push = k3_valid && k3_ok && !quiet;

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s3_valid <= '0;
    end else begin
      s3_valid[RSP] <= (later_valid && later_present && !later_channel) || (fetch && !head_channel);
      s3_valid[DAT] <= (later_valid && later_present && later_channel) || (fetch && head_channel);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s3_check[c] <= later_valid && later_present;
      s3_first[c] <= (later_valid && later_present) ? later_first : head_first;
      s3_later[c] <= later_word;
    end
    s3_own <= later_valid && later_present && later_carried;
    s3_later_crc <= later_crc;
  end

  // Stage 2: own-slot flits and RSP pairs join, three cycles before presentation
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= slot_valid | s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (slot_valid[c]) begin
        s2_pool[c] <= 1'b0;
        s2_own[c] <= 1'b1;
        s2_direct[c] <= (c == DAT) || !slot_pair;
        s2_check[c] <= 1'b1;
        s2_first[c] <= 1'b0;
        s2_later[c] <= slot_later[c];
      end else begin
        s2_pool[c] <= (c == RSP) || !s3_own;
        s2_own[c] <= (c == DAT) && s3_own;
        s2_direct[c] <= 1'b0;
        s2_check[c] <= s3_check[c];
        s2_first[c] <= s3_first[c];
        s2_later[c] <= s3_later[c];
      end
    end
    s2_pair <= slot_valid[RSP] && slot_pair;
    s2_lead <= slot_lead;
    s2_later_crc <= slot_valid[DAT] ? slot_later_crc : s3_later_crc;
  end

  // Stage 1: compare, two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_pool <= s2_pool;
    s1_own <= s2_own;
    s1_pair <= s2_pair;
    s1_direct <= s2_direct;
    s1_check <= s2_check;
    s1_first <= s2_first;
    s1_later <= s2_later;
    s1_lead <= s2_lead;
    s1_later_crc <= s2_later_crc;
  end

  // Check-only path
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
    end else begin
      k1_valid <= later_valid && !later_present;
      k2_valid <= k1_valid;
      k3_valid <= k2_valid;
    end
  end

  always_ff @(posedge clk) begin
    k1_channel <= later_channel;
    k1_first <= later_first;
    k1_bad <= later_bad;
    k1_index <= later_index;
    k1_later <= later_word;
    k1_later_crc <= later_crc;
    k2_channel <= k1_channel;
    k2_first <= k1_first;
    k2_bad <= k1_bad;
    k2_index <= k1_index;
    k2_later <= k1_later;
    k2_later_crc <= k1_later_crc;
  end

  // Macro read data goes straight into its first flops
  always_ff @(posedge clk) begin
    payload_now <= payload_rd_data;
    crc_now <= crc_rd_data;
  end

  // Take a snoop data pair's word and CRC from the write register one edge later, beside the macro read
  // registers. Only the trailing CRC half is stored for a pair.
  lsc_icg u_icg_bypass (
    .clk     (clk),
    .en      (write_hit),
    .test_en (test_en),
    .gclk    (gclk_bypass)
  );

  always_ff @(posedge gclk_bypass) begin
    bypass_word <= write_word;
    bypass_crc <= write_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= write_hit;
    end
  end

  assign payload_seen = bypass_hit ? bypass_word : payload_now;
  assign crc_seen = {bypass_hit ? bypass_crc : crc_now[63:32], crc_now[31:0]};

  always_ff @(posedge clk) begin
    payload_old <= payload_seen;
    crc_old <= crc_seen;
  end

  // Line read register, clock gated by the read one cycle earlier
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      line_read_done <= 1'b0;
    end else begin
      line_read_done <= line_read_issued;
    end
  end

  lsc_icg u_icg_read (
    .clk     (clk),
    .en      (line_read_done),
    .test_en (test_en),
    .gclk    (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    buf_line <= line_rd_data;
  end

  // Follow the line read register
  lsc_icg u_icg_s1 (
    .clk     (clk),
    .en      (s2_valid[DAT]),
    .test_en (test_en),
    .gclk    (gclk_s1)
  );

  always_ff @(posedge gclk_s1) begin
    line_s1 <= buf_line;
  end

  // Compare the copies and the buffered line
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (c == RSP && s1_pair) begin
        stored[c] = s1_lead;
      end else if (s1_direct[c]) begin
        stored[c] = payload_now;
      end else begin
        stored[c] = payload_old;
      end
      header_ok[c] = (stored[c] == s1_later[c]);
    end
    stored_crc_word = s1_direct[DAT] ? crc_now : crc_old;
    stored_crc = s1_first[DAT] ? stored_crc_word[63:32] : stored_crc_word[31:0];
    copies_ok = (stored_crc == s1_later_crc);
    readout_ok = (buf_crc == stored_crc);
    flit_ok[RSP] = !s1_check[RSP] || header_ok[RSP];
    flit_ok[DAT] = (!s1_check[DAT] || (header_ok[DAT] && copies_ok)) && readout_ok;
    for (int c = 0; c < 2; c++) begin
      own_lost[c] = s1_valid[c] && s1_own[c] && !(flit_ok[c] && !quiet);
    end
  end

  // Check a later arrival that will wait as a ready entry
  always_comb begin
    k_crc = k2_first ? crc_seen[63:32] : crc_seen[31:0];
    k_header_ok = (payload_seen == k2_later) && !k2_bad;
    k_copies_ok = !k2_channel || (k_crc == k2_later_crc);
    k_ok = k_header_ok && k_copies_ok;
  end

  // Register the check before the entry is freed or queued, which keeps the compare out of the entry update
  always_ff @(posedge clk) begin
    k3_ok <= k_ok;
    k3_first <= k2_first;
    k3_channel <= k2_channel;
    k3_index <= k2_index;
  end

  // Present from flops in the cycle before the outbound register
  lsc_icg u_icg_out (
    .clk     (clk),
    .en      (s1_valid[DAT]),
    .test_en (test_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    line_out <= line_s1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      snp_rsp_valid <= 1'b0;
      snp_dat_valid <= 1'b0;
      snp_rsp_pool <= 1'b0;
      snp_dat_pool <= 1'b0;
    end else begin
      snp_rsp_valid <= s1_valid[RSP] && flit_ok[RSP] && !quiet;
      snp_dat_valid <= s1_valid[DAT] && flit_ok[DAT] && !quiet;
      snp_rsp_pool <= s1_valid[RSP] && s1_pool[RSP];
      snp_dat_pool <= s1_valid[DAT] && s1_pool[DAT];
    end
  end

  always_ff @(posedge clk) begin
    snp_rsp_flit <= s1_own[RSP] ? s1_later[RSP] : stored[RSP];
    dat_header <= s1_own[DAT] ? s1_later[DAT][47:0] : stored[DAT][47:0];
  end

  // Snoop data leaves with all byte enables set, the only value that reaches the table
  assign snp_dat_flit = {dat_header, {BE_W{1'b1}}, line_out};

  // Raise the check faults
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cause_header <= 1'b0;
      cause_crc_copies <= 1'b0;
      cause_crc_readout <= 1'b0;
    end else begin
      cause_header <= (s1_valid[RSP] && s1_check[RSP] && !header_ok[RSP])
                      || (s1_valid[DAT] && s1_check[DAT] && !header_ok[DAT])
                      || (k2_valid && !k_header_ok);
      cause_crc_copies <= (s1_valid[DAT] && s1_check[DAT] && !copies_ok)
                          || (k2_valid && k2_channel && !k_copies_ok);
      cause_crc_readout <= s1_valid[DAT] && !readout_ok;
    end
  end

  // Return trailing credits one per cycle and channel, counting the events a cycle after they happen
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      return_event_admit <= '0;
      return_event_own <= '0;
    end else begin
      return_event_admit <= {admit_return_dat, admit_return_rsp};
      return_event_own <= own_lost;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pending_total[c] = 6'(pending[c]) + 6'(return_event_admit[c]) + 6'(return_event_own[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= '0;
      snp_return_rsp <= 1'b0;
      snp_return_dat <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        pending[c] <= 5'(pending_total[c] - 6'(pending_total[c] != '0));
      end
      snp_return_rsp <= (pending_total[RSP] != '0);
      snp_return_dat <= (pending_total[DAT] != '0);
    end
  end

  // Hold trailing credits while a ready entry waits or a pool readout is under way
  assign snp_ready_waiting = !ready_empty || (in_flight[RSP] != '0) || (in_flight[DAT] != '0) || k1_valid || k2_valid || k3_valid;

  // Slot ownership keeps every stage to one flit per channel
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(|(slot_valid & s3_valid)));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(later_valid && later_present && fetch));
  assert property (@(posedge clk) disable iff (!rst_sync_n) ready_count <= ($clog2(ENTRIES) + 1)'(ENTRIES));

  // No own-slot flit reads the macro read registers while the write bypass stands in for them
  assert property (@(posedge clk) disable iff (!rst_sync_n) bypass_hit |-> !(|(s1_valid & s1_direct)));

endmodule
