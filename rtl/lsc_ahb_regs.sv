// AHB-Lite register block
module lsc_ahb_regs
  import lsc_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  // Every transfer is taken as a single 32-bit word.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  output logic [FAULT_CAUSES-1:0] fault_mask,
  output logic [11:0]             skew_limit,
  output logic [11:0]             snoop_timeout,
  output logic                    ctrl_loaded,
  output logic [FAULT_CAUSES-1:0] clear_pulse,
  input  logic [FAULT_CAUSES-1:0] sticky,
  input  logic                    fault,
  input  logic [15:0]             fault_count,
  input  logic [7:0]              max_skew,
  input  logic                    bist_done,
  input  logic                    bist_any_fail,
  input  logic [MACROS-1:0]       bist_fail_vec
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;
  localparam int CTRL_W = FAULT_CAUSES + 24;
  localparam int STATUS_W = FAULT_CAUSES + 1 + 16 + 8 + 2 + MACROS;
  localparam logic [CTRL_W-1:0] CTRL_DEFAULT = {{FAULT_CAUSES{1'b0}}, SKEW_LIMIT_DEFAULT, SNOOP_TIMEOUT_DEFAULT};

  // Word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_SKEW_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_SNOOP_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDR_FAULT_STATUS = 10'h004;
  localparam logic [9:0] ADDR_FAULT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_MAX_SKEW = 10'h006;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h007;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h008;

  logic                    test_en;
  logic                    transfer;
  logic                    read_transfer;
  logic                    write_phase;
  logic [9:0]              write_word;
  logic                    write_ctrl;
  logic                    write_skew_limit;
  logic                    write_snoop_timeout;
  logic                    write_status;
  logic [FAULT_CAUSES-1:0] write_clear;

  logic [FAULT_CAUSES-1:0] reg_mask;
  logic [11:0]             reg_skew_limit;
  logic [11:0]             reg_snoop_timeout;
  logic [FAULT_CAUSES-1:0] reg_mask_next;
  logic [11:0]             reg_skew_limit_next;
  logic [11:0]             reg_snoop_timeout_next;
  logic [31:0]             read_value;

  logic                    loaded_sync;
  logic                    ctrl_pending;
  logic                    ctrl_ready;
  logic                    ctrl_load;
  logic [CTRL_W-1:0]       ctrl_bus;

  logic [FAULT_CAUSES-1:0] clear_pending;
  logic                    clear_ready;
  logic                    clear_launch;
  logic                    clear_load;
  logic [FAULT_CAUSES-1:0] clear_bus;

  logic [STATUS_W-1:0]     status_word;
  logic                    status_load;
  logic [STATUS_W-1:0]     status_bus;

  logic [FAULT_CAUSES-1:0] mirror_sticky;
  logic                    mirror_fault;
  logic [15:0]             mirror_count;
  logic [7:0]              mirror_max_skew;
  logic                    mirror_bist_done;
  logic                    mirror_bist_any_fail;
  logic [MACROS-1:0]       mirror_bist_fail_vec;
  logic [FAULT_CAUSES-1:0] mirror_sticky_next;
  logic [FAULT_CAUSES-1:0] clear_hold;
  logic [1:0]              hold_stage;
  logic [FAULT_CAUSES-1:0] stale_mask;

  assign test_en = test_mode | scan_en;

  // Tie off ready and response
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Capture the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_transfer = transfer & ~ahb_hwrite;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= transfer & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    write_word <= ahb_haddr[11:2];
  end

  // Apply data phase writes
  assign write_ctrl = write_phase & (write_word == ADDR_CTRL);
  assign write_skew_limit = write_phase & (write_word == ADDR_SKEW_LIMIT);
  assign write_snoop_timeout = write_phase & (write_word == ADDR_SNOOP_TIMEOUT);
  assign write_status = write_phase & (write_word == ADDR_FAULT_STATUS);
  assign write_clear = write_status ? ahb_hwdata[FAULT_CAUSES-1:0] : '0;

  assign reg_mask_next = write_ctrl ? ahb_hwdata[FAULT_CAUSES-1:0] : reg_mask;
  assign reg_skew_limit_next = write_skew_limit ? ahb_hwdata[11:0] : reg_skew_limit;
  assign reg_snoop_timeout_next = write_snoop_timeout ? ahb_hwdata[11:0] : reg_snoop_timeout;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_mask <= '0;
      reg_skew_limit <= SKEW_LIMIT_DEFAULT;
      reg_snoop_timeout <= SNOOP_TIMEOUT_DEFAULT;
    end else begin
      reg_mask <= reg_mask_next;
      reg_skew_limit <= reg_skew_limit_next;
      reg_snoop_timeout <= reg_snoop_timeout_next;
    end
  end

  // Select read data, with the data phase write applied
  always_comb begin
    read_value = '0;
    if (ahb_haddr[1:0] == 2'b00) begin
      case (ahb_haddr[11:2])
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value[FAULT_CAUSES-1:0] = reg_mask_next;
        ADDR_SKEW_LIMIT: read_value[11:0] = reg_skew_limit_next;
        ADDR_SNOOP_TIMEOUT: read_value[11:0] = reg_snoop_timeout_next;
        ADDR_FAULT_STATUS: begin
          read_value[FAULT_CAUSES-1:0] = mirror_sticky_next;
          read_value[31] = mirror_fault;
        end
        ADDR_FAULT_COUNT: read_value[15:0] = mirror_count;
        ADDR_MAX_SKEW: read_value[7:0] = mirror_max_skew;
        ADDR_BIST_STATUS: read_value[1:0] = {mirror_bist_any_fail, mirror_bist_done};
        ADDR_BIST_FAIL: read_value[MACROS-1:0] = mirror_bist_fail_vec;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (read_transfer) begin
      ahb_hrdata <= read_value;
    end
  end

  // Send the control word to the core
  lsc_sync u_loaded_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ctrl_loaded),
    .q     (loaded_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_pending <= 1'b1;
    end else begin
      ctrl_pending <= (ctrl_pending & ~ctrl_ready) | write_ctrl | write_skew_limit | write_snoop_timeout | ~loaded_sync;
    end
  end

  lsc_cdc_handshake #(
    .WIDTH       (CTRL_W),
    .IDLE_VALUE  (CTRL_DEFAULT),
    .IDLE_RETURN (1'b0)
  ) u_ctrl_handshake (
    .src_clk     (hclk),
    .src_rst_n   (hresetn),
    .src_test_en (test_en),
    .src_send    (ctrl_pending),
    .src_data    ({reg_mask, reg_skew_limit, reg_snoop_timeout}),
    .src_ready   (ctrl_ready),
    .dst_clk     (clk),
    .dst_rst_n   (rst_sync_n),
    .dst_load    (ctrl_load),
    .dst_data    (ctrl_bus)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fault_mask <= '0;
      skew_limit <= SKEW_LIMIT_DEFAULT;
      snoop_timeout <= SNOOP_TIMEOUT_DEFAULT;
      ctrl_loaded <= 1'b0;
    end else if (ctrl_load) begin
      {fault_mask, skew_limit, snoop_timeout} <= ctrl_bus;
      ctrl_loaded <= 1'b1;
    end
  end

  // Send clear requests to the core
  assign clear_launch = clear_ready & (|clear_pending);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= (clear_launch ? '0 : clear_pending) | write_clear;
    end
  end

  lsc_cdc_handshake #(
    .WIDTH       (FAULT_CAUSES),
    .IDLE_VALUE  ('0),
    .IDLE_RETURN (1'b1)
  ) u_clear_handshake (
    .src_clk     (hclk),
    .src_rst_n   (hresetn),
    .src_test_en (test_en),
    .src_send    (|clear_pending),
    .src_data    (clear_pending),
    .src_ready   (clear_ready),
    .dst_clk     (clk),
    .dst_rst_n   (rst_sync_n),
    .dst_load    (clear_load),
    .dst_data    (clear_bus)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_pulse <= '0;
    end else begin
      clear_pulse <= clear_load ? clear_bus : '0;
    end
  end

  // Mirror the status, sent again as soon as each transfer is taken
  assign status_word = {bist_fail_vec, bist_any_fail, bist_done, max_skew, fault_count, fault, sticky};

  // verilator lint_off PINCONNECTEMPTY
  lsc_cdc_handshake #(
    .WIDTH       (STATUS_W),
    .IDLE_VALUE  ('0),
    .IDLE_RETURN (1'b0)
  ) u_status_handshake (
    .src_clk     (clk),
    .src_rst_n   (rst_sync_n),
    .src_test_en (test_en),
    .src_send    (1'b1),
    .src_data    (status_word),
    .src_ready   (),
    .dst_clk     (hclk),
    .dst_rst_n   (hresetn),
    .dst_load    (status_load),
    .dst_data    (status_bus)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Keep cleared bits out of the mirror until a status word sampled after
  // the core applied the clear arrives. That is the second word taken after
  // the clear handshake completes, because a word already in flight may be
  // older than the clear.
  assign stale_mask = hold_stage[1] ? clear_hold : '0;
  assign mirror_sticky_next = (status_load ? (status_bus[FAULT_CAUSES-1:0] & ~stale_mask) : mirror_sticky) & ~write_clear;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_hold <= '0;
      hold_stage <= 2'd0;
    end else if (|write_clear) begin
      clear_hold <= clear_hold | write_clear;
      hold_stage <= 2'd3;
    end else if ((hold_stage == 2'd3) & clear_ready & ~(|clear_pending)) begin
      hold_stage <= 2'd2;
    end else if ((hold_stage != 2'd3) & (hold_stage != 2'd0) & status_load) begin
      hold_stage <= hold_stage - 2'd1;
      if (hold_stage == 2'd1) begin
        clear_hold <= '0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mirror_sticky <= '0;
      mirror_fault <= 1'b0;
      mirror_count <= '0;
      mirror_max_skew <= '0;
      mirror_bist_done <= 1'b0;
      mirror_bist_any_fail <= 1'b0;
      mirror_bist_fail_vec <= '0;
    end else begin
      mirror_sticky <= mirror_sticky_next;
      if (status_load) begin
        {mirror_bist_fail_vec, mirror_bist_any_fail, mirror_bist_done, mirror_max_skew, mirror_count, mirror_fault} <= status_bus[STATUS_W-1:FAULT_CAUSES];
      end
    end
  end

endmodule
