diff -ruN a/rtl/lsc_outbound.sv b/rtl/lsc_outbound.sv
--- a/rtl/lsc_outbound.sv	2026-12-24 14:41:55.912823305 +0000
+++ b/rtl/lsc_outbound.sv	2026-12-24 14:43:26.753401946 +0000
@@ -176,10 +176,11 @@
   end
 
   // Forward credits. One RSP or DAT credit stays in the pool while the trailing copy holds one on that
-  // channel, so that a leading later arrival finds a pool credit and leaves at once, and while an entry
-  // of that channel holds a trailing first arrival or is ready, since it will need a pool credit to
-  // leave. The owed case does not hold on DAT while the skew FIFO holds write data that the trailing
-  // copy still owes, because those flits must drain before the leading copy can send the partner.
+  // channel, so that a leading later arrival finds a pool credit and leaves at once, and while a
+  // trailing snoop flit of that channel is on its way to its entry or an entry of that channel holds a
+  // trailing first arrival or is ready, since it will need a pool credit to leave. The owed case does
+  // not hold on DAT while the skew FIFO holds write data that the trailing copy still owes, because
+  // those flits must drain before the leading copy can send the partner.
   assign reserve_rsp = trail_holds[0] | snp_trail_owed[0];
   assign reserve_dat = trail_holds[1] | (snp_trail_owed[1] & !dat_fifo_held);
   assign trail_allow[0] = pool_req != 4'd0;
diff -ruN a/rtl/lsc_snoop.sv b/rtl/lsc_snoop.sv
--- a/rtl/lsc_snoop.sv	2026-12-24 14:41:55.913028690 +0000
+++ b/rtl/lsc_snoop.sv	2026-12-24 14:43:26.753121011 +0000
@@ -75,6 +75,8 @@
   logic [3:0][63:0]              p1_word;
 
   // Entries
+  logic [1:0]                    entry_trail_owed;
+  logic [1:0]                    trail_pending;
   logic [3:0][INDEX_W-1:0]       look_index;
   logic [3:0][1:0]               look_state;
   logic [3:0][UPPER_W-1:0]       look_upper;
@@ -194,7 +196,7 @@
     .scan_state    (scan_state),
     .scan_channel  (scan_channel),
     .scan_stamp    (scan_stamp),
-    .trail_owed    (snp_trail_owed)
+    .trail_owed    (entry_trail_owed)
   );
 
   // Admission
@@ -263,9 +265,14 @@
     .return_rsp          (admit_return_rsp),
     .return_dat          (admit_return_dat),
     .cause_collision     (cause_collision),
-    .lead_rsp_queue_free (lead_rsp_queue_free)
+    .lead_rsp_queue_free (lead_rsp_queue_free),
+    .trail_pending       (trail_pending)
   );
 
+  // A channel's pool owes the trailing copy a credit while a trailing snoop flit of the channel is on
+  // its way to its entry, and while an entry of the channel holds a trailing first arrival or is ready
+  assign snp_trail_owed = entry_trail_owed | trail_pending;
+
   // Readout
   lsc_snoop_readout #(
     .ENTRIES (SNOOP_ENTRIES),
diff -ruN a/rtl/lsc_snoop_admit.sv b/rtl/lsc_snoop_admit.sv
--- a/rtl/lsc_snoop_admit.sv	2026-12-24 14:41:55.913814610 +0000
+++ b/rtl/lsc_snoop_admit.sv	2026-12-24 14:43:07.232241550 +0000
@@ -84,7 +84,10 @@
   output logic                            return_rsp,
   output logic                            return_dat,
   output logic                            cause_collision,
-  output logic [4:0]                      lead_rsp_queue_free
+  output logic [4:0]                      lead_rsp_queue_free,
+
+  // Trailing snoop flits on their way to their entries, per channel (0 RSP, 1 DAT)
+  output logic [1:0]                      trail_pending
 );
 
   localparam logic [1:0] EMPTY = 2'd0;
@@ -593,6 +596,11 @@
     c_channel <= next_channel;
   end
 
+  // A trailing snoop flit is on its way to its entry from its port register until its candidate is
+  // decided, and the entry shows it from the cycle after
+  assign trail_pending[0] = p1_valid[TR] || !q_empty[TR] || c_valid[TR];
+  assign trail_pending[1] = p1_valid[TD] || !q_empty[TD] || c_valid[TD];
+
   // The CRC queue runs at most one push behind its header queue
   assert property (@(posedge clk) disable iff (!rst_sync_n) crc_q_count <= q_count[TD] && q_count[TD] <= crc_q_count + 1'b1);
 
diff -ruN a/tb/lsc_tb_tests.svh b/tb/lsc_tb_tests.svh
--- a/tb/lsc_tb_tests.svh	2026-12-24 14:41:55.915696171 +0000
+++ b/tb/lsc_tb_tests.svh	2026-12-24 14:58:50.085470345 +0000
@@ -167,28 +167,38 @@
     note($sformatf("continuous ordered latency %0d to %0d", u_model.ordered_latency_min, u_model.ordered_latency_max));
     if (u_model.ordered_latency_max > ordered_worst) ordered_worst = u_model.ordered_latency_max;
 
-    // Check a leading copy 1 and 2 cycles behind again with three outbound credits per channel, so
-    // that the trailing copy holds two of them and the pool keeps the third
-    reset_core(8);
-    set_receiver(3, 1, 1);
-    links_up();
-    for (int channel = 1; channel < 3; channel++) begin
-      for (int offset = -2; offset <= -1; offset++) begin
-        automatic int seq = next_seq++;
-        automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
-        automatic flit_t value = (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
-        automatic longint at = cycle + 6;
-        automatic longint pairs = u_model.snoop_pairs;
-        automatic longint start = cycle;
-        offer_pair(channel, value, value, at, at + offset);
-        wait_drain(100, "latency");
-        while (u_model.snoop_pairs == pairs && cycle - start < 100) step(1);
-        if (u_model.snoop_pairs == pairs) fail($sformatf("latency: %s snoop response never left", channel_name(channel)));
-        note($sformatf("%s snoop at three credits, trailing %0d cycles after leading: %0d cycles after the later copy",
-                       channel_name(channel), offset, u_model.snoop_latency_last));
-        if (u_model.snoop_latency_last > 7) fail($sformatf("latency: %s snoop latency %0d at three credits, limit 7",
-                                                          channel_name(channel), u_model.snoop_latency_last));
-        if (u_model.snoop_latency_last > snoop_worst) snoop_worst = u_model.snoop_latency_last;
+    // Check a leading copy 1 and 2 cycles behind a trailing first arrival again with one, two and three
+    // outbound credits per channel. At two and three the trailing copy holds one or two of them and the
+    // pool keeps the other, also while the trailing flit is on its way to its entry, so the response
+    // leaves within 7 cycles. At one the only credit travels with the trailing flit, and the leading
+    // later arrival waits for it to come back: 11 cycles.
+    for (int credits = 1; credits <= 3; credits++) begin
+      automatic int limit = (credits == 1) ? 11 : 7;
+      reset_core(8);
+      set_receiver(credits, 1, 1);
+      links_up();
+      for (int channel = 1; channel < 3; channel++) begin
+        for (int offset = -2; offset <= -1; offset++) begin
+          automatic int seq = next_seq++;
+          automatic logic [TXNID_W-1:0] txnid = take_snoop_txnid();
+          automatic flit_t value = (channel == CH_RSP) ? make_rsp(seq, txnid) : make_snoop_data(seq, txnid);
+          automatic longint at = cycle + 6;
+          automatic longint pairs = u_model.snoop_pairs;
+          automatic longint start = cycle;
+          offer_pair(channel, value, value, at, at + offset);
+
+          // Wait for the response before the drain, whose idle check would count the late readout
+          while (u_model.snoop_pairs == pairs && cycle - start < 100) step(1);
+          if (u_model.snoop_pairs == pairs) fail($sformatf("latency: %s snoop response never left", channel_name(channel)));
+          wait_drain(100, "latency");
+          note($sformatf("%s snoop at %0d outbound credits, trailing %0d cycles after leading: %0d cycles after the later copy",
+                         channel_name(channel), credits, offset, u_model.snoop_latency_last));
+          if (u_model.snoop_latency_last > limit) begin
+            fail($sformatf("latency: %s snoop latency %0d at %0d outbound credits, limit %0d",
+                           channel_name(channel), u_model.snoop_latency_last, credits, limit));
+          end
+          if (credits > 1 && u_model.snoop_latency_last > snoop_worst) snoop_worst = u_model.snoop_latency_last;
+        end
       end
     end
     $display("FIGURE ordered_latency_cycles %0d", ordered_worst);
