// Request and acknowledge handshake for a multi-bit value
module lsc_cdc_handshake
  import lsc_pkg::*;
#(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] IDLE_VALUE = '0,
  parameter bit               IDLE_RETURN = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_test_en,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             seen;
  logic             acknowledge_sync;
  logic [1:0]       settle;
  logic             launch;
  logic             hold_enable;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  // Wait for the acknowledge synchronizer to refill after a source reset,
  // because its reset value can match a request that is still in flight.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign src_ready = (settle == 2'd3) & (request == acknowledge_sync);
  assign launch = src_send & src_ready;

  // Toggle the request on each launch
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
    end
  end

  // Hold the value until the destination has taken it
  assign hold_enable = ~src_rst_n | launch | (IDLE_RETURN & src_ready & (hold != IDLE_VALUE));

  lsc_icg u_hold_icg (
    .clk     (src_clk),
    .en      (hold_enable),
    .test_en (src_test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!src_rst_n) begin
      hold <= IDLE_VALUE;
    end else if (launch) begin
      hold <= src_data;
    end else begin
      hold <= IDLE_VALUE;
    end
  end

  // Detect a new request at the destination
  lsc_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= request_sync;
    end
  end

  assign dst_load = request_sync ^ seen;
  assign dst_data = hold;

  lsc_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (seen),
    .q     (acknowledge_sync)
  );

endmodule
