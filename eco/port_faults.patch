diff -ruN a/rtl/hacksaw_lsc.sv b/rtl/hacksaw_lsc.sv
--- a/rtl/hacksaw_lsc.sv	2026-12-23 21:12:32.244811675 +0000
+++ b/rtl/hacksaw_lsc.sv	2026-12-24 00:31:34.652908247 +0000
@@ -178,6 +178,9 @@
   logic [MACROS-1:0]        bist_fail_vec;
   logic                     cause_bist;
   logic [2:0]               unused_crc_scan;
+  logic                     unused_req_held;
+  logic                     dat_fifo_held;
+  logic [1:0]               snp_trail_owed;
   logic                     unused_scan_in;
   logic                     unused_port;
 
@@ -296,6 +299,7 @@
     .cause_watchdog    (req_cause_watchdog),
     .cause_trail_ahead (req_cause_trail_ahead),
     .max_occupancy     (req_max_occupancy),
+    .held              (unused_req_held),
     .bist_mode         (bist_mode),
     .bist_cmd          (bist_cmd),
     .bist_fail_vec     (bist_fail_vec[REQ_MACROS-1:0])
@@ -327,6 +331,7 @@
     .cause_watchdog    (dat_cause_watchdog),
     .cause_trail_ahead (dat_cause_trail_ahead),
     .max_occupancy     (dat_max_occupancy),
+    .held              (dat_fifo_held),
     .bist_mode         (bist_mode),
     .bist_cmd          (bist_cmd),
     .bist_fail_vec     (bist_fail_vec[REQ_MACROS +: DAT_MACROS])
@@ -398,6 +403,7 @@
     .snp_return_rsp      (snp_return_rsp),
     .snp_return_dat      (snp_return_dat),
     .snp_ready_waiting   (snp_ready_waiting),
+    .snp_trail_owed      (snp_trail_owed),
     .lead_rsp_queue_free (lead_rsp_queue_free),
     .cause_header        (snp_cause_header),
     .cause_crc_copies    (snp_cause_crc_copies),
@@ -454,6 +460,9 @@
     .snp_return_rsp    (snp_return_rsp),
     .snp_return_dat    (snp_return_dat),
     .snp_ready_waiting (snp_ready_waiting),
+    .snp_trail_owed    (snp_trail_owed),
+    .dat_fifo_held     (dat_fifo_held),
+    .trail_holds       ({trail_dat_outstanding != 4'd0, trail_rsp_outstanding != 4'd0}),
     .trail_rsp_return  (trail_rsp_valid & !trail_rsp_snoop),
     .trail_valid       ({trail_dat_valid, trail_rsp_valid, trail_req_valid}),
     .trail_grant       (trail_grant),
diff -ruN a/rtl/lsc_ahb_regs.sv b/rtl/lsc_ahb_regs.sv
--- a/rtl/lsc_ahb_regs.sv	2026-12-23 21:12:32.245106277 +0000
+++ b/rtl/lsc_ahb_regs.sv	2026-12-23 21:49:38.850194318 +0000
@@ -259,9 +259,10 @@
 
   // verilator lint_off PINCONNECTEMPTY
   lsc_cdc_handshake #(
-    .WIDTH       (STATUS_W),
-    .IDLE_VALUE  ('0),
-    .IDLE_RETURN (1'b0)
+    .WIDTH         (STATUS_W),
+    .IDLE_VALUE    ('0),
+    .IDLE_RETURN   (1'b0),
+    .SETTLE_CYCLES (15)
   ) u_status_handshake (
     .src_clk     (clk),
     .src_rst_n   (rst_sync_n),
diff -ruN a/rtl/lsc_cdc_handshake.sv b/rtl/lsc_cdc_handshake.sv
--- a/rtl/lsc_cdc_handshake.sv	2026-12-23 21:12:32.245327230 +0000
+++ b/rtl/lsc_cdc_handshake.sv	2026-12-23 21:49:43.144718014 +0000
@@ -4,7 +4,8 @@
 #(
   parameter int               WIDTH = 8,
   parameter logic [WIDTH-1:0] IDLE_VALUE = '0,
-  parameter bit               IDLE_RETURN = 1'b0
+  parameter bit               IDLE_RETURN = 1'b0,
+  parameter int               SETTLE_CYCLES = 3
 ) (
   input  logic             src_clk,
   input  logic             src_rst_n,
@@ -22,24 +23,27 @@
   logic             request_sync;
   logic             seen;
   logic             acknowledge_sync;
-  logic [1:0]       settle;
+  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);
+
+  logic [SETTLE_W-1:0] settle;
   logic             launch;
   logic             hold_enable;
   logic             hold_clk;
   logic [WIDTH-1:0] hold;
 
-  // Wait for the acknowledge synchronizer to refill after a source reset,
-  // because its reset value can match a request that is still in flight.
+  // Wait after a source reset until a request that was in flight has been taken and acknowledged,
+  // because the destination's acknowledge of it can match the next request. SETTLE_CYCLES covers the
+  // destination's synchronizer and the acknowledge synchronizer in source cycles.
   always_ff @(posedge src_clk) begin
     if (!src_rst_n) begin
       settle <= '0;
-    end else if (settle != 2'd3) begin
-      settle <= settle + 2'd1;
+    end else if (settle != SETTLE_W'(SETTLE_CYCLES)) begin
+      settle <= settle + 1'b1;
     end
   end
 
-  assign src_ready = (settle == 2'd3) & (request == acknowledge_sync);
-  assign launch = src_send & src_ready;
+  assign src_ready = (settle == SETTLE_W'(SETTLE_CYCLES)) & (request == acknowledge_sync);
+  assign launch = src_send & src_ready & src_rst_n;
 
   // Toggle the request on each launch
   always_ff @(posedge src_clk) begin
@@ -50,8 +54,9 @@
     end
   end
 
-  // Hold the value until the destination has taken it
-  assign hold_enable = ~src_rst_n | launch | (IDLE_RETURN & src_ready & (hold != IDLE_VALUE));
+  // Hold the value until the destination has taken it. The source reset leaves it alone, because the
+  // destination may be taking it, and a fresh value is sent after every source reset.
+  assign hold_enable = launch | (IDLE_RETURN & src_ready & (hold != IDLE_VALUE));
 
   lsc_icg u_hold_icg (
     .clk     (src_clk),
@@ -61,13 +66,7 @@
   );
 
   always_ff @(posedge hold_clk) begin
-    if (!src_rst_n) begin
-      hold <= IDLE_VALUE;
-    end else if (launch) begin
-      hold <= src_data;
-    end else begin
-      hold <= IDLE_VALUE;
-    end
+    hold <= launch ? src_data : IDLE_VALUE;
   end
 
   // Detect a new request at the destination
diff -ruN a/rtl/lsc_ordered.sv b/rtl/lsc_ordered.sv
--- a/rtl/lsc_ordered.sv	2026-12-23 21:12:32.246427559 +0000
+++ b/rtl/lsc_ordered.sv	2026-12-23 21:18:13.216578361 +0000
@@ -35,6 +35,7 @@
   output logic                   cause_watchdog,
   output logic                   cause_trail_ahead,
   output logic [7:0]             max_occupancy,
+  output logic                   held,
 
   // BIST
   input  logic                   bist_mode,
@@ -198,6 +199,9 @@
   // Count the trailing copy's stall ticks while the head waits
   assign watchdog_clear = quiet | pop | (occupancy == '0);
 
+  // The FIFO holds a leading flit whose trailing twin has not arrived
+  assign held = (occupancy != '0);
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n || watchdog_clear) begin
       wait_ticks <= '0;
diff -ruN a/rtl/lsc_outbound.sv b/rtl/lsc_outbound.sv
--- a/rtl/lsc_outbound.sv	2026-12-23 21:12:32.246706831 +0000
+++ b/rtl/lsc_outbound.sv	2026-12-24 00:31:34.652453486 +0000
@@ -41,6 +41,9 @@
   input  logic             snp_return_rsp,
   input  logic             snp_return_dat,
   input  logic             snp_ready_waiting,
+  input  logic [1:0]       snp_trail_owed,
+  input  logic             dat_fifo_held,
+  input  logic [1:0]       trail_holds,
 
   // Trailing copy, {dat, rsp, req}
   input  logic             trail_rsp_return,
@@ -74,6 +77,8 @@
   logic       dat_clk;
   logic [4:0] credits [3];
   logic [4:0] trail_held [3];
+  logic       reserve_rsp;
+  logic       reserve_dat;
 
   // Request the outbound link
   lsc_link_tx u_link (
@@ -170,10 +175,16 @@
     end
   end
 
-  // Forward credits, keeping one RSP and one DAT credit for ready entries
+  // Forward credits. One RSP or DAT credit stays in the pool while the trailing copy holds one on that
+  // channel, so that a leading later arrival finds a pool credit and leaves at once, and while an entry
+  // of that channel holds a trailing first arrival or is ready, since it will need a pool credit to
+  // leave. The owed case does not hold on DAT while the skew FIFO holds write data that the trailing
+  // copy still owes, because those flits must drain before the leading copy can send the partner.
+  assign reserve_rsp = trail_holds[0] | snp_trail_owed[0];
+  assign reserve_dat = trail_holds[1] | (snp_trail_owed[1] & !dat_fifo_held);
   assign trail_allow[0] = pool_req != 4'd0;
-  assign trail_allow[1] = (pool_rsp > 4'd1) & !snp_ready_waiting;
-  assign trail_allow[2] = (pool_dat > 4'd1) & !snp_ready_waiting;
+  assign trail_allow[1] = (pool_rsp > 4'(reserve_rsp)) & !snp_ready_waiting;
+  assign trail_allow[2] = (pool_dat > 4'(reserve_dat)) & !snp_ready_waiting;
 
   // Count credits for the assertions below
   assign sent = {dat_send, rsp_send, req_send};
diff -ruN a/rtl/lsc_snoop.sv b/rtl/lsc_snoop.sv
--- a/rtl/lsc_snoop.sv	2026-12-23 21:12:32.255389938 +0000
+++ b/rtl/lsc_snoop.sv	2026-12-24 00:10:06.167721406 +0000
@@ -47,6 +47,7 @@
   output logic                    snp_return_rsp,
   output logic                    snp_return_dat,
   output logic                    snp_ready_waiting,
+  output logic [1:0]              snp_trail_owed,
   output logic [4:0]              lead_rsp_queue_free,
   output logic                    cause_header,
   output logic                    cause_crc_copies,
@@ -192,7 +193,8 @@
     .scan_index    (scan_index),
     .scan_state    (scan_state),
     .scan_channel  (scan_channel),
-    .scan_stamp    (scan_stamp)
+    .scan_stamp    (scan_stamp),
+    .trail_owed    (snp_trail_owed)
   );
 
   // Admission
@@ -372,8 +374,9 @@
     end
   end
 
-  // Read the CRC macro only for snoop data: a later DAT arrival or a ready DAT readout
-  assign crc_read = (pair_en && later_channel) || fetch_line;
+  // Read the CRC macro only for snoop data: a later DAT arrival whose first arrival was DAT too, or a
+  // ready DAT readout
+  assign crc_read = (pair_en && later_channel && !later_bad) || fetch_line;
 
   // Write no line while the block is quiet
   assign line_write = lead_dat_valid && !quiet;
diff -ruN a/rtl/lsc_snoop_entries.sv b/rtl/lsc_snoop_entries.sv
--- a/rtl/lsc_snoop_entries.sv	2026-12-23 21:12:32.247538287 +0000
+++ b/rtl/lsc_snoop_entries.sv	2026-12-23 21:18:03.235316825 +0000
@@ -38,7 +38,10 @@
   input  logic [INDEX_W-1:0]               scan_index,
   output logic [1:0]                       scan_state,
   output logic                             scan_channel,
-  output logic [STAMP_W-1:0]               scan_stamp
+  output logic [STAMP_W-1:0]               scan_stamp,
+
+  // Per channel {DAT, RSP}: an entry holds a trailing first arrival or is ready
+  output logic [1:0]                       trail_owed
 );
 
   localparam logic [1:0] EMPTY = 2'd0;
@@ -110,6 +113,16 @@
     end
   end
 
+  // A trailing first arrival has returned its credit and a ready entry still needs one, so the
+  // outbound pool keeps one for them (TRAIL_FIRST and READY are the states with bit 1 set)
+  always_comb begin
+    trail_owed = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      trail_owed[0] = trail_owed[0] | (state[i][1] & !channel[i]);
+      trail_owed[1] = trail_owed[1] | (state[i][1] & channel[i]);
+    end
+  end
+
   assign scan_state = state[scan_index];
   assign scan_channel = channel[scan_index];
   assign scan_stamp = stamp[scan_index];
diff -ruN a/rtl/lsc_snoop_readout.sv b/rtl/lsc_snoop_readout.sv
--- a/rtl/lsc_snoop_readout.sv	2026-12-23 21:12:32.247813362 +0000
+++ b/rtl/lsc_snoop_readout.sv	2026-12-23 21:13:52.860713516 +0000
@@ -440,7 +440,8 @@
   always_comb begin
     k_crc = k2_first ? crc_seen[63:32] : crc_seen[31:0];
     k_header_ok = (payload_seen == k2_later) && !k2_bad;
-    k_copies_ok = !k2_channel || (k_crc == k2_later_crc);
+    // A cross-channel pair wrote no CRC row: it counts as a header mismatch alone
+    k_copies_ok = !k2_channel || k2_bad || (k_crc == k2_later_crc);
     k_ok = k_header_ok && k_copies_ok;
   end
 
diff -ruN a/tb/lsc_tb_copy.sv b/tb/lsc_tb_copy.sv
--- a/tb/lsc_tb_copy.sv	2026-12-23 21:12:32.248722563 +0000
+++ b/tb/lsc_tb_copy.sv	2026-12-24 00:31:44.033335597 +0000
@@ -35,6 +35,7 @@
   int reset_age = 0;
   int sent[3] = '{0, 0, 0};
   int returned[3] = '{0, 0, 0};
+  int collected[3] = '{0, 0, 0};
   int most_credits = 0;
 
   function automatic int held_credits(int channel);
@@ -138,6 +139,7 @@
             fail($sformatf("%s %s credit outside RUN", copy_name(COPY), channel_name(channel)));
           end
           add_credit(channel, now + 1 + credit_delay);
+          collected[channel]++;
           if (credit_count[channel] > most_credits) most_credits = credit_count[channel];
           if (credit_count[channel] > CREDIT_MAX) begin
             fail($sformatf("%s copy holds %0d %s credits", copy_name(COPY), credit_count[channel],
diff -ruN a/tb/lsc_tb_tests.svh b/tb/lsc_tb_tests.svh
--- a/tb/lsc_tb_tests.svh	2026-12-23 21:12:32.257333454 +0000
+++ b/tb/lsc_tb_tests.svh	2026-12-24 01:47:27.803256755 +0000
@@ -1,11 +1,8 @@
 // Hacksaw-LSC bench runs
 
-  // One outbound credit on REQ, two on RSP and DAT: the block keeps one snoop credit in reserve,
-  // so a single RSP or DAT credit would never reach the trailing copy
+  // One outbound credit per channel, granted again only when a flit has returned it
   task automatic set_single_credits();
     set_receiver(1, 1, 1);
-    u_receiver.credit_limit[CH_RSP] = 2;
-    u_receiver.credit_limit[CH_DAT] = 2;
   endtask
 
   // Sustained workload at a skew that the table covers
@@ -113,7 +110,7 @@
   task automatic test_latency();
     longint ordered_worst = 0;
     longint snoop_worst = 0;
-    int offsets[3] = '{3, 0, -3};
+    int offsets[5] = '{3, 0, -1, -2, -3};
     links_up();
     mirror_skew = 0;
 
@@ -133,7 +130,8 @@
       if (u_model.ordered_latency_last > ordered_worst) ordered_worst = u_model.ordered_latency_last;
     end
 
-    // Check snoop responses: trailing later, same cycle, leading later
+    // Check snoop responses: trailing later, same cycle, leading later. A leading copy 1 or 2 cycles
+    // behind finds the trailing first arrival's credit still on its way back to the pool.
     for (int channel = 1; channel < 3; channel++) begin
       foreach (offsets[k]) begin
         automatic int seq = next_seq++;
@@ -168,6 +166,31 @@
     wait_drain(800, "latency");
     note($sformatf("continuous ordered latency %0d to %0d", u_model.ordered_latency_min, u_model.ordered_latency_max));
     if (u_model.ordered_latency_max > ordered_worst) ordered_worst = u_model.ordered_latency_max;
+
+    // Check a leading copy 1 and 2 cycles behind again with three outbound credits per channel, so
+    // that the trailing copy holds two of them and the pool keeps the third
+    reset_core(8);
+    set_receiver(3, 1, 1);
+    links_up();
+    for (int channel = 1; channel < 3; channel++) begin
+      for (int offset = -2; offset <= -1; offset++) begin
+        automatic int seq = next_seq++;
+        automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
+        automatic flit_t value = (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
+        automatic longint at = cycle + 6;
+        automatic longint pairs = u_model.snoop_pairs;
+        automatic longint start = cycle;
+        offer_pair(channel, value, value, at, at + offset);
+        wait_drain(100, "latency");
+        while (u_model.snoop_pairs == pairs && cycle - start < 100) step(1);
+        if (u_model.snoop_pairs == pairs) fail($sformatf("latency: %s snoop response never left", channel_name(channel)));
+        note($sformatf("%s snoop at three credits, trailing %0d cycles after leading: %0d cycles after the later copy",
+                       channel_name(channel), offset, u_model.snoop_latency_last));
+        if (u_model.snoop_latency_last > 7) fail($sformatf("latency: %s snoop latency %0d at three credits, limit 7",
+                                                          channel_name(channel), u_model.snoop_latency_last));
+        if (u_model.snoop_latency_last > snoop_worst) snoop_worst = u_model.snoop_latency_last;
+      end
+    end
     $display("FIGURE ordered_latency_cycles %0d", ordered_worst);
     $display("FIGURE snoop_latency_cycles %0d", snoop_worst);
     expect_no_fault("latency");
@@ -311,9 +334,65 @@
     end
   endtask
 
+  // The snoop check causes, masked in the cross-channel cases so that the port stays up and the
+  // status shows every cause that a pair raises
+  localparam logic [31:0] SNOOP_CHECKS = (1 << CAUSE_SNOOP_HEADER) | (1 << CAUSE_CRC_COPIES) | (1 << CAUSE_CRC_READOUT);
+
+  // One TxnID from both copies, a SnpResp from one and a SnpRespData from the other, the DAT flit
+  // dat_offset cycles after the RSP flit. Whichever comes first, the pair is a snoop header mismatch
+  // alone: the CRC between the copies has nothing to compare, as an RSP first arrival stores no CRC.
+  task automatic cross_channel_case(int rsp_copy, int dat_offset, bit masked);
+    automatic string name = $sformatf("cross-channel pair, %s SnpResp", copy_name(rsp_copy));
+    automatic longint at;
+    logic [31:0] count_before = '0;
+    logic [31:0] count;
+    int expected;
+    if (dat_offset > 0) name = {name, ", RSP first"};
+    else if (dat_offset < 0) name = {name, ", DAT first"};
+    else name = {name, ", both in one cycle"};
+    if (masked) name = {name, ", causes masked"};
+    note($sformatf("fault case %s", name));
+
+    // Start an unmasked case from a count of zero, and a masked one from the count that it must keep
+    if (masked) begin
+      read_register(REG_FAULT_COUNT, count_before);
+    end else begin
+      reset_core(8);
+      links_up();
+    end
+
+    // Send both copies' flits on credits that they hold
+    at = cycle + 4;
+    offer(rsp_copy, CH_RSP, make_rsp(next_seq++, 12'h005), at + ((dat_offset < 0) ? -dat_offset : 0));
+    offer(1 - rsp_copy, CH_DAT, make_snoop_data(next_seq++, 12'h005), at + ((dat_offset > 0) ? dat_offset : 0));
+
+    // Check the status and the count, which takes unmasked causes only
+    if (masked) begin
+      wait_drain(200, name);
+      if (fault !== 1'b0) fail($sformatf("%s: the fault output rose", name));
+    end else begin
+      wait_fault(60, name);
+    end
+    if (!u_model.predicted[CAUSE_SNOOP_HEADER]) fail($sformatf("%s: the model did not predict the header cause", name));
+    check_status(name);
+    read_register(REG_FAULT_COUNT, count);
+    expected = int'(count_before[15:0]) + (masked ? 0 : 1);
+    note($sformatf("%s: FAULT_COUNT %0d", name, count[15:0]));
+    if (int'(count[15:0]) != expected) begin
+      fail($sformatf("%s: FAULT_COUNT is %0d, expected %0d", name, count[15:0], expected));
+    end
+
+    // Clear the masked causes for the next case
+    if (masked) begin
+      write_register(REG_FAULT_STATUS, SNOOP_CHECKS);
+      u_model.clear_causes(SNOOP_CHECKS);
+    end
+  endtask
+
   task automatic test_faults();
     int fault_cases[8] = '{CAUSE_REQ_MISMATCH, CAUSE_DAT_MISMATCH, CAUSE_SNOOP_HEADER, CAUSE_CRC_COPIES,
                            CAUSE_TRAIL_AHEAD, CAUSE_PROTOCOL, CAUSE_SNOOP_TIMEOUT, CAUSE_SKEW_WATCHDOG};
+    int cross_offsets[3] = '{2, -2, 0};
     flit_t value;
     logic [31:0] status;
     links_up();
@@ -410,7 +489,26 @@
     write_register(REG_FAULT_STATUS, 1 << CAUSE_PROTOCOL);
     u_model.clear_causes(1 << CAUSE_PROTOCOL);
     check_status("status cleared by write one");
+
+    // Raise the masked cause again well after the clear: it must read back as one
+    step(40);
+    value = make_rsp(next_seq++, take_snoop_txnid());
+    value[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h1F;
+    offer(TRAIL, CH_RSP, value, cycle + 2);
+    wait_drain(200, "masked protocol error again");
+    step(100);
+    check_status("masked protocol error after its clear");
+    write_control(REG_CTRL, 0);
+
+    // Pair one TxnID across RSP and DAT in every order, first with the snoop check causes masked
+    write_control(REG_CTRL, SNOOP_CHECKS);
+    for (int copy = LEAD; copy <= TRAIL; copy++) begin
+      foreach (cross_offsets[k]) cross_channel_case(copy, cross_offsets[k], 1);
+    end
     write_control(REG_CTRL, 0);
+    for (int copy = LEAD; copy <= TRAIL; copy++) begin
+      foreach (cross_offsets[k]) cross_channel_case(copy, cross_offsets[k], 0);
+    end
     note("causes 4 (readout CRC) and 10 (BIST) need a faulty macro, which the readout_crc and bist runs give");
   endtask
 
@@ -1033,33 +1131,21 @@
     expect_no_fault("snoop_cases");
   endtask
 
-  // Credit limits, the full-FIFO deadlock case and link deactivation
-  task automatic test_credits();
+  // Fill the leading DAT FIFO while the receiver holds its DAT credits from link activation on,
+  // so that the trailing copy holds none, then send snoop data first
+  task automatic full_fifo_case(int dat_credits, int limit);
+    automatic string name = $sformatf("full DAT FIFO with snoop data first, %0d outbound DAT credits", dat_credits);
     longint at;
+    longint release_cycle;
     int seq0;
-    set_receiver(15, 1, 1);
-    links_up();
-
-    // Check the credits that an idle link leaves with each copy
-    step(80);
-    for (int channel = 0; channel < 3; channel++) begin
-      note($sformatf("idle %s credits: leading %0d, trailing %0d", channel_name(channel),
-                     u_lead.held_credits(channel), u_trail.held_credits(channel)));
-      if (u_lead.held_credits(channel) != CREDIT_MAX) begin
-        fail($sformatf("credits: the idle leading copy holds %0d %s credits, expected %0d",
-                       u_lead.held_credits(channel), channel_name(channel), CREDIT_MAX));
-      end
-    end
-    $display("FIGURE most_credits_held %0d", (u_lead.most_credits > u_trail.most_credits) ? u_lead.most_credits :
-                                                                                            u_trail.most_credits);
-
-    // Fill the leading DAT FIFO while the receiver holds its DAT credits from link activation on,
-    // so that the trailing copy holds none, then send snoop data first
-    note("full DAT FIFO with snoop data ahead of write data");
+    if (dat_credits == 1) name = "full DAT FIFO with snoop data first, one outbound DAT credit";
+    note(name);
     reset_core(8);
     set_receiver(12, 1, 1);
+    u_receiver.credit_limit[CH_DAT] = dat_credits;
+    release_cycle = cycle + 400;
     u_receiver.withhold_from[CH_DAT] = cycle;
-    u_receiver.withhold_to[CH_DAT] = cycle + 400;
+    u_receiver.withhold_to[CH_DAT] = release_cycle;
     links_up();
     at = cycle + 4;
     seq0 = next_seq;
@@ -1077,8 +1163,107 @@
     for (int i = 0; i < 140; i++) begin
       offer(TRAIL, CH_DAT, make_write(seq0 + i, TXNID_W'(seq0 + i)), at + 162 + i);
     end
-    wait_drain(3000, "full DAT FIFO with snoop data first");
-    expect_no_fault("full DAT FIFO with snoop data first");
+    wait_drain(limit, name);
+    note($sformatf("%s: drained %0d cycles after the credits were released", name, cycle - release_cycle));
+    expect_no_fault(name);
+  endtask
+
+  // The receiver grants each channel's credits once as the link comes up, and again only as flits return
+  // them. Both copies then send REQ, write data, SnpResp and SnpRespData, the trailing copy 4 to 8 cycles
+  // later, and every flit must leave.
+  task automatic outbound_credit_case(int credits);
+    localparam int COUNT = 20;
+    localparam int SNOOPS = 6;
+    localparam int LIMIT = 5000;
+    automatic string name = $sformatf("%0d outbound credits per channel", credits);
+    longint granted_before[3];
+    int collected_before[3];
+    longint at;
+    longint start;
+    if (credits == 1) name = "one outbound credit per channel";
+    note(name);
+    reset_core(8);
+    set_receiver(credits, 1, 1);
+    for (int channel = 0; channel < 3; channel++) begin
+      granted_before[channel] = u_receiver.granted[channel];
+      collected_before[channel] = u_trail.collected[channel];
+    end
+    links_up();
+    step(20);
+
+    // Check the grants of the idle link
+    for (int channel = 0; channel < 3; channel++) begin
+      if (u_receiver.granted[channel] - granted_before[channel] != credits) begin
+        fail($sformatf("%s: the receiver granted %0d %s credits to the idle link", name,
+                       u_receiver.granted[channel] - granted_before[channel], channel_name(channel)));
+      end
+    end
+
+    // Offer the flits, a SnpResp and a SnpRespData after every third write
+    u_model.clear_statistics();
+    at = cycle + 4;
+    for (int i = 0; i < COUNT; i++) begin
+      automatic int delay = 4 + i % 5;
+      automatic flit_t request = make_req(next_seq++, TXNID_W'(i));
+      automatic flit_t write_flit = make_write(next_seq++, TXNID_W'(i));
+      offer_pair(CH_REQ, request, request, at + 2 * i, at + 2 * i + delay);
+      offer_pair(CH_DAT, write_flit, write_flit, at + 2 * i, at + 2 * i + delay);
+      if (i % 3 == 1 && i < 3 * SNOOPS) begin
+        automatic flit_t response = make_rsp(next_seq++, take_snoop_txnid());
+        automatic flit_t snoop = make_snoop_data(next_seq++, take_snoop_txnid());
+        offer_pair(CH_RSP, response, response, at + 2 * i + 1, at + 2 * i + 1 + delay);
+        offer_pair(CH_DAT, snoop, snoop, at + 2 * i + 1, at + 2 * i + 1 + delay);
+      end
+    end
+
+    // Wait for the copies to send every flit. A channel that the block stops keeps its flits in the
+    // trailing copy, with the fault output low.
+    start = cycle;
+    while (pending_stimulus() != 0 && cycle - start < LIMIT) step(1);
+    if (pending_stimulus() != 0) begin
+      fail($sformatf("%s: %0d flits unsent after %0d cycles, %0d REQ, %0d RSP and %0d DAT out, trailing copy given %0d RSP and %0d DAT credits, fault %0d",
+                     name, pending_stimulus(), LIMIT, u_model.out_count[CH_REQ], u_model.out_count[CH_RSP],
+                     u_model.out_count[CH_DAT], u_trail.collected[CH_RSP] - collected_before[CH_RSP],
+                     u_trail.collected[CH_DAT] - collected_before[CH_DAT], fault));
+      return;
+    end
+    wait_drain(200, name);
+    note($sformatf("%s: %0d REQ, %0d RSP and %0d DAT out in %0d cycles", name, u_model.out_count[CH_REQ],
+                   u_model.out_count[CH_RSP], u_model.out_count[CH_DAT], cycle - start));
+    if (u_model.out_count[CH_REQ] != COUNT || u_model.out_count[CH_RSP] != SNOOPS ||
+        u_model.out_count[CH_DAT] != COUNT + SNOOPS) begin
+      fail($sformatf("%s: outbound flit count differs from the offered count", name));
+    end
+    expect_no_fault(name);
+  endtask
+
+  // Credit limits, the full-FIFO deadlock case and link deactivation
+  task automatic test_credits();
+    longint at;
+    set_receiver(15, 1, 1);
+    links_up();
+
+    // Check the credits that an idle link leaves with each copy
+    step(80);
+    for (int channel = 0; channel < 3; channel++) begin
+      note($sformatf("idle %s credits: leading %0d, trailing %0d", channel_name(channel),
+                     u_lead.held_credits(channel), u_trail.held_credits(channel)));
+      if (u_lead.held_credits(channel) != CREDIT_MAX) begin
+        fail($sformatf("credits: the idle leading copy holds %0d %s credits, expected %0d",
+                       u_lead.held_credits(channel), channel_name(channel), CREDIT_MAX));
+      end
+    end
+    $display("FIGURE most_credits_held %0d", (u_lead.most_credits > u_trail.most_credits) ? u_lead.most_credits :
+                                                                                            u_trail.most_credits);
+
+    // Send every channel over two outbound credits, then over one
+    outbound_credit_case(2);
+    outbound_credit_case(1);
+
+    // Fill the leading DAT FIFO with snoop data first in the trailing copy, at 12 outbound DAT credits
+    // and at one
+    full_fifo_case(12, 3000);
+    full_fifo_case(1, 5000);
     set_receiver(15, 1, 1);
 
     // Deactivate both links, return the credits, and wake up
