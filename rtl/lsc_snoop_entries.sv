// Snoop table entry flops
module lsc_snoop_entries
  import lsc_pkg::*;
#(
  parameter int ENTRIES = SNOOP_ENTRIES,
  parameter int INDEX_W = SNOOP_INDEX_W,
  parameter int UPPER_W = TXNID_W - SNOOP_INDEX_W,
  parameter int STAMP_W = 13,
  parameter int LOOKUPS = 4,
  parameter int FREES = 3
) (
  input  logic                             clk,
  input  logic                             rst_sync_n,
  input  logic                             test_en,

  // Lookups for the next candidates
  input  logic [LOOKUPS-1:0][INDEX_W-1:0]  look_index,
  output logic [LOOKUPS-1:0][1:0]          look_state,
  output logic [LOOKUPS-1:0][UPPER_W-1:0]  look_upper,
  output logic [LOOKUPS-1:0]               look_channel,

  // First arrival
  input  logic [ENTRIES-1:0]               alloc_select,
  input  logic [1:0]                       alloc_state,
  input  logic [UPPER_W-1:0]               alloc_upper,
  input  logic                             alloc_channel,
  input  logic [STAMP_W-1:0]               alloc_stamp,

  // Later arrival
  input  logic [ENTRIES-1:0]               pair_select,
  input  logic [1:0]                       pair_state,

  // Frees
  input  logic [FREES-1:0]                 free_en,
  input  logic [FREES-1:0][INDEX_W-1:0]    free_index,

  // Timeout scan
  input  logic [INDEX_W-1:0]               scan_index,
  output logic [1:0]                       scan_state,
  output logic                             scan_channel,
  output logic [STAMP_W-1:0]               scan_stamp
);

  localparam logic [1:0] EMPTY = 2'd0;

  logic [1:0]         state [ENTRIES];
  logic [ENTRIES-1:0][UPPER_W-1:0] upper;
  logic [ENTRIES-1:0]               channel;
  logic [ENTRIES-1:0][STAMP_W-1:0]  stamp;
  logic [ENTRIES-1:0] freed;

  // Decode the frees
  always_comb begin
    freed = '0;
    for (int f = 0; f < FREES; f++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (free_en[f] && free_index[f] == INDEX_W'(i)) begin
          freed[i] = 1'b1;
        end
      end
    end
  end

  // Update the state, arrivals before frees
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_sync_n) begin
        state[i] <= EMPTY;
      end else if (alloc_select[i]) begin
        state[i] <= alloc_state;
      end else if (pair_select[i]) begin
        state[i] <= pair_state;
      end else if (freed[i]) begin
        state[i] <= EMPTY;
      end
    end
  end

  // Record the first arrival through one clock gate an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               entry_clk;
    logic [UPPER_W-1:0] entry_upper;
    logic               entry_channel;
    logic [STAMP_W-1:0] entry_stamp;

    lsc_icg u_icg (
      .clk     (clk),
      .en      (alloc_select[i]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_upper <= alloc_upper;
      entry_channel <= alloc_channel;
      entry_stamp <= alloc_stamp;
    end

    assign upper[i] = entry_upper;
    assign channel[i] = entry_channel;
    assign stamp[i] = entry_stamp;
  end

  // Read the entries
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      look_state[k] = state[look_index[k]];
      look_upper[k] = upper[look_index[k]];
      look_channel[k] = channel[look_index[k]];
    end
  end

  assign scan_state = state[scan_index];
  assign scan_channel = channel[scan_index];
  assign scan_stamp = stamp[scan_index];

  // An allocation and a pairing never meet on one entry
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(|(alloc_select & pair_select)));

endmodule
