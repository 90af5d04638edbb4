// Ordered path: skew FIFO, trailing pipeline and compare
module lsc_ordered
  import lsc_pkg::*;
#(
  parameter int WIDTH = REQ_W,
  parameter int MACRO_COUNT = REQ_MACROS
)
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   test_en,
  input  logic                   quiet,
  input  logic [11:0]            skew_limit,

  // Leading port register
  input  logic                   lead_ordered,
  input  logic [WIDTH-1:0]       lead_data,
  input  logic [3:0]             lead_outstanding,
  output logic                   lead_allow,

  // Trailing port register
  input  logic                   trail_token,
  input  logic                   trail_ordered,
  input  logic [WIDTH-1:0]       trail_data,
  input  logic                   trail_stall_tick,

  // Result for the outbound register
  output logic                   result_token,
  output logic                   result_ordered,
  output logic                   result_pass,
  output logic [WIDTH-1:0]       result_data,

  // Faults and status
  output logic                   cause_mismatch,
  output logic                   cause_watchdog,
  output logic                   cause_trail_ahead,
  output logic [7:0]             max_occupancy,

  // BIST
  input  logic                   bist_mode,
  input  logic [BIST_CMD_W-1:0]  bist_cmd,
  output logic [MACRO_COUNT-1:0] bist_fail_vec
);

  localparam int LANE_W = 64;
  localparam int PADDED_W = MACRO_COUNT * LANE_W;
  localparam int LAST_W = WIDTH - (MACRO_COUNT - 1) * LANE_W;
  localparam int OCC_W = FIFO_PTR_W + 1;
  localparam int ROOM_W = OCC_W + 1;

  logic [FIFO_PTR_W-1:0] tail;
  logic [FIFO_PTR_W-1:0] head;
  logic [OCC_W-1:0]      occupancy;
  logic                  write;
  logic                  available;
  logic                  pop;
  logic                  read_en;
  logic [FIFO_PTR_W-1:0] read_addr;
  logic [PADDED_W-1:0]   write_data;
  logic [ROOM_W-1:0]     committed;
  logic [5:2]            stage_token;
  logic [5:2]            stage_ordered;
  logic [5:2]            stage_clk;
  logic [WIDTH-1:0]      t2_data;
  logic [WIDTH-1:0]      t3_data;
  logic [WIDTH-1:0]      t4_data;
  logic [WIDTH-1:0]      t5_data;
  logic [MACRO_COUNT-1:0] mismatch;
  logic [11:0]           wait_ticks;
  logic                  expired;
  logic                  watchdog_clear;

  // Write the leading flit at edge 2
  assign write = lead_ordered & !quiet;
  assign write_data = PADDED_W'(lead_data);

  // Pop the head for a trailing flit, or drop it as ahead
  assign available = (occupancy != '0) | write;
  assign pop = trail_ordered & !quiet & available;
  assign cause_trail_ahead = trail_ordered & !quiet & !available;

  // Move the pointers, and empty the FIFO on a fault
  always_ff @(posedge clk) begin
    if (!rst_sync_n || quiet) begin
      tail <= '0;
      head <= '0;
      occupancy <= '0;
      read_en <= 1'b0;
    end else begin
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (write && !pop) begin
        occupancy <= occupancy + 1'b1;
      end else if (!write && pop) begin
        occupancy <= occupancy - 1'b1;
      end
      read_en <= pop;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= head;
  end

  // Grant leading credits while the FIFO can hold them, counting the L1 flit
  assign committed = ROOM_W'(occupancy) + ROOM_W'(lead_outstanding) + ROOM_W'(lead_ordered);
  assign lead_allow = committed < ROOM_W'(FIFO_DEPTH);

  // Carry the trailing flit from T2 to T5
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_token <= '0;
      stage_ordered <= '0;
    end else begin
      stage_token <= {stage_token[4:2], trail_token};
      stage_ordered <= {stage_ordered[4:2], pop};
    end
  end

  lsc_icg u_t2_icg (
    .clk     (clk),
    .en      (pop),
    .test_en (test_en),
    .gclk    (stage_clk[2])
  );

  lsc_icg u_t3_icg (
    .clk     (clk),
    .en      (stage_ordered[2]),
    .test_en (test_en),
    .gclk    (stage_clk[3])
  );

  lsc_icg u_t4_icg (
    .clk     (clk),
    .en      (stage_ordered[3]),
    .test_en (test_en),
    .gclk    (stage_clk[4])
  );

  lsc_icg u_t5_icg (
    .clk     (clk),
    .en      (stage_ordered[4]),
    .test_en (test_en),
    .gclk    (stage_clk[5])
  );

  always_ff @(posedge stage_clk[2]) begin
    t2_data <= trail_data;
  end

  always_ff @(posedge stage_clk[3]) begin
    t3_data <= t2_data;
  end

  always_ff @(posedge stage_clk[4]) begin
    t4_data <= t3_data;
  end

  always_ff @(posedge stage_clk[5]) begin
    t5_data <= t4_data;
  end

  // Read and compare each macro's slice
  for (genvar m = 0; m < MACRO_COUNT; m++) begin : g_lane
    localparam int USED_W = (m == MACRO_COUNT - 1) ? LAST_W : LANE_W;

    lsc_ordered_lane #(
      .USED_W (USED_W)
    ) u_lane (
      .clk        (clk),
      .test_en    (test_en),
      .wr_en      (write),
      .wr_addr    (tail),
      .wr_data    (write_data[m*LANE_W +: LANE_W]),
      .rd_en      (read_en),
      .rd_addr    (read_addr),
      .capture    (stage_ordered[3]),
      .trail_data (t4_data[m*LANE_W +: USED_W]),
      .mismatch   (mismatch[m]),
      .bist_mode  (bist_mode),
      .bist_cmd   (bist_cmd),
      .bist_fail  (bist_fail_vec[m])
    );
  end

  // Present the result at T5
  assign result_token = stage_token[5];
  assign result_ordered = stage_ordered[5];
  assign result_pass = !(|mismatch);
  assign result_data = t5_data;
  assign cause_mismatch = stage_ordered[5] & (|mismatch) & !quiet;

  // Count the trailing copy's stall ticks while the head waits
  assign watchdog_clear = quiet | pop | (occupancy == '0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || watchdog_clear) begin
      wait_ticks <= '0;
      expired <= 1'b0;
      cause_watchdog <= 1'b0;
    end else begin
      cause_watchdog <= trail_stall_tick & !expired & (wait_ticks >= skew_limit);
      if (trail_stall_tick && !expired) begin
        if (wait_ticks >= skew_limit) begin
          expired <= 1'b1;
        end else begin
          wait_ticks <= wait_ticks + 12'd1;
        end
      end
    end
  end

  // Track the largest occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      max_occupancy <= '0;
    end else if (occupancy > max_occupancy) begin
      max_occupancy <= occupancy;
    end
  end

endmodule
