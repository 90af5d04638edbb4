// Fill bus stages
module lsc_fill
  import lsc_pkg::*;
(
  input  logic              clk,
  input  logic [FILL_W-1:0] fill_in,
  output logic [FILL_W-1:0] fill_out
);

  logic [FILL_W-1:0] north_stage;

  // Pass the bus through two stages, no reset
  always_ff @(posedge clk) begin
    north_stage <= fill_in;
    fill_out <= north_stage;
  end

endmodule
