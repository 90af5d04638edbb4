// Snoop flit queue
module lsc_snoop_queue
  import lsc_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter int COUNT_W = $clog2(DEPTH) + 1
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               empty,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [PTR_W-1:0] head_ptr;
  logic [PTR_W-1:0] tail_ptr;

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

  // Store the flit
  always_ff @(posedge clk) begin
    if (push) begin
      slots[tail_ptr] <= push_data;
    end
  end

  assign head_data = slots[head_ptr];
  assign empty = (count == '0);

  // Credits bound every queue, so a push into a full one is a design error
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(pop && empty));

endmodule
