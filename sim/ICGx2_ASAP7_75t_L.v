// Simulation model of the ICGx2_ASAP7_75t_L clock gate
module ICGx2_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  /* verilator lint_off LATCH */

  // Hold the enable while the clock is high
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
