// Fault collection with the fault output left out of reset
module lsc_fault
  import lsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic [FAULT_CAUSES-1:0] cause,
  input  logic [FAULT_CAUSES-1:0] mask,
  input  logic [FAULT_CAUSES-1:0] clear,
  output logic [FAULT_CAUSES-1:0] sticky,
  output logic                    fault,
  output logic [15:0]             fault_count
);

  logic [FAULT_CAUSES-1:0] counted;
  logic [3:0]              pulses;
  logic [3:0]              pulses_next;
  logic [16:0]             count_sum;

  // Set sticky causes and the fault output
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear) | cause;
      fault <= fault | (|(cause & ~mask));
    end
  end

  // Count unmasked pulses over three stages
  always_comb begin
    pulses_next = '0;
    for (int i = 0; i < FAULT_CAUSES; i++) begin
      pulses_next = pulses_next + 4'(counted[i]);
    end
  end

  assign count_sum = {1'b0, fault_count} + 17'(pulses);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      counted <= '0;
      pulses <= '0;
      fault_count <= '0;
    end else begin
      counted <= cause & ~mask;
      pulses <= pulses_next;
      fault_count <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

endmodule
