// Snoop alignment table, bad case: the line read yields to any leading header of the same index
module lsc_snoop
  import lsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [11:0]             snoop_timeout,
  input  logic                    quiet,

  // Port registers
  input  logic                    lead_rsp_valid,
  input  logic [RSP_W-1:0]        lead_rsp_flit,
  input  logic                    lead_dat_valid,
  input  logic [DAT_W-1:0]        lead_dat_flit,
  input  logic [31:0]             lead_dat_crc,
  input  logic                    trail_rsp_valid,
  input  logic [RSP_W-1:0]        trail_rsp_flit,
  input  logic                    trail_dat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The trailing line is checked through its input CRC only
  input  logic [DAT_W-1:0]        trail_dat_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             trail_dat_crc,

  // Progress ticks
  input  logic                    lead_tick_rsp,
  input  logic                    lead_tick_dat,
  input  logic                    trail_tick_rsp,
  input  logic                    trail_tick_dat,

  // Readout CRC
  output logic [LINE_W-1:0]       buf_line,
  input  logic [31:0]             buf_crc,

  // Outbound
  input  logic                    dat_ordered_p1,
  input  logic [3:0]              pool_rsp,
  input  logic [3:0]              pool_dat,
  output logic                    snp_rsp_valid,
  output logic [RSP_W-1:0]        snp_rsp_flit,
  output logic                    snp_rsp_pool,
  output logic                    snp_dat_valid,
  output logic [DAT_W-1:0]        snp_dat_flit,
  output logic                    snp_dat_pool,
  output logic                    snp_return_rsp,
  output logic                    snp_return_dat,
  output logic                    snp_ready_waiting,
  output logic [4:0]              lead_rsp_queue_free,
  output logic                    cause_header,
  output logic                    cause_crc_copies,
  output logic                    cause_crc_readout,
  output logic                    cause_timeout,
  output logic                    cause_collision,

  // BIST
  input  logic                    bist_mode,
  input  logic [BIST_CMD_W-1:0]   bist_cmd,
  output logic [SNOOP_MACROS-1:0] bist_fail_vec
);

  localparam int INDEX_W = SNOOP_INDEX_W;
  localparam int UPPER_W = TXNID_W - SNOOP_INDEX_W;
  localparam int STAMP_W = 13;
  localparam int FREES = 3;
  localparam int MACRO_DEPTH = (SNOOP_ENTRIES > 64) ? 128 : 64;
  localparam int MACRO_AW = $clog2(MACRO_DEPTH);

  logic                          test_en;

  // Streams: 0 leading DAT, 1 trailing DAT, 2 trailing RSP, 3 leading RSP
  logic [3:0]                    p1_valid;
  logic [3:0][63:0]              p1_word;

  // Entries
  logic [3:0][INDEX_W-1:0]       look_index;
  logic [3:0][1:0]               look_state;
  logic [3:0][UPPER_W-1:0]       look_upper;
  logic [3:0]                    look_channel;
  logic                          alloc_en;
  logic [INDEX_W-1:0]            alloc_index;
  logic [SNOOP_ENTRIES-1:0]      alloc_select;
  logic [1:0]                    alloc_state;
  logic [UPPER_W-1:0]            alloc_upper;
  logic                          alloc_channel;
  logic [STAMP_W-1:0]            alloc_stamp;
  logic                          pair_en;
  logic [INDEX_W-1:0]            pair_index;
  logic [SNOOP_ENTRIES-1:0]      pair_select;
  logic [1:0]                    pair_state;
  logic [FREES-1:0]              free_en;
  logic [FREES-1:0][INDEX_W-1:0] free_index;
  logic [INDEX_W-1:0]            scan_index;
  logic [1:0]                    scan_state;
  logic                          scan_channel;
  logic [STAMP_W-1:0]            scan_stamp;
  logic [3:0][STAMP_W-1:0]       ticks;
  logic [INDEX_W-1:0]            probe_index;
  logic [3:0]                    probe_hit;

  // Macro ports
  logic                          payload_write;
  logic [63:0]                   payload_data;
  logic                          crc_write;
  logic [63:0]                   crc_data;
  logic [63:0]                   crc_mask;
  logic                          read_request;
  logic                          bypass_line_read;
  logic                          trail_line_read;
  logic                          pair_write;
  logic                          dat_slot_free;
  logic                          table_read;
  logic [INDEX_W-1:0]            table_read_index;
  logic                          line_read;
  logic [INDEX_W-1:0]            line_read_index;
  logic [63:0]                   payload_rd_data;
  logic [63:0]                   crc_rd_data;
  logic [LINE_W-1:0]             line_rd_data;

  // Write register of snoop data pairs
  logic                          gclk_write;
  logic                          write_hit;
  logic [63:0]                   write_word;
  logic [31:0]                   write_crc;

  // Admission to readout
  logic [1:0]                    slot_valid;
  logic                          slot_pair;
  logic [1:0][63:0]              slot_later;
  logic [63:0]                   slot_lead;
  logic [31:0]                   slot_later_crc;
  logic                          later_valid;
  logic                          later_present;
  logic                          later_channel;
  logic                          later_first;
  logic                          later_bad;
  logic                          later_carried;
  logic [63:0]                   later_word;
  logic [31:0]                   later_crc;
  logic                          admit_return_rsp;
  logic                          admit_return_dat;
  logic                          fetch;
  logic                          fetch_line;
  logic [INDEX_W-1:0]            fetch_index;
  logic                          ready_empty;
  logic                          pool_ok_rsp;
  logic                          pool_ok_dat;

  // Fold the byte enables into the header word. Snoop data must carry all byte enables, so both copies fold to zero.
  function automatic logic [63:0] dat_word(input logic [HDR_W+BE_W-1:0] header_be);
    logic [15:0] fold;
    fold = header_be[15:0] ^ header_be[31:16] ^ header_be[47:32] ^ header_be[63:48];
    return {fold, header_be[BE_W +: HDR_W]};
  endfunction

  assign test_en = test_mode | scan_en;

  assign p1_valid = {lead_rsp_valid, trail_rsp_valid, trail_dat_valid, lead_dat_valid};
  assign p1_word[0] = dat_word(lead_dat_flit[DAT_W-1:DAT_BE_LSB]);
  assign p1_word[1] = dat_word(trail_dat_flit[DAT_W-1:DAT_BE_LSB]);
  assign p1_word[2] = trail_rsp_flit;
  assign p1_word[3] = lead_rsp_flit;

  // Entry flops
  lsc_snoop_entries #(
    .ENTRIES (SNOOP_ENTRIES),
    .INDEX_W (INDEX_W),
    .UPPER_W (UPPER_W),
    .STAMP_W (STAMP_W),
    .LOOKUPS (4),
    .FREES   (FREES)
  ) u_entries (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_en       (test_en),
    .look_index    (look_index),
    .look_state    (look_state),
    .look_upper    (look_upper),
    .look_channel  (look_channel),
    .alloc_select  (alloc_select),
    .alloc_state   (alloc_state),
    .alloc_upper   (alloc_upper),
    .alloc_channel (alloc_channel),
    .alloc_stamp   (alloc_stamp),
    .pair_select   (pair_select),
    .pair_state    (pair_state),
    .free_en       (free_en),
    .free_index    (free_index),
    .scan_index    (scan_index),
    .scan_state    (scan_state),
    .scan_channel  (scan_channel),
    .scan_stamp    (scan_stamp)
  );

  // Admission
  lsc_snoop_admit #(
    .ENTRIES     (SNOOP_ENTRIES),
    .INDEX_W     (INDEX_W),
    .UPPER_W     (UPPER_W),
    .STAMP_W     (STAMP_W),
    .QUEUE_DEPTH (16),
    .FREES       (FREES)
  ) u_admit (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .test_en             (test_en),
    .quiet               (quiet),
    .p1_valid            (p1_valid),
    .p1_word             (p1_word),
    .lead_crc            (lead_dat_crc),
    .trail_crc           (trail_dat_crc),
    .ticks               (ticks),
    .dat_ordered_p1      (dat_ordered_p1),
    .probe_index         (probe_index),
    .probe_hit           (probe_hit),
    .look_index          (look_index),
    .look_state          (look_state),
    .look_upper          (look_upper),
    .look_channel        (look_channel),
    .alloc_en            (alloc_en),
    .alloc_index         (alloc_index),
    .alloc_select        (alloc_select),
    .alloc_state         (alloc_state),
    .alloc_upper         (alloc_upper),
    .alloc_channel       (alloc_channel),
    .alloc_stamp         (alloc_stamp),
    .pair_en             (pair_en),
    .pair_index          (pair_index),
    .pair_select         (pair_select),
    .pair_state          (pair_state),
    .free_en             (free_en),
    .free_index          (free_index),
    .payload_write       (payload_write),
    .payload_data        (payload_data),
    .crc_write           (crc_write),
    .crc_data            (crc_data),
    .crc_mask            (crc_mask),
    .read_request        (read_request),
    .line_read           (bypass_line_read),
    .pair_write          (pair_write),
    .dat_slot_free       (dat_slot_free),
    .ready_empty         (ready_empty),
    .pool_ok_rsp         (pool_ok_rsp),
    .pool_ok_dat         (pool_ok_dat),
    .slot_valid          (slot_valid),
    .slot_pair           (slot_pair),
    .slot_later          (slot_later),
    .slot_lead           (slot_lead),
    .slot_later_crc      (slot_later_crc),
    .later_valid         (later_valid),
    .later_present       (later_present),
    .later_channel       (later_channel),
    .later_first         (later_first),
    .later_bad           (later_bad),
    .later_carried       (later_carried),
    .later_word          (later_word),
    .later_crc           (later_crc),
    .return_rsp          (admit_return_rsp),
    .return_dat          (admit_return_dat),
    .cause_collision     (cause_collision),
    .lead_rsp_queue_free (lead_rsp_queue_free)
  );

  // Readout
  lsc_snoop_readout #(
    .ENTRIES (SNOOP_ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_readout (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .quiet             (quiet),
    .slot_valid        (slot_valid),
    .slot_pair         (slot_pair),
    .slot_later        (slot_later),
    .slot_lead         (slot_lead),
    .slot_later_crc    (slot_later_crc),
    .later_valid       (later_valid),
    .later_present     (later_present),
    .later_channel     (later_channel),
    .later_first       (later_first),
    .later_bad         (later_bad),
    .later_carried     (later_carried),
    .later_index       (pair_index),
    .later_word        (later_word),
    .later_crc         (later_crc),
    .read_request      (read_request),
    .admit_return_rsp  (admit_return_rsp),
    .admit_return_dat  (admit_return_dat),
    .trail_rsp_p1      (trail_rsp_valid),
    .dat_slot_free     (dat_slot_free),
    .write_hit         (write_hit),
    .write_word        (write_word),
    .write_crc         (write_crc),
    .pool_rsp          (pool_rsp),
    .pool_dat          (pool_dat),
    .payload_rd_data   (payload_rd_data),
    .crc_rd_data       (crc_rd_data),
    .line_rd_data      (line_rd_data),
    .line_read_issued  (line_read),
    .fetch             (fetch),
    .fetch_line        (fetch_line),
    .fetch_index       (fetch_index),
    .ready_empty       (ready_empty),
    .pool_ok_rsp       (pool_ok_rsp),
    .pool_ok_dat       (pool_ok_dat),
    .free_en           (free_en[1:0]),
    .free_index        (free_index[1:0]),
    .buf_line          (buf_line),
    .buf_crc           (buf_crc),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_flit      (snp_rsp_flit),
    .snp_rsp_pool      (snp_rsp_pool),
    .snp_dat_valid     (snp_dat_valid),
    .snp_dat_flit      (snp_dat_flit),
    .snp_dat_pool      (snp_dat_pool),
    .snp_return_rsp    (snp_return_rsp),
    .snp_return_dat    (snp_return_dat),
    .snp_ready_waiting (snp_ready_waiting),
    .cause_header      (cause_header),
    .cause_crc_copies  (cause_crc_copies),
    .cause_crc_readout (cause_crc_readout)
  );

  // Timeouts
  lsc_snoop_timeout #(
    .INDEX_W (INDEX_W),
    .STAMP_W (STAMP_W),
    .UPDATES (4)
  ) u_timeout (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .quiet          (quiet),
    .snoop_timeout  (snoop_timeout),
    .lead_tick_rsp  (lead_tick_rsp),
    .lead_tick_dat  (lead_tick_dat),
    .trail_tick_rsp (trail_tick_rsp),
    .trail_tick_dat (trail_tick_dat),
    .ticks          (ticks),
    .scan_index     (scan_index),
    .scan_state     (scan_state),
    .scan_channel   (scan_channel),
    .scan_stamp     (scan_stamp),
    .probe_index    (probe_index),
    .probe_hit      (probe_hit),
    .update_en      ({alloc_en, pair_en, free_en[1:0]}),
    .update_index   ({alloc_index, pair_index, free_index[1], free_index[0]}),
    .free_en        (free_en[2]),
    .free_index     (free_index[2]),
    .cause_timeout  (cause_timeout)
  );

  // Pick the read addresses. A trailing DAT port register owns the line read port, unless it has the index of
  // the leading one, whose line is written on the same edge.
  assign table_read = pair_en || fetch;
  assign table_read_index = pair_en ? pair_index : fetch_index;
  assign trail_line_read = trail_dat_valid
                           && !(lead_dat_flit[DAT_TXNID_LSB +: INDEX_W] == trail_dat_flit[DAT_TXNID_LSB +: INDEX_W]);
  assign line_read = trail_line_read || bypass_line_read || fetch_line;
  always_comb begin
    if (trail_line_read) begin
      line_read_index = trail_dat_flit[DAT_TXNID_LSB +: INDEX_W];
    end else if (bypass_line_read) begin
      line_read_index = pair_index;
    end else begin
      line_read_index = fetch_index;
    end
  end

  // A ready readout yields the payload read port to a later arrival
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(pair_en && fetch));

  // The owner of the line read port owns the slot too, so only one reader asks
  assert property (@(posedge clk) disable iff (!rst_sync_n) $onehot0({trail_line_read, bypass_line_read, fetch_line}));

  // Keep a snoop data pair's trailing word and CRC for the read that its own write would meet
  lsc_icg u_icg_write (
    .clk     (clk),
    .en      (pair_write),
    .test_en (test_en),
    .gclk    (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    write_word <= payload_data;
    write_crc <= crc_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_hit <= 1'b0;
    end else begin
      write_hit <= pair_write;
    end
  end

  // Payload macro: RSP flit, or DAT header with the folded byte enables
  lsc_mem_collar #(
    .DEPTH (MACRO_DEPTH),
    .AW    (MACRO_AW)
  ) u_payload (
    .clk       (clk),
    .bist_mode (bist_mode),
    .bist_cmd  (bist_cmd),
    .fail      (bist_fail_vec[0]),
    .wr_en     (payload_write),
    .wr_addr   (MACRO_AW'(alloc_index)),
    .wr_data   (payload_data),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (table_read),
    .rd_addr   (MACRO_AW'(table_read_index)),
    .rd_data   (payload_rd_data)
  );

  // Input CRC macro: leading half [31:0], trailing half [63:32]
  lsc_mem_collar #(
    .DEPTH (MACRO_DEPTH),
    .AW    (MACRO_AW)
  ) u_crc (
    .clk       (clk),
    .bist_mode (bist_mode),
    .bist_cmd  (bist_cmd),
    .fail      (bist_fail_vec[1]),
    .wr_en     (crc_write),
    .wr_addr   (MACRO_AW'(alloc_index)),
    .wr_data   (crc_data),
    .wr_mask   (crc_mask),
    .rd_en     (table_read),
    .rd_addr   (MACRO_AW'(table_read_index)),
    .rd_data   (crc_rd_data)
  );

  // Line buffer, written by every leading snoop DAT from its port register
  for (genvar m = 0; m < 8; m++) begin : g_line
    lsc_mem_collar #(
      .DEPTH (MACRO_DEPTH),
      .AW    (MACRO_AW)
    ) u_line (
      .clk       (clk),
      .bist_mode (bist_mode),
      .bist_cmd  (bist_cmd),
      .fail      (bist_fail_vec[2 + m]),
      .wr_en     (lead_dat_valid),
      .wr_addr   (MACRO_AW'(lead_dat_flit[DAT_TXNID_LSB +: INDEX_W])),
      .wr_data   (lead_dat_flit[64 * m +: 64]),
      .wr_mask   ({64{1'b1}}),
      .rd_en     (line_read),
      .rd_addr   (MACRO_AW'(line_read_index)),
      .rd_data   (line_rd_data[64 * m +: 64])
    );
  end

endmodule
