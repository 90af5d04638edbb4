// Outbound port, credit pools and trailing credit forwarding
module lsc_outbound
  import lsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_en,
  input  logic             quiet,
  input  logic             link_enable,

  // Outbound pins
  output logic             out_req_flitv,
  output logic [REQ_W-1:0] out_req_flit,
  output logic             out_rsp_flitv,
  output logic [RSP_W-1:0] out_rsp_flit,
  output logic             out_dat_flitv,
  output logic [DAT_W-1:0] out_dat_flit,
  output logic             out_linkactivereq,
  input  logic             out_req_lcrdv,
  input  logic             out_rsp_lcrdv,
  input  logic             out_dat_lcrdv,
  input  logic             out_linkactiveack,

  // Ordered results at T5
  input  logic             req_token,
  input  logic             req_ordered,
  input  logic             req_pass,
  input  logic [REQ_W-1:0] req_data,
  input  logic             dat_token,
  input  logic             dat_ordered,
  input  logic             dat_pass,
  input  logic [DAT_W-1:0] dat_data,

  // Snoop responses
  input  logic             snp_rsp_valid,
  input  logic [RSP_W-1:0] snp_rsp_flit,
  input  logic             snp_rsp_pool,
  input  logic             snp_dat_valid,
  input  logic [DAT_W-1:0] snp_dat_flit,
  input  logic             snp_dat_pool,
  input  logic             snp_return_rsp,
  input  logic             snp_return_dat,
  input  logic             snp_ready_waiting,

  // Trailing copy, {dat, rsp, req}
  input  logic             trail_rsp_return,
  input  logic [2:0]       trail_valid,
  input  logic [2:0]       trail_grant,
  output logic [2:0]       trail_allow,
  output logic [3:0]       pool_rsp,
  output logic [3:0]       pool_dat
);

  logic       run;
  logic [2:0] received;
  logic [2:0] sent;
  logic [3:0] pool_req;
  logic       req_send;
  logic       rsp_send;
  logic       dat_ordered_send;
  logic       dat_snoop_send;
  logic       dat_send;
  logic       req_return;
  logic       rsp_return;
  logic       dat_return;
  logic       rsp_take;
  logic       dat_take;
  logic       dat_snoop_return;
  logic [3:0] req_pool_kept;
  logic [3:0] rsp_pool_kept;
  logic [3:0] dat_pool_kept;
  logic       req_clk;
  logic       rsp_clk;
  logic       dat_clk;
  logic [4:0] credits [3];
  logic [4:0] trail_held [3];

  // Request the outbound link
  lsc_link_tx u_link (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .enable        (link_enable),
    .linkactiveack (out_linkactiveack),
    .linkactivereq (out_linkactivereq),
    .run           (run)
  );

  assign received = {out_dat_lcrdv, out_rsp_lcrdv, out_req_lcrdv} & {3{run}};

  // Decide each slot, where an ordered DAT flit owns its own
  assign req_send = req_ordered & req_pass & !quiet;
  assign rsp_send = snp_rsp_valid & !quiet;
  assign dat_ordered_send = dat_ordered & dat_pass & !quiet;
  assign dat_snoop_send = snp_dat_valid & !dat_ordered & !quiet;
  assign dat_send = dat_ordered_send | dat_snoop_send;

  // Load the outbound registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_req_flitv <= 1'b0;
      out_rsp_flitv <= 1'b0;
      out_dat_flitv <= 1'b0;
    end else begin
      out_req_flitv <= req_send;
      out_rsp_flitv <= rsp_send;
      out_dat_flitv <= dat_send;
    end
  end

  lsc_icg u_req_icg (
    .clk     (clk),
    .en      (req_send),
    .test_en (test_en),
    .gclk    (req_clk)
  );

  lsc_icg u_rsp_icg (
    .clk     (clk),
    .en      (rsp_send),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  lsc_icg u_dat_icg (
    .clk     (clk),
    .en      (dat_send),
    .test_en (test_en),
    .gclk    (dat_clk)
  );

  always_ff @(posedge req_clk) begin
    out_req_flit <= req_data;
  end

  always_ff @(posedge rsp_clk) begin
    out_rsp_flit <= snp_rsp_flit;
  end

  always_ff @(posedge dat_clk) begin
    out_dat_flit <= dat_ordered ? dat_data : snp_dat_flit;
  end

  // Return the credit of every trailing flit that lost its slot
  assign req_return = req_token & !req_send;
  assign rsp_return = snp_rsp_valid & !snp_rsp_pool & !rsp_send;
  assign dat_return = dat_token & !dat_ordered_send;
  assign dat_snoop_return = snp_dat_valid & !snp_dat_pool & !dat_snoop_send;

  // Take a pool credit for a ready entry
  assign rsp_take = rsp_send & snp_rsp_pool;
  assign dat_take = dat_snoop_send & snp_dat_pool;

  // Add up the pool changes other than forwarding
  assign req_pool_kept = pool_req + 4'(received[0]) + 4'(req_return);
  assign rsp_pool_kept = pool_rsp + 4'(received[1]) + 4'(rsp_return) + 4'(snp_return_rsp) + 4'(trail_rsp_return)
                       - 4'(rsp_take);
  assign dat_pool_kept = pool_dat + 4'(received[2]) + 4'(dat_return) + 4'(snp_return_dat) + 4'(dat_snoop_return)
                       - 4'(dat_take);

  // The grant carries the trailing copy's link request from its pin, so it only selects the result.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pool_req <= 4'd0;
      pool_rsp <= 4'd0;
      pool_dat <= 4'd0;
    end else begin
      pool_req <= trail_grant[0] ? req_pool_kept - 4'd1 : req_pool_kept;
      pool_rsp <= trail_grant[1] ? rsp_pool_kept - 4'd1 : rsp_pool_kept;
      pool_dat <= trail_grant[2] ? dat_pool_kept - 4'd1 : dat_pool_kept;
    end
  end

  // Forward credits, keeping one RSP and one DAT credit for ready entries
  assign trail_allow[0] = pool_req != 4'd0;
  assign trail_allow[1] = (pool_rsp > 4'd1) & !snp_ready_waiting;
  assign trail_allow[2] = (pool_dat > 4'd1) & !snp_ready_waiting;

  // Count credits for the assertions below
  assign sent = {dat_send, rsp_send, req_send};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int c = 0; c < 3; c++) begin
        credits[c] <= '0;
        trail_held[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        credits[c] <= credits[c] + 5'(received[c]) - 5'(sent[c]);
        trail_held[c] <= trail_held[c] + 5'(trail_grant[c]) - 5'(trail_valid[c]);
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_check
    no_flit_without_credit : assert property (@(posedge clk) disable iff (!rst_sync_n)
      sent[c] |-> credits[c] != 5'd0);

    trailing_credit_limit : assert property (@(posedge clk) disable iff (!rst_sync_n)
      trail_held[c] <= 5'(CREDIT_MAX));
  end

  snoop_slot_free : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(snp_dat_valid && !snp_dat_pool && dat_ordered));

endmodule
