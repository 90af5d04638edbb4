// Snoop entry timeout scan
module lsc_snoop_timeout
  import lsc_pkg::*;
#(
  parameter int INDEX_W = SNOOP_INDEX_W,
  parameter int STAMP_W = 13,
  parameter int UPDATES = 5
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          quiet,
  input  logic [11:0]                   snoop_timeout,

  // Progress ticks and their counts (lead RSP, lead DAT, trail RSP, trail DAT)
  input  logic                          lead_tick_rsp,
  input  logic                          lead_tick_dat,
  input  logic                          trail_tick_rsp,
  input  logic                          trail_tick_dat,
  output logic [3:0][STAMP_W-1:0]       ticks,

  // Entry read
  output logic [INDEX_W-1:0]            scan_index,
  input  logic [1:0]                    scan_state,
  input  logic                          scan_channel,
  input  logic [STAMP_W-1:0]            scan_stamp,

  // Entry writes in this cycle
  input  logic [UPDATES-1:0]            update_en,
  input  logic [UPDATES-1:0][INDEX_W-1:0] update_index,

  // Partner flits at admission: 0 leading DAT, 1 trailing DAT, 2 trailing RSP, 3 leading RSP
  output logic [INDEX_W-1:0]            probe_index,
  input  logic [3:0]                    probe_hit,

  // Free and fault
  output logic                          free_en,
  output logic [INDEX_W-1:0]            free_index,
  output logic                          cause_timeout
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LEAD_FIRST = 2'd1;
  localparam logic [1:0] TRAIL_FIRST = 2'd2;

  logic                 read_valid;
  logic                 read_waiting;
  logic                 read_lead_first;
  logic                 read_channel;
  logic [STAMP_W-1:0]   read_stamp;
  logic [INDEX_W-1:0]   read_index;

  logic                 age_valid;
  logic                 age_waiting;
  logic                 age_partner;
  logic                 partner_waits;
  logic [STAMP_W-1:0]   age;
  logic [INDEX_W-1:0]   age_index;

  logic [STAMP_W-1:0]   missing_ticks;
  logic                 expired;

  // Count the ticks
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ticks <= '0;
    end else begin
      ticks[0] <= ticks[0] + STAMP_W'(lead_tick_rsp);
      ticks[1] <= ticks[1] + STAMP_W'(lead_tick_dat);
      ticks[2] <= ticks[2] + STAMP_W'(trail_tick_rsp);
      ticks[3] <= ticks[3] + STAMP_W'(trail_tick_dat);
    end
  end

  // Step through the entries
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_index <= '0;
    end else begin
      scan_index <= scan_index + 1'b1;
    end
  end

  // Drop a scan when its entry is written while it is in flight
  function automatic logic written(input logic [UPDATES-1:0] en,
                                   input logic [UPDATES-1:0][INDEX_W-1:0] index,
                                   input logic [INDEX_W-1:0] entry);
    logic hit;
    hit = 1'b0;
    for (int u = 0; u < UPDATES; u++) begin
      if (en[u] && index[u] == entry) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // Stage 1: register the entry
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (scan_state != EMPTY) && !written(update_en, update_index, scan_index);
    end
  end

  always_ff @(posedge clk) begin
    read_waiting <= (scan_state == LEAD_FIRST) || (scan_state == TRAIL_FIRST);
    read_lead_first <= (scan_state == LEAD_FIRST);
    read_channel <= scan_channel;
    read_stamp <= scan_stamp;
    read_index <= scan_index;
  end

  // Stage 2: ticks of the missing copy since the first arrival
  always_comb begin
    if (read_lead_first) begin
      missing_ticks = read_channel ? ticks[3] : ticks[2];
    end else begin
      missing_ticks = read_channel ? ticks[1] : ticks[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      age_valid <= 1'b0;
    end else begin
      age_valid <= read_valid && !written(update_en, update_index, read_index);
    end
  end

  // Look for the missing copy's flit at admission, whose tick may already be in the count
  assign probe_index = read_index;

  always_comb begin
    if (read_lead_first) begin
      partner_waits = read_channel ? probe_hit[1] : probe_hit[2];
    end else begin
      partner_waits = read_channel ? probe_hit[0] : probe_hit[3];
    end
  end

  always_ff @(posedge clk) begin
    age_waiting <= read_waiting;
    age_partner <= partner_waits;
    age <= missing_ticks - read_stamp;
    age_index <= read_index;
  end

  // Stage 3: free on expiry, or every entry while quiet. Pairing wins over the timeout, so an entry whose
  // partner waits at admission is left to the next scan.
  assign expired = age_waiting && !age_partner && (age > STAMP_W'(snoop_timeout));
  assign free_en = age_valid && (quiet || expired);
  assign free_index = age_index;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cause_timeout <= 1'b0;
    end else begin
      cause_timeout <= age_valid && expired && !quiet && !written(update_en, update_index, age_index);
    end
  end

endmodule
