// Outbound link transmitter
module lsc_link_tx (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic enable,
  input  logic linkactiveack,
  output logic linkactivereq,
  output logic run
);

  // Request once ready and hold until reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      linkactivereq <= 1'b0;
    end else if (enable) begin
      linkactivereq <= 1'b1;
    end
  end

  assign run = linkactivereq & linkactiveack;

endmodule
