// Hacksaw-LSC lockstep comparator
module hacksaw_lsc
  import lsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  // Leading copy
  input  logic              lead_req_flitv,
  input  logic [REQ_W-1:0]  lead_req_flit,
  input  logic              lead_rsp_flitv,
  input  logic [RSP_W-1:0]  lead_rsp_flit,
  input  logic              lead_dat_flitv,
  input  logic [DAT_W-1:0]  lead_dat_flit,
  input  logic              lead_linkactivereq,
  output logic              lead_req_lcrdv,
  output logic              lead_rsp_lcrdv,
  output logic              lead_dat_lcrdv,
  output logic              lead_linkactiveack,

  // Trailing copy
  input  logic              trail_req_flitv,
  input  logic [REQ_W-1:0]  trail_req_flit,
  input  logic              trail_rsp_flitv,
  input  logic [RSP_W-1:0]  trail_rsp_flit,
  input  logic              trail_dat_flitv,
  input  logic [DAT_W-1:0]  trail_dat_flit,
  input  logic              trail_linkactivereq,
  output logic              trail_req_lcrdv,
  output logic              trail_rsp_lcrdv,
  output logic              trail_dat_lcrdv,
  output logic              trail_linkactiveack,

  // Outbound CHI port
  output logic              out_req_flitv,
  output logic [REQ_W-1:0]  out_req_flit,
  output logic              out_rsp_flitv,
  output logic [RSP_W-1:0]  out_rsp_flit,
  output logic              out_dat_flitv,
  output logic [DAT_W-1:0]  out_dat_flit,
  output logic              out_linkactivereq,
  input  logic              out_req_lcrdv,
  input  logic              out_rsp_lcrdv,
  input  logic              out_dat_lcrdv,
  input  logic              out_linkactiveack,

  // Fill bus
  input  logic [FILL_W-1:0] fill_in,
  output logic [FILL_W-1:0] fill_out,

  // AHB-Lite
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  // Safety
  output logic              fault,

  // Test and BIST
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [39:0]       scan_in,
  output logic [39:0]       scan_out,
  input  logic              bist_mode,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail
);

  logic                     rst_sync_n;
  logic                     test_en;
  logic                     link_enable;
  logic                     quiet;

  // Control word
  logic [FAULT_CAUSES-1:0]  fault_mask;
  logic [11:0]              skew_limit;
  logic [11:0]              snoop_timeout;
  logic                     ctrl_loaded;
  logic [FAULT_CAUSES-1:0]  clear_pulse;

  // Leading port
  logic [2:0]               lead_allow;
  logic [2:0]               lead_grant;
  logic [3:0]               lead_req_outstanding;
  logic [3:0]               lead_rsp_outstanding;
  logic [3:0]               lead_dat_outstanding;
  logic                     lead_req_valid;
  logic                     lead_req_ordered;
  logic [REQ_W-1:0]         lead_req_data;
  logic                     lead_rsp_valid;
  logic                     lead_rsp_snoop;
  logic [RSP_W-1:0]         lead_rsp_data;
  logic                     lead_dat_valid;
  logic                     lead_dat_ordered;
  logic                     lead_dat_snoop;
  logic [DAT_W-1:0]         lead_dat_data;
  logic                     lead_protocol_error;
  logic [2:0]               lead_tick;
  logic [2:0]               lead_stall_tick;

  // Trailing port
  logic [2:0]               trail_allow;
  logic [2:0]               trail_grant;
  logic [3:0]               trail_req_outstanding;
  logic [3:0]               trail_rsp_outstanding;
  logic [3:0]               trail_dat_outstanding;
  logic                     trail_req_valid;
  logic                     trail_req_ordered;
  logic [REQ_W-1:0]         trail_req_data;
  logic                     trail_rsp_valid;
  logic                     trail_rsp_snoop;
  logic [RSP_W-1:0]         trail_rsp_data;
  logic                     trail_dat_valid;
  logic                     trail_dat_ordered;
  logic                     trail_dat_snoop;
  logic [DAT_W-1:0]         trail_dat_data;
  logic                     trail_protocol_error;
  logic [2:0]               trail_tick;
  logic [2:0]               trail_stall_tick;

  // Ordered paths
  logic                     req_result_token;
  logic                     req_result_ordered;
  logic                     req_result_pass;
  logic [REQ_W-1:0]         req_result_data;
  logic                     req_cause_mismatch;
  logic                     req_cause_watchdog;
  logic                     req_cause_trail_ahead;
  logic [7:0]               req_max_occupancy;
  logic                     dat_result_token;
  logic                     dat_result_ordered;
  logic                     dat_result_pass;
  logic [DAT_W-1:0]         dat_result_data;
  logic                     dat_cause_mismatch;
  logic                     dat_cause_watchdog;
  logic                     dat_cause_trail_ahead;
  logic [7:0]               dat_max_occupancy;
  logic [7:0]               max_skew;

  // Snoop table
  logic [31:0]              lead_dat_crc;
  logic [31:0]              trail_dat_crc;
  logic [LINE_W-1:0]        buf_line;
  logic [31:0]              buf_crc;
  logic [3:0]               pool_rsp;
  logic [3:0]               pool_dat;
  logic                     snp_rsp_valid;
  logic [RSP_W-1:0]         snp_rsp_flit;
  logic                     snp_rsp_pool;
  logic                     snp_dat_valid;
  logic [DAT_W-1:0]         snp_dat_flit;
  logic                     snp_dat_pool;
  logic                     snp_return_rsp;
  logic                     snp_return_dat;
  logic                     snp_ready_waiting;
  logic [4:0]               lead_rsp_queue_free;
  logic                     snp_cause_header;
  logic                     snp_cause_crc_copies;
  logic                     snp_cause_crc_readout;
  logic                     snp_cause_timeout;
  logic                     snp_cause_collision;

  // Faults and BIST
  logic [FAULT_CAUSES-1:0]  cause;
  logic [FAULT_CAUSES-1:0]  sticky;
  logic [15:0]              fault_count;
  logic [BIST_CMD_W-1:0]    bist_cmd;
  logic [MACROS-1:0]        bist_fail_vec;
  logic                     cause_bist;
  logic [2:0]               unused_crc_scan;
  logic                     unused_scan_in;
  logic                     unused_port;

  // Synchronize the core reset
  lsc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // Open every clock gate in test and shift
  assign test_en = test_mode | scan_en;

  // Hold the links until the control word arrives, and in BIST
  assign link_enable = ctrl_loaded & !bist_mode;
  assign quiet = fault;

  // Register both copies' ports
  assign lead_allow[1] = {1'b0, lead_rsp_outstanding} < lead_rsp_queue_free;

  lsc_copy_port u_lead_port (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .test_en         (test_en),
    .link_enable     (link_enable),
    .req_flitv       (lead_req_flitv),
    .req_flit        (lead_req_flit),
    .rsp_flitv       (lead_rsp_flitv),
    .rsp_flit        (lead_rsp_flit),
    .dat_flitv       (lead_dat_flitv),
    .dat_flit        (lead_dat_flit),
    .linkactivereq   (lead_linkactivereq),
    .req_lcrdv       (lead_req_lcrdv),
    .rsp_lcrdv       (lead_rsp_lcrdv),
    .dat_lcrdv       (lead_dat_lcrdv),
    .linkactiveack   (lead_linkactiveack),
    .grant_allow     (lead_allow),
    .grant           (lead_grant),
    .req_outstanding (lead_req_outstanding),
    .rsp_outstanding (lead_rsp_outstanding),
    .dat_outstanding (lead_dat_outstanding),
    .req_valid       (lead_req_valid),
    .req_ordered     (lead_req_ordered),
    .req_data        (lead_req_data),
    .rsp_valid       (lead_rsp_valid),
    .rsp_snoop       (lead_rsp_snoop),
    .rsp_data        (lead_rsp_data),
    .dat_valid       (lead_dat_valid),
    .dat_ordered     (lead_dat_ordered),
    .dat_snoop       (lead_dat_snoop),
    .dat_data        (lead_dat_data),
    .protocol_error  (lead_protocol_error),
    .tick            (lead_tick),
    .stall_tick      (lead_stall_tick)
  );

  lsc_copy_port u_trail_port (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .test_en         (test_en),
    .link_enable     (link_enable),
    .req_flitv       (trail_req_flitv),
    .req_flit        (trail_req_flit),
    .rsp_flitv       (trail_rsp_flitv),
    .rsp_flit        (trail_rsp_flit),
    .dat_flitv       (trail_dat_flitv),
    .dat_flit        (trail_dat_flit),
    .linkactivereq   (trail_linkactivereq),
    .req_lcrdv       (trail_req_lcrdv),
    .rsp_lcrdv       (trail_rsp_lcrdv),
    .dat_lcrdv       (trail_dat_lcrdv),
    .linkactiveack   (trail_linkactiveack),
    .grant_allow     (trail_allow),
    .grant           (trail_grant),
    .req_outstanding (trail_req_outstanding),
    .rsp_outstanding (trail_rsp_outstanding),
    .dat_outstanding (trail_dat_outstanding),
    .req_valid       (trail_req_valid),
    .req_ordered     (trail_req_ordered),
    .req_data        (trail_req_data),
    .rsp_valid       (trail_rsp_valid),
    .rsp_snoop       (trail_rsp_snoop),
    .rsp_data        (trail_rsp_data),
    .dat_valid       (trail_dat_valid),
    .dat_ordered     (trail_dat_ordered),
    .dat_snoop       (trail_dat_snoop),
    .dat_data        (trail_dat_data),
    .protocol_error  (trail_protocol_error),
    .tick            (trail_tick),
    .stall_tick      (trail_stall_tick)
  );

  // Compare REQ flits in order
  lsc_ordered #(
    .WIDTH       (REQ_W),
    .MACRO_COUNT (REQ_MACROS)
  ) u_req_ordered (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_en           (test_en),
    .quiet             (quiet),
    .skew_limit        (skew_limit),
    .lead_ordered      (lead_req_ordered),
    .lead_data         (lead_req_data),
    .lead_outstanding  (lead_req_outstanding),
    .lead_allow        (lead_allow[0]),
    .trail_token       (trail_req_valid),
    .trail_ordered     (trail_req_ordered),
    .trail_data        (trail_req_data),
    .trail_stall_tick  (trail_stall_tick[0]),
    .result_token      (req_result_token),
    .result_ordered    (req_result_ordered),
    .result_pass       (req_result_pass),
    .result_data       (req_result_data),
    .cause_mismatch    (req_cause_mismatch),
    .cause_watchdog    (req_cause_watchdog),
    .cause_trail_ahead (req_cause_trail_ahead),
    .max_occupancy     (req_max_occupancy),
    .bist_mode         (bist_mode),
    .bist_cmd          (bist_cmd),
    .bist_fail_vec     (bist_fail_vec[REQ_MACROS-1:0])
  );

  // Compare write data in order
  lsc_ordered #(
    .WIDTH       (DAT_W),
    .MACRO_COUNT (DAT_MACROS)
  ) u_dat_ordered (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_en           (test_en),
    .quiet             (quiet),
    .skew_limit        (skew_limit),
    .lead_ordered      (lead_dat_ordered),
    .lead_data         (lead_dat_data),
    .lead_outstanding  (lead_dat_outstanding),
    .lead_allow        (lead_allow[2]),
    .trail_token       (trail_dat_valid & !trail_dat_snoop),
    .trail_ordered     (trail_dat_ordered),
    .trail_data        (trail_dat_data),
    .trail_stall_tick  (trail_stall_tick[2]),
    .result_token      (dat_result_token),
    .result_ordered    (dat_result_ordered),
    .result_pass       (dat_result_pass),
    .result_data       (dat_result_data),
    .cause_mismatch    (dat_cause_mismatch),
    .cause_watchdog    (dat_cause_watchdog),
    .cause_trail_ahead (dat_cause_trail_ahead),
    .max_occupancy     (dat_max_occupancy),
    .bist_mode         (bist_mode),
    .bist_cmd          (bist_cmd),
    .bist_fail_vec     (bist_fail_vec[REQ_MACROS +: DAT_MACROS])
  );

  // Track the largest skew on either channel
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      max_skew <= '0;
    end else if (req_max_occupancy > dat_max_occupancy) begin
      max_skew <= req_max_occupancy;
    end else begin
      max_skew <= dat_max_occupancy;
    end
  end

  // Take the input CRCs of snoop data
  lsc_crc u_crc_lead (
    .clk      (clk),
    .data     (lead_dat_data[LINE_W-1:0]),
    .crc      (lead_dat_crc),
    .scan_en  (scan_en),
    .scan_in  (1'b0),
    .scan_out (unused_crc_scan[0])
  );

  lsc_crc u_crc_trail (
    .clk      (clk),
    .data     (trail_dat_data[LINE_W-1:0]),
    .crc      (trail_dat_crc),
    .scan_en  (scan_en),
    .scan_in  (1'b0),
    .scan_out (unused_crc_scan[1])
  );

  // Pair the snoop responses
  lsc_snoop u_snoop (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .snoop_timeout       (snoop_timeout),
    .quiet               (quiet),
    .lead_rsp_valid      (lead_rsp_snoop),
    .lead_rsp_flit       (lead_rsp_data),
    .lead_dat_valid      (lead_dat_snoop),
    .lead_dat_flit       (lead_dat_data),
    .lead_dat_crc        (lead_dat_crc),
    .trail_rsp_valid     (trail_rsp_snoop),
    .trail_rsp_flit      (trail_rsp_data),
    .trail_dat_valid     (trail_dat_snoop),
    .trail_dat_flit      (trail_dat_data),
    .trail_dat_crc       (trail_dat_crc),
    .lead_tick_rsp       (lead_tick[1]),
    .lead_tick_dat       (lead_tick[2]),
    .trail_tick_rsp      (trail_tick[1]),
    .trail_tick_dat      (trail_tick[2]),
    .buf_line            (buf_line),
    .buf_crc             (buf_crc),
    .dat_ordered_p1      (trail_dat_ordered),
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
    .cause_header        (snp_cause_header),
    .cause_crc_copies    (snp_cause_crc_copies),
    .cause_crc_readout   (snp_cause_crc_readout),
    .cause_timeout       (snp_cause_timeout),
    .cause_collision     (snp_cause_collision),
    .bist_mode           (bist_mode),
    .bist_cmd            (bist_cmd),
    .bist_fail_vec       (bist_fail_vec[REQ_MACROS + DAT_MACROS +: SNOOP_MACROS])
  );

  // Check the buffered line on readout
  lsc_crc u_crc_buf (
    .clk      (clk),
    .data     (buf_line),
    .crc      (buf_crc),
    .scan_en  (scan_en),
    .scan_in  (1'b0),
    .scan_out (unused_crc_scan[2])
  );

  // Drive the outbound port
  lsc_outbound u_outbound (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_en           (test_en),
    .quiet             (quiet),
    .link_enable       (link_enable),
    .out_req_flitv     (out_req_flitv),
    .out_req_flit      (out_req_flit),
    .out_rsp_flitv     (out_rsp_flitv),
    .out_rsp_flit      (out_rsp_flit),
    .out_dat_flitv     (out_dat_flitv),
    .out_dat_flit      (out_dat_flit),
    .out_linkactivereq (out_linkactivereq),
    .out_req_lcrdv     (out_req_lcrdv),
    .out_rsp_lcrdv     (out_rsp_lcrdv),
    .out_dat_lcrdv     (out_dat_lcrdv),
    .out_linkactiveack (out_linkactiveack),
    .req_token         (req_result_token),
    .req_ordered       (req_result_ordered),
    .req_pass          (req_result_pass),
    .req_data          (req_result_data),
    .dat_token         (dat_result_token),
    .dat_ordered       (dat_result_ordered),
    .dat_pass          (dat_result_pass),
    .dat_data          (dat_result_data),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_flit      (snp_rsp_flit),
    .snp_rsp_pool      (snp_rsp_pool),
    .snp_dat_valid     (snp_dat_valid),
    .snp_dat_flit      (snp_dat_flit),
    .snp_dat_pool      (snp_dat_pool),
    .snp_return_rsp    (snp_return_rsp),
    .snp_return_dat    (snp_return_dat),
    .snp_ready_waiting (snp_ready_waiting),
    .trail_rsp_return  (trail_rsp_valid & !trail_rsp_snoop),
    .trail_valid       ({trail_dat_valid, trail_rsp_valid, trail_req_valid}),
    .trail_grant       (trail_grant),
    .trail_allow       (trail_allow),
    .pool_rsp          (pool_rsp),
    .pool_dat          (pool_dat)
  );

  // Register the fill bus
  lsc_fill u_fill (
    .clk      (clk),
    .fill_in  (fill_in),
    .fill_out (fill_out)
  );

  // Collect the fault causes
  always_comb begin
    cause = '0;
    cause[CAUSE_REQ_MISMATCH] = req_cause_mismatch;
    cause[CAUSE_DAT_MISMATCH] = dat_cause_mismatch;
    cause[CAUSE_SNOOP_HEADER] = snp_cause_header;
    cause[CAUSE_CRC_COPIES] = snp_cause_crc_copies;
    cause[CAUSE_CRC_READOUT] = snp_cause_crc_readout;
    cause[CAUSE_SNOOP_TIMEOUT] = snp_cause_timeout;
    cause[CAUSE_COLLISION] = snp_cause_collision;
    cause[CAUSE_SKEW_WATCHDOG] = req_cause_watchdog | dat_cause_watchdog;
    cause[CAUSE_TRAIL_AHEAD] = req_cause_trail_ahead | dat_cause_trail_ahead;
    cause[CAUSE_PROTOCOL] = lead_protocol_error | trail_protocol_error;
    cause[CAUSE_BIST] = cause_bist;
  end

  lsc_fault u_fault (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .cause       (cause),
    .mask        (fault_mask),
    .clear       (clear_pulse),
    .sticky      (sticky),
    .fault       (fault),
    .fault_count (fault_count)
  );

  // Keep the registers and their crossings
  lsc_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fault_mask    (fault_mask),
    .skew_limit    (skew_limit),
    .snoop_timeout (snoop_timeout),
    .ctrl_loaded   (ctrl_loaded),
    .clear_pulse   (clear_pulse),
    .sticky        (sticky),
    .fault         (fault),
    .fault_count   (fault_count),
    .max_skew      (max_skew),
    .bist_done     (bist_done),
    .bist_any_fail (bist_fail),
    .bist_fail_vec (bist_fail_vec)
  );

  // Run memory BIST
  lsc_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_cmd      (bist_cmd),
    .bist_fail_vec (bist_fail_vec),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .cause_bist    (cause_bist)
  );

  // Fold the port outputs that one copy leaves open
  assign unused_port = ^{lead_grant, lead_req_valid, lead_rsp_valid, lead_dat_valid, lead_tick[0], lead_stall_tick,
                         trail_req_outstanding, trail_rsp_outstanding, trail_dat_outstanding, trail_tick[0],
                         trail_stall_tick[1]};

  // Tie off the scan outputs, because the chains are stitched after synthesis.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
