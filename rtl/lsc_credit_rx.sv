// Credits granted to one copy channel
module lsc_credit_rx
  import lsc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       run,
  input  logic       allow,
  input  logic       flitv,
  input  logic       credit_return,
  input  logic       linkactiveack,
  output logic       accepted,
  output logic       unexpected,
  output logic       grant,
  output logic       lcrdv,
  output logic [3:0] outstanding,
  output logic       tick,
  output logic       stall_tick
);

  localparam logic [3:0] LIMIT = 4'(CREDIT_MAX);
  localparam logic [3:0] TURNAROUND = 4'(CREDIT_TURNAROUND);

  logic       holding;
  logic [3:0] idle_cycles;

  // Take a flit only on a held credit of a live link
  assign accepted = flitv & linkactiveack & (outstanding != 4'd0);
  assign unexpected = flitv & !accepted;

  // Grant below the channel limit
  assign grant = run & allow & (outstanding != LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      outstanding <= 4'd0;
      lcrdv <= 1'b0;
    end else begin
      lcrdv <= grant;
      if (grant && !accepted) begin
        outstanding <= outstanding + 4'd1;
      end else if (!grant && accepted) begin
        outstanding <= outstanding - 4'd1;
      end
    end
  end

  // Count cycles a credit is held without a flit
  // A credit return flit ticks no timer, so that a copy's sleep and wake cycles never age a snoop entry.
  assign holding = (outstanding != 4'd0) & !accepted;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle_cycles <= 4'd0;
      stall_tick <= 1'b0;
      tick <= 1'b0;
    end else begin
      if (!holding) begin
        idle_cycles <= 4'd0;
      end else if (idle_cycles != TURNAROUND) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
      stall_tick <= holding & (idle_cycles == TURNAROUND);
      tick <= (accepted & !credit_return) | (holding & (idle_cycles == TURNAROUND));
    end
  end

endmodule
