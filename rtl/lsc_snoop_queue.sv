// Snoop flit queue
module lsc_snoop_queue
  import lsc_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter int COUNT_W = $clog2(DEPTH) + 1,
  parameter int KEY_W = 1
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               test_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               empty,
  output logic [COUNT_W-1:0] count,
  input  logic [KEY_W-1:0]   probe_key,
  output logic               probe_hit
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [PTR_W-1:0] head_ptr;
  logic [PTR_W-1:0] tail_ptr;
  logic [DEPTH-1:0] full;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store the flit, one clock gate a slot in place of a load enable on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_data;

    lsc_icg u_icg (
      .clk     (clk),
      .en      (push && tail_ptr == PTR_W'(i)),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
    end

    assign slots[i] = slot_data;
  end

  assign head_data = slots[head_ptr];
  assign empty = (count == '0);

  // Mark the held slots
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail_ptr == PTR_W'(i)) begin
          full[i] <= 1'b1;
        end else if (pop && head_ptr == PTR_W'(i)) begin
          full[i] <= 1'b0;
        end
      end
    end
  end

  // Look for a held flit by the low bits of its data
  always_comb begin
    probe_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      probe_hit = probe_hit || (full[i] && slots[i][KEY_W-1:0] == probe_key);
    end
  end

  // Credits bound every queue, so a push into a full one is a design error
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(pop && empty));

endmodule
