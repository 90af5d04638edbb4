diff -ruN a/rtl/lsc_snoop.sv b/rtl/lsc_snoop.sv
--- a/rtl/lsc_snoop.sv
+++ b/rtl/lsc_snoop.sv
@@ -111,7 +111,9 @@
   logic                          pair_write;
   logic                          dat_slot_free;
   logic                          table_read;
+  logic                          crc_read;
   logic [INDEX_W-1:0]            table_read_index;
+  logic                          line_write;
   logic                          line_read;
   logic [INDEX_W-1:0]            line_read_index;
   logic [63:0]                   payload_rd_data;
@@ -359,7 +361,7 @@
   assign trail_line_read = trail_dat_valid
                            && !(lead_dat_valid && lead_dat_flit[DAT_TXNID_LSB +: INDEX_W]
                                                   == trail_dat_flit[DAT_TXNID_LSB +: INDEX_W]);
-  assign line_read = trail_line_read || bypass_line_read || fetch_line;
+  assign line_read = (trail_line_read && !quiet) || bypass_line_read || fetch_line;
   always_comb begin
     if (trail_line_read) begin
       line_read_index = trail_dat_flit[DAT_TXNID_LSB +: INDEX_W];
@@ -370,6 +372,12 @@
     end
   end
 
+  // Read the CRC macro only for snoop data: a later DAT arrival or a ready DAT readout
+  assign crc_read = (pair_en && later_channel) || fetch_line;
+
+  // Write no line while the block is quiet
+  assign line_write = lead_dat_valid && !quiet;
+
   // A ready readout yields the payload read port to a later arrival
   assert property (@(posedge clk) disable iff (!rst_sync_n) !(pair_en && fetch));
 
@@ -428,12 +436,12 @@
     .wr_addr   (MACRO_AW'(alloc_index)),
     .wr_data   (crc_data),
     .wr_mask   (crc_mask),
-    .rd_en     (table_read),
+    .rd_en     (crc_read),
     .rd_addr   (MACRO_AW'(table_read_index)),
     .rd_data   (crc_rd_data)
   );
 
-  // Line buffer, written by every leading snoop DAT from its port register
+  // Line buffer, written by every leading snoop DAT from its port register while the block is not quiet
   for (genvar m = 0; m < 8; m++) begin : g_line
     lsc_mem_collar #(
       .DEPTH (MACRO_DEPTH),
@@ -443,7 +451,7 @@
       .bist_mode (bist_mode),
       .bist_cmd  (bist_cmd),
       .fail      (bist_fail_vec[2 + m]),
-      .wr_en     (lead_dat_valid),
+      .wr_en     (line_write),
       .wr_addr   (MACRO_AW'(lead_dat_flit[DAT_TXNID_LSB +: INDEX_W])),
       .wr_data   (lead_dat_flit[64 * m +: 64]),
       .wr_mask   ({64{1'b1}}),
diff -ruN a/sim/fakeregfile_128x64.v b/sim/fakeregfile_128x64.v
--- a/sim/fakeregfile_128x64.v
+++ b/sim/fakeregfile_128x64.v
@@ -1,7 +1,7 @@
 // Simulation model of fakeregfile_128x64
 `ifndef LSC_SRAM_SIM_PKG
 `define LSC_SRAM_SIM_PKG
-// Test hooks for the top-level bench: access counts and a stuck-at-one cell per macro. Both models
+// Test hooks for the top-level bench: access counts, the rows last accessed and a stuck-at-one cell per macro. Both models
 // carry the package, and the first one read defines it.
 package lsc_sram_sim;
 
@@ -9,6 +9,8 @@
 
   longint reads[MACROS];
   longint writes[MACROS];
+  int     read_row[MACROS] = '{default: -1};
+  int     write_row[MACROS] = '{default: -1};
   int     models[MACROS];
   int     unplaced = 0;
   bit     stuck[MACROS];
@@ -121,6 +123,7 @@
     if (wen_in) begin
       mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
       if (number >= 0) lsc_sram_sim::writes[number] = lsc_sram_sim::writes[number] + 1;
+      if (number >= 0) lsc_sram_sim::write_row[number] = int'(waddr_in);
     end
   end
 
@@ -129,6 +132,7 @@
     if (ren_in) begin
       rdata_out <= mem[raddr_in] | lsc_sram_sim::stuck_bits(number, raddr_in);
       if (number >= 0) lsc_sram_sim::reads[number] = lsc_sram_sim::reads[number] + 1;
+      if (number >= 0) lsc_sram_sim::read_row[number] = int'(raddr_in);
     end
   end
 
diff -ruN a/sim/fakeregfile_64x64.v b/sim/fakeregfile_64x64.v
--- a/sim/fakeregfile_64x64.v
+++ b/sim/fakeregfile_64x64.v
@@ -1,7 +1,7 @@
 // Simulation model of fakeregfile_64x64
 `ifndef LSC_SRAM_SIM_PKG
 `define LSC_SRAM_SIM_PKG
-// Test hooks for the top-level bench: access counts and a stuck-at-one cell per macro. Both models
+// Test hooks for the top-level bench: access counts, the rows last accessed and a stuck-at-one cell per macro. Both models
 // carry the package, and the first one read defines it.
 package lsc_sram_sim;
 
@@ -9,6 +9,8 @@
 
   longint reads[MACROS];
   longint writes[MACROS];
+  int     read_row[MACROS] = '{default: -1};
+  int     write_row[MACROS] = '{default: -1};
   int     models[MACROS];
   int     unplaced = 0;
   bit     stuck[MACROS];
@@ -121,6 +123,7 @@
     if (wen_in) begin
       mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
       if (number >= 0) lsc_sram_sim::writes[number] = lsc_sram_sim::writes[number] + 1;
+      if (number >= 0) lsc_sram_sim::write_row[number] = int'(waddr_in);
     end
   end
 
@@ -129,6 +132,7 @@
     if (ren_in) begin
       rdata_out <= mem[raddr_in] | lsc_sram_sim::stuck_bits(number, raddr_in);
       if (number >= 0) lsc_sram_sim::reads[number] = lsc_sram_sim::reads[number] + 1;
+      if (number >= 0) lsc_sram_sim::read_row[number] = int'(raddr_in);
     end
   end
 
diff -ruN a/tb/hacksaw_lsc_tb.sv b/tb/hacksaw_lsc_tb.sv
--- a/tb/hacksaw_lsc_tb.sv
+++ b/tb/hacksaw_lsc_tb.sv
@@ -267,6 +267,7 @@
   always @(posedge tb_clk) begin
     if (error_count != 0 && !finished) begin
       finished = 1;
+      print_macro_figures();
       $display("BENCH FAIL %s", first_error);
       $finish;
     end
@@ -278,6 +279,7 @@
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     wait (cycle >= watchdog_cycles);
     finished = 1;
+    print_macro_figures();
     $display("BENCH FAIL watchdog: the run did not finish within %0d cycles", watchdog_cycles);
     $finish;
   end
@@ -535,8 +537,9 @@
     step(2);
     note($sformatf("macro reads/writes%s", macro_counts()));
     $display("[%0d] %s: done, %0d fill cycles checked", cycle, test_name, fill_checked);
+    print_macro_figures();
     finished = 1;
-    if (error_count != 0) begin
+    if (error_count != 0 || late_error_count != 0) begin
       $display("BENCH FAIL %s", first_error);
     end else begin
       $display("BENCH PASS");
diff -ruN a/tb/lsc_tb_macros.svh b/tb/lsc_tb_macros.svh
--- a/tb/lsc_tb_macros.svh
+++ b/tb/lsc_tb_macros.svh
@@ -36,6 +36,11 @@
   longint run_lead_snoop_dat = 0;
   longint run_line_writes_quiet = 0;
   longint run_line_reads_quiet = 0;
+  longint run_crc_reads_rsp = 0;
+
+  // Mark the table rows that hold an RSP entry. A payload write without a CRC write at the same edge
+  // is an RSP first arrival, and a CRC write is snoop data. A row written by neither is not RSP.
+  bit rsp_row[128];
 
   function automatic int macro_depth(int m);
     return (m < M_PAYLOAD) ? FIFO_DEPTH : 64;
@@ -110,6 +115,7 @@
     automatic longint dr[MACROS];
     automatic longint dw[MACROS];
     automatic bit any_access = 0;
+    automatic bit crc_read_rsp = 0;
     for (int m = 0; m < MACROS; m++) begin
       dr[m] = lsc_sram_sim::reads[m] - last_reads[m];
       dw[m] = lsc_sram_sim::writes[m] - last_writes[m];
@@ -117,13 +123,20 @@
       last_writes[m] = lsc_sram_sim::writes[m];
       if (dr[m] != 0 || dw[m] != 0) any_access = 1;
     end
+
+    // Classify the CRC read by the row's entry before this edge's writes, as the macro returns the old word
+    if (dr[M_CRC] != 0 && lsc_sram_sim::read_row[M_CRC] >= 0) crc_read_rsp = rsp_row[lsc_sram_sim::read_row[M_CRC]];
+    if (dw[M_PAYLOAD] != 0 && lsc_sram_sim::write_row[M_PAYLOAD] >= 0) begin
+      rsp_row[lsc_sram_sim::write_row[M_PAYLOAD]] = (dw[M_CRC] == 0);
+    end
+    if (dw[M_CRC] != 0 && lsc_sram_sim::write_row[M_CRC] >= 0) rsp_row[lsc_sram_sim::write_row[M_CRC]] = 0;
     if (macro_trace && any_access) begin
       $display("[%0d] macro trace: rst_n %0d fault %0d, REQ %0d/%0d DAT %0d/%0d payload %0d/%0d CRC %0d/%0d line %0d/%0d",
                cycle, rst_n, fault, dr[M_REQ], dw[M_REQ], dr[M_DAT], dw[M_DAT], dr[M_PAYLOAD], dw[M_PAYLOAD],
                dr[M_CRC], dw[M_CRC], dr[M_LINE], dw[M_LINE]);
     end
     if (macro_checks && checks_on) begin
-      // The macros of one FIFO, of the line buffer, and the payload and CRC reads share their enables
+      // The macros of one FIFO and of the line buffer share their enables
       for (int m = 0; m < MACROS; m++) begin
         automatic int first = (m < M_DAT) ? M_REQ : (m < M_PAYLOAD) ? M_DAT : (m < M_LINE) ? m : M_LINE;
         if (dr[m] != dr[first] || dw[m] != dw[first]) begin
@@ -131,10 +144,19 @@
                          macro_name(first), macro_name(m), dr[first], dr[m], dw[first], dw[m]));
         end
       end
-      if (dr[M_CRC] != dr[M_PAYLOAD]) begin
+      // Read the CRC macro only with the payload, and only for snoop data
+      if (dr[M_CRC] > dr[M_PAYLOAD]) begin
         fail($sformatf("macro accesses: snoop CRC read %0d times and payload %0d times in one edge",
                        dr[M_CRC], dr[M_PAYLOAD]));
       end
+      // Report the first access that breaks the rule and count the others
+      if (crc_read_rsp) begin
+        if (run_crc_reads_rsp == 0) begin
+          fail_at_end($sformatf("macro accesses: snoop CRC read at row %0d, which holds an RSP entry",
+                                lsc_sram_sim::read_row[M_CRC]));
+        end
+        run_crc_reads_rsp++;
+      end
       // Nothing is accessed at an edge whose previous edge was in reset
       if (rst_low[1] && any_access) begin
         fail($sformatf("macro accesses: a macro accessed in reset:%s", macro_counts()));
@@ -146,7 +168,13 @@
           fail($sformatf("macro accesses: %s read while quiet", macro_name(m)));
         end
       end
+      // Check the line buffer from the first quiet edge on. Unlike a FIFO read, no line read is launched
+      // before the fault to complete in the first quiet cycle.
       if (quiet[0]) begin
+        if ((dw[M_LINE] != 0 || dr[M_LINE] != 0) && run_line_writes_quiet + run_line_reads_quiet == 0) begin
+          fail_at_end($sformatf("macro accesses: line buffer written %0d and read %0d times in one edge while quiet",
+                                dw[M_LINE], dr[M_LINE]));
+        end
         run_line_writes_quiet += dw[M_LINE];
         run_line_reads_quiet += dr[M_LINE];
       end
@@ -230,8 +258,21 @@
       fail($sformatf("%s: snoop payload read %0d times for %0d flits, %0d first arrivals and %0d responses", where,
                      win_reads(M_PAYLOAD), snoop_in + win_snoop_rsp, win_writes(M_PAYLOAD), snoop_out));
     end
+    // The CRC macro is read only for snoop data: a later snoop data arrival or a snoop data readout
+    if (win_reads(M_CRC) > win_reads(M_PAYLOAD) ||
+        win_reads(M_CRC) > snoop_in - win_writes(M_CRC) + win_snoop_dat_out) begin
+      fail_at_end($sformatf("%s: snoop CRC read %0d times, payload %0d, for %0d snoop data flits, %0d CRC writes and %0d responses",
+                            where, win_reads(M_CRC), win_reads(M_PAYLOAD), snoop_in, win_writes(M_CRC),
+                            win_snoop_dat_out));
+    end
   endtask
 
+  // Print the whole-run accesses that the macro rule forbids, counted also at edges that failed a check
+  function automatic void print_macro_figures();
+    $display("FIGURE crc_reads_rsp %0d", run_crc_reads_rsp);
+    $display("FIGURE line_accesses_quiet %0d", run_line_reads_quiet + run_line_writes_quiet);
+  endfunction
+
   // No macro access while the drained block waits
   task automatic check_macros_idle(string where);
     longint reads_before[MACROS];
diff -ruN a/tb/lsc_tb_pkg.sv b/tb/lsc_tb_pkg.sv
--- a/tb/lsc_tb_pkg.sv
+++ b/tb/lsc_tb_pkg.sv
@@ -49,6 +49,7 @@
 
   // Error collection
   int error_count = 0;
+  int late_error_count = 0;
   string first_error = "";
   bit checks_on = 0;
   bit finished = 0;
@@ -56,10 +57,18 @@
   function automatic void fail(string message);
     if (finished) return;
     $display("[%0d] ERROR %s", cycle, message);
-    if (error_count == 0) first_error = message;
+    if (error_count == 0 && late_error_count == 0) first_error = message;
     error_count++;
   endfunction
 
+  // Fail the run at its end but let it go on, so that its whole-run figures count every access
+  function automatic void fail_at_end(string message);
+    if (finished) return;
+    $display("[%0d] ERROR %s", cycle, message);
+    if (error_count == 0 && late_error_count == 0) first_error = message;
+    late_error_count++;
+  endfunction
+
   function automatic void clear_snoop_owners();
     foreach (snoop_owner[i]) snoop_owner[i] = -1;
   endfunction
diff -ruN a/tb/lsc_tb_tests.svh b/tb/lsc_tb_tests.svh
--- a/tb/lsc_tb_tests.svh
+++ b/tb/lsc_tb_tests.svh
@@ -217,6 +217,12 @@
       automatic int seq = next_seq++;
       offer(LEAD, CH_RSP, make_rsp(seq, take_snoop_txnid()), cycle + 2 + i, 1, 0, seq);
     end
+
+    // Send snoop data from both copies, which must neither write nor read the line buffer
+    for (int i = 0; i < 8; i++) begin
+      automatic int seq = next_seq++;
+      offer(LEAD, CH_DAT, make_snoop_data(seq, take_snoop_txnid()), cycle + 2 + i, 1, 0, seq);
+    end
     for (int i = 0; i < FIFO_DEPTH + 20; i++) begin
       offer(LEAD, CH_REQ, make_req(next_seq++, 12'h0E0), cycle + 30 + i);
       offer(LEAD, CH_DAT, make_write(next_seq++, 12'h0E1), cycle + 30 + i);
