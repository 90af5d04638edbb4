// Copy link receiver
module lsc_link_rx (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic linkactivereq,
  input  logic enable,
  input  logic credits_clear,
  output logic linkactiveack,
  output logic run
);

  // Acknowledge once ready, release when every credit is back
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      linkactiveack <= 1'b0;
    end else if (!linkactiveack) begin
      linkactiveack <= linkactivereq & enable;
    end else if (!linkactivereq && credits_clear) begin
      linkactiveack <= 1'b0;
    end
  end

  assign run = linkactivereq & linkactiveack;

endmodule
