// Outbound receiver model
module lsc_tb_receiver
  import lsc_pkg::*;
  import lsc_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               req_flitv,
  input  logic               rsp_flitv,
  input  logic               dat_flitv,
  input  logic               linkactivereq,
  output logic               req_lcrdv,
  output logic               rsp_lcrdv,
  output logic               dat_lcrdv,
  output logic               linkactiveack
);

  // Settings written by the test, per channel
  int credit_limit[3] = '{15, 15, 15};
  int grant_interval[3] = '{1, 1, 1};
  int return_latency[3] = '{1, 1, 1};
  longint withhold_from[3] = '{-1, -1, -1};
  longint withhold_to[3] = '{-1, -1, -1};
  int ack_delay = 2;

  int outstanding[3] = '{0, 0, 0};
  // Cycle at which each received flit frees its buffer again
  longint busy_until[3][16];
  longint last_grant[3] = '{-1000, -1000, -1000};
  longint received[3] = '{0, 0, 0};
  longint granted[3] = '{0, 0, 0};
  longint first_run_cycle = -1;
  longint first_credit_cycle[3] = '{-1, -1, -1};
  int request_age = 0;
  int reset_age = 0;
  bit ack_next = 0;

  function automatic int busy(int channel, longint when);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += (busy_until[channel][i] > when);
    return count;
  endfunction

  function automatic void hold_buffer(int channel, longint free_at);
    for (int i = 0; i < 16; i++) begin
      if (busy_until[channel][i] <= cycle) begin
        busy_until[channel][i] = free_at;
        return;
      end
    end
  endfunction

  function automatic bit withheld(int channel, longint when);
    return when >= withhold_from[channel] && when < withhold_to[channel];
  endfunction

  task automatic drive_credit(int channel, bit value);
    case (channel)
      CH_REQ: req_lcrdv <= value;
      CH_RSP: rsp_lcrdv <= value;
      default: dat_lcrdv <= value;
    endcase
  endtask

  initial begin
    foreach (busy_until[channel, i]) busy_until[channel][i] = 0;
    req_lcrdv = 0;
    rsp_lcrdv = 0;
    dat_lcrdv = 0;
    linkactiveack = 0;
  end

  always @(posedge clk) begin
    automatic longint now = cycle;
    automatic bit flit_in[3];
    flit_in[CH_REQ] = req_flitv;
    flit_in[CH_RSP] = rsp_flitv;
    flit_in[CH_DAT] = dat_flitv;

    if (!rst_n) begin
      // Reset the receiver's link layer with the block
      for (int channel = 0; channel < 3; channel++) begin
        outstanding[channel] = 0;
        for (int i = 0; i < 16; i++) busy_until[channel][i] = 0;
        drive_credit(channel, 0);
      end
      linkactiveack <= 0;
      request_age = 0;
      first_run_cycle = -1;
      first_credit_cycle = '{-1, -1, -1};
      reset_age++;
      if (checks_on && reset_age > 3) begin
        if (linkactivereq) fail("outbound link requested during rst_n");
        for (int channel = 0; channel < 3; channel++) begin
          if (flit_in[channel]) fail($sformatf("outbound %s flit during rst_n", channel_name(channel)));
        end
      end
    end else begin
      reset_age = 0;

      // Take flits, each against a credit
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        if (flit_in[channel] && checks_on) begin
          if (!(linkactivereq && linkactiveack)) begin
            fail($sformatf("outbound %s flit while the link is not running", channel_name(channel)));
          end
          if (outstanding[channel] == 0) begin
            fail($sformatf("outbound %s flit without a credit", channel_name(channel)));
          end else begin
            outstanding[channel]--;
          end
          received[channel]++;
          hold_buffer(channel, now + return_latency[channel]);
        end
      end

      // Acknowledge the link after a delay
      if (linkactivereq) begin
        request_age++;
      end else begin
        request_age = 0;
      end
      if (linkactiveack && !linkactivereq) begin
        fail("outbound link request dropped outside rst_n");
      end
      ack_next = linkactivereq && request_age >= ack_delay;
      linkactiveack <= ack_next;

      // Grant credits from the first cycle that the link runs
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        automatic bit grant = ack_next && linkactivereq &&
                              outstanding[channel] + busy(channel, now) < credit_limit[channel] &&
                              now + 1 - last_grant[channel] >= grant_interval[channel] &&
                              !withheld(channel, now + 1);
        if (grant) begin
          outstanding[channel]++;
          granted[channel]++;
          last_grant[channel] = now + 1;
          if (first_credit_cycle[channel] < 0) first_credit_cycle[channel] = now + 1;
        end
        drive_credit(channel, grant);
      end
      if (ack_next && first_run_cycle < 0) first_run_cycle = now + 1;
    end
  end

endmodule
