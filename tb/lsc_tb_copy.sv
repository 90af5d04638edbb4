// Cluster copy model
module lsc_tb_copy
  import lsc_pkg::*;
  import lsc_tb_pkg::*;
#(
  parameter int COPY = LEAD
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               req_flitv,
  output logic [REQ_W-1:0]   req_flit,
  output logic               rsp_flitv,
  output logic [RSP_W-1:0]   rsp_flit,
  output logic               dat_flitv,
  output logic [DAT_W-1:0]   dat_flit,
  output logic               linkactivereq,
  input  logic               req_lcrdv,
  input  logic               rsp_lcrdv,
  input  logic               dat_lcrdv,
  input  logic               linkactiveack
);

  typedef enum int {STOP, ACTIVATE, RUN, DEACTIVATE} link_state_e;

  // Settings written by the test
  bit want_link = 0;
  int credit_delay = 1;

  link_state_e state = STOP;

  // Cycle from which each held credit may be used, oldest first, in a ring per channel
  longint credit_ready[3][32];
  int credit_head[3] = '{0, 0, 0};
  int credit_count[3] = '{0, 0, 0};
  int reset_age = 0;
  int sent[3] = '{0, 0, 0};
  int returned[3] = '{0, 0, 0};
  int most_credits = 0;

  function automatic int held_credits(int channel);
    return credit_count[channel];
  endfunction

  function automatic longint oldest_credit(int channel);
    return credit_ready[channel][credit_head[channel]];
  endfunction

  function automatic void add_credit(int channel, longint usable);
    if (credit_count[channel] < 32) begin
      credit_ready[channel][(credit_head[channel] + credit_count[channel]) % 32] = usable;
      credit_count[channel]++;
    end
  endfunction

  function automatic bit running();
    return state == RUN;
  endfunction

  function automatic bit stopped();
    return state == STOP;
  endfunction

  // Take the oldest credit that the cluster may use in the given cycle
  function automatic bit take_credit(int channel, longint when, bit any_age);
    if (credit_count[channel] == 0) return 0;
    if (!any_age && oldest_credit(channel) > when) return 0;
    credit_head[channel] = (credit_head[channel] + 1) % 32;
    credit_count[channel]--;
    return 1;
  endfunction

  // Claim a free snoop index for a gated flit that goes on the pins in this cycle
  function automatic bit gate_open(stim_t item, int channel);
    int index;
    if (!item.gated) return 1;
    index = snoop_index(txnid_of(channel, item.flit));
    if (snoop_owner[index] == -1 && cycle >= snoop_free_from[index]) snoop_owner[index] = item.seq;
    return snoop_owner[index] == item.seq;
  endfunction

  task automatic drive(int channel, bit valid, flit_t value);
    case (channel)
      CH_REQ: begin
        req_flitv <= valid;
        req_flit <= value[REQ_W-1:0];
      end
      CH_RSP: begin
        rsp_flitv <= valid;
        rsp_flit <= value[RSP_W-1:0];
      end
      default: begin
        dat_flitv <= valid;
        dat_flit <= value;
      end
    endcase
  endtask

  initial begin
    req_flitv = 0;
    rsp_flitv = 0;
    dat_flitv = 0;
    req_flit = '0;
    rsp_flit = '0;
    dat_flit = '0;
    linkactivereq = 0;
  end

  always @(posedge clk) begin
    automatic longint now = cycle;
    automatic bit credit_in[3];
    credit_in[CH_REQ] = req_lcrdv;
    credit_in[CH_RSP] = rsp_lcrdv;
    credit_in[CH_DAT] = dat_lcrdv;

    if (!rst_n) begin
      // Reset the cluster's link layer with the block
      state = STOP;
      for (int channel = 0; channel < 3; channel++) begin
        credit_count[channel] = 0;
        drive(channel, 0, '0);
      end
      linkactivereq <= 0;
      reset_age++;
      if (checks_on && reset_age > 3) begin
        if (linkactiveack) fail($sformatf("%s link acknowledged during rst_n", copy_name(COPY)));
        for (int channel = 0; channel < 3; channel++) begin
          if (credit_in[channel]) fail($sformatf("%s %s credit during rst_n", copy_name(COPY), channel_name(channel)));
        end
      end
    end else begin
      reset_age = 0;

      // Collect credits
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        if (credit_in[channel]) begin
          if (checks_on && !(linkactiveack && linkactivereq)) begin
            fail($sformatf("%s %s credit outside RUN", copy_name(COPY), channel_name(channel)));
          end
          add_credit(channel, now + 1 + credit_delay);
          if (credit_count[channel] > most_credits) most_credits = credit_count[channel];
          if (credit_count[channel] > CREDIT_MAX) begin
            fail($sformatf("%s copy holds %0d %s credits", copy_name(COPY), credit_count[channel],
                           channel_name(channel)));
          end
        end
      end

      // Step the link
      case (state)
        STOP: begin
          if (want_link && !linkactiveack) begin
            linkactivereq <= 1;
            state = ACTIVATE;
          end
        end
        ACTIVATE: begin
          if (linkactiveack) state = RUN;
        end
        RUN: begin
          if (!linkactiveack) fail($sformatf("%s link acknowledge dropped in RUN", copy_name(COPY)));
          if (!want_link) begin
            linkactivereq <= 0;
            state = DEACTIVATE;
          end
        end
        default: begin
          if (!linkactiveack) begin
            for (int channel = 0; channel < 3; channel++) begin
              if (credit_count[channel] != 0) begin
                fail($sformatf("%s link stopped while the copy holds %s credits", copy_name(COPY),
                               channel_name(channel)));
              end
            end
            state = STOP;
          end
        end
      endcase

      // Offer one flit per channel for the next cycle
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        automatic bit sent_one = 0;
        if (state == DEACTIVATE) begin
          if (take_credit(channel, now + 1, 1)) begin
            drive(channel, 1, '0);
            returned[channel]++;
            sent_one = 1;
          end
        end else if (stim_size(COPY, channel) != 0) begin
          automatic stim_t item = stim_head(COPY, channel);
          if (item.earliest <= now + 1) begin
            if (item.force_send || (state == RUN && credit_count[channel] != 0 &&
                                    oldest_credit(channel) <= now + 1 && gate_open(item, channel))) begin
              if (!item.force_send) void'(take_credit(channel, now + 1, 0));
              stim_pop(COPY, channel);
              drive(channel, 1, item.flit);
              sent[channel]++;
              sent_one = 1;
              if (item.mirror && COPY == LEAD) begin
                offer(TRAIL, channel, item.flit, now + 1 + mirror_skew, 0, item.gated, item.seq);
              end
            end
          end
        end
        if (!sent_one) drive(channel, 0, '0);
      end
    end
  end

endmodule
