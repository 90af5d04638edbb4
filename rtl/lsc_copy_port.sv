// Port registers and credits of one copy
module lsc_copy_port
  import lsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_en,
  input  logic             link_enable,

  // Copy pins
  input  logic             req_flitv,
  input  logic [REQ_W-1:0] req_flit,
  input  logic             rsp_flitv,
  input  logic [RSP_W-1:0] rsp_flit,
  input  logic             dat_flitv,
  input  logic [DAT_W-1:0] dat_flit,
  input  logic             linkactivereq,
  output logic             req_lcrdv,
  output logic             rsp_lcrdv,
  output logic             dat_lcrdv,
  output logic             linkactiveack,

  // Credit grants, {dat, rsp, req}
  input  logic [2:0]       grant_allow,
  output logic [2:0]       grant,
  output logic [3:0]       req_outstanding,
  output logic [3:0]       rsp_outstanding,
  output logic [3:0]       dat_outstanding,

  // Port registers
  output logic             req_valid,
  output logic             req_ordered,
  output logic [REQ_W-1:0] req_data,
  output logic             rsp_valid,
  output logic             rsp_snoop,
  output logic [RSP_W-1:0] rsp_data,
  output logic             dat_valid,
  output logic             dat_ordered,
  output logic             dat_snoop,
  output logic [DAT_W-1:0] dat_data,
  output logic             protocol_error,

  // Progress ticks, {dat, rsp, req}
  output logic [2:0]       tick,
  output logic [2:0]       stall_tick
);

  logic                    run;
  logic                    credits_clear;
  logic [2:0]              flitv;
  logic [2:0]              accepted;
  logic [2:0]              unexpected;
  logic [2:0]              lcrdv;
  logic [REQ_OPCODE_W-1:0] req_opcode;
  logic [RSP_OPCODE_W-1:0] rsp_opcode;
  logic [DAT_OPCODE_W-1:0] dat_opcode;
  logic                    dat_be_full;
  logic                    rsp_bad;
  logic                    dat_bad;
  logic                    req_clk;
  logic                    rsp_clk;
  logic                    dat_clk;

  // Run the link handshake
  assign credits_clear = (req_outstanding == 4'd0) & (rsp_outstanding == 4'd0) & (dat_outstanding == 4'd0);

  lsc_link_rx u_link (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .linkactivereq (linkactivereq),
    .enable        (link_enable),
    .credits_clear (credits_clear),
    .linkactiveack (linkactiveack),
    .run           (run)
  );

  // Count credits per channel
  assign flitv = {dat_flitv, rsp_flitv, req_flitv};

  lsc_credit_rx u_req_credit (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .run           (run),
    .allow         (grant_allow[0]),
    .flitv         (flitv[0]),
    .credit_return (req_opcode == REQ_LCRD_RETURN),
    .linkactiveack (linkactiveack),
    .accepted      (accepted[0]),
    .unexpected    (unexpected[0]),
    .grant         (grant[0]),
    .lcrdv         (lcrdv[0]),
    .outstanding   (req_outstanding),
    .tick          (tick[0]),
    .stall_tick    (stall_tick[0])
  );

  lsc_credit_rx u_rsp_credit (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .run           (run),
    .allow         (grant_allow[1]),
    .flitv         (flitv[1]),
    .credit_return (rsp_opcode == RSP_LCRD_RETURN),
    .linkactiveack (linkactiveack),
    .accepted      (accepted[1]),
    .unexpected    (unexpected[1]),
    .grant         (grant[1]),
    .lcrdv         (lcrdv[1]),
    .outstanding   (rsp_outstanding),
    .tick          (tick[1]),
    .stall_tick    (stall_tick[1])
  );

  lsc_credit_rx u_dat_credit (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .run           (run),
    .allow         (grant_allow[2]),
    .flitv         (flitv[2]),
    .credit_return (dat_opcode == DAT_LCRD_RETURN),
    .linkactiveack (linkactiveack),
    .accepted      (accepted[2]),
    .unexpected    (unexpected[2]),
    .grant         (grant[2]),
    .lcrdv         (lcrdv[2]),
    .outstanding   (dat_outstanding),
    .tick          (tick[2]),
    .stall_tick    (stall_tick[2])
  );

  assign req_lcrdv = lcrdv[0];
  assign rsp_lcrdv = lcrdv[1];
  assign dat_lcrdv = lcrdv[2];

  // Decode opcodes at the pins
  assign req_opcode = req_flit[REQ_OPCODE_LSB +: REQ_OPCODE_W];
  assign rsp_opcode = rsp_flit[RSP_OPCODE_LSB +: RSP_OPCODE_W];
  assign dat_opcode = dat_flit[DAT_OPCODE_LSB +: DAT_OPCODE_W];
  assign dat_be_full = &dat_flit[DAT_BE_LSB +: BE_W];

  assign rsp_bad = (rsp_opcode != RSP_LCRD_RETURN) & (rsp_opcode != RSP_SNP_RESP);
  assign dat_bad = ((dat_opcode == DAT_SNP_RESP_DATA) & !dat_be_full)
                 | ((dat_opcode != DAT_LCRD_RETURN) & (dat_opcode != DAT_SNP_RESP_DATA)
                    & (dat_opcode != DAT_COPYBACK_WR) & (dat_opcode != DAT_NONCOPYBACK_WR));

  // Register the flit classes
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_valid <= 1'b0;
      req_ordered <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_snoop <= 1'b0;
      dat_valid <= 1'b0;
      dat_ordered <= 1'b0;
      dat_snoop <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      req_valid <= accepted[0];
      req_ordered <= accepted[0] & (req_opcode != REQ_LCRD_RETURN);
      rsp_valid <= accepted[1];
      rsp_snoop <= accepted[1] & (rsp_opcode == RSP_SNP_RESP);
      dat_valid <= accepted[2];
      dat_ordered <= accepted[2] & ((dat_opcode == DAT_COPYBACK_WR) | (dat_opcode == DAT_NONCOPYBACK_WR));
      dat_snoop <= accepted[2] & (dat_opcode == DAT_SNP_RESP_DATA) & dat_be_full;
      protocol_error <= (|unexpected) | (accepted[1] & rsp_bad) | (accepted[2] & dat_bad);
    end
  end

  // Capture flit data on flitv
  lsc_icg u_req_icg (
    .clk     (clk),
    .en      (req_flitv),
    .test_en (test_en),
    .gclk    (req_clk)
  );

  lsc_icg u_rsp_icg (
    .clk     (clk),
    .en      (rsp_flitv),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  lsc_icg u_dat_icg (
    .clk     (clk),
    .en      (dat_flitv),
    .test_en (test_en),
    .gclk    (dat_clk)
  );

  always_ff @(posedge req_clk) begin
    req_data <= req_flit;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data <= rsp_flit;
  end

  always_ff @(posedge dat_clk) begin
    dat_data <= dat_flit;
  end

endmodule
