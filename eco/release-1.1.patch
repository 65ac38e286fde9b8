diff -ruN a/rtl/reset_control.v b/rtl/reset_control.v
--- a/rtl/reset_control.v	2026-12-23 00:30:34.531512694 +0000
+++ b/rtl/reset_control.v	2026-12-23 01:45:28.493528492 +0000
@@ -25,6 +25,7 @@
     wire dp_source_rst_n;
     wire dp_sync_rst_n;
     wire spi_idle_n;
+    wire bist_synced;
 
     // CLK DOMAIN
     reset_sync u_clk_sync (
@@ -41,13 +42,20 @@
     );
 
     // BIST ENABLE SYNCHRONIZER
+    // The second flop is in a scan chain and the SRAMs have no timing on
+    // A_BIST_EN, so its output is gated with test_mode to hold their BIST select
+    // low through shift and capture. Every functional load takes the gated
+    // signal (SRAM selects, BIST controller, register busy terms, word 0 copies,
+    // datapath reset request), and test_mode is low in function and in BIST.
     sync_2ff u_bist_sync (
         .clk   (clk),
         .rst_n (clk_rst_n),
         .d     (bist_en),
-        .q     (bist_active)
+        .q     (bist_synced)
     );
 
+    assign bist_active = bist_synced & ~test_mode;
+
     // FIFO POINTERS
     reset_sync u_adc_ptr_sync (
         .clk       (adc_clk),
diff -ruN a/tb/pienza_stw_tb.sv b/tb/pienza_stw_tb.sv
--- a/tb/pienza_stw_tb.sv	2026-12-23 00:30:34.531954923 +0000
+++ b/tb/pienza_stw_tb.sv	2026-12-23 01:45:28.492536472 +0000
@@ -151,6 +151,21 @@
     set_adc_phase(adc_phase_ns);
   end
 
+  // Moves every later adc_clk edge shift_ns later (less than one clk period), as a drift of
+  // the board's clock delay would. The change is made in the clk cycle after an adc_clk
+  // edge, so that the next edge is the one that moves.
+  task automatic delay_adc_clk(real shift_ns);
+    @(posedge adc_clk);
+    wait_cycles(1);
+    @(negedge clk);
+    adc_phase_ns = adc_phase_ns + shift_ns;
+    adc_offset_ns = adc_offset_ns + shift_ns;
+    if (adc_offset_ns >= period_ns) begin
+      adc_offset_ns = adc_offset_ns - period_ns;
+      adc_parity = adc_parity ^ 1;
+    end
+  endtask
+
   always @(posedge clk) begin
     if ((cyc & 1) == adc_parity) begin
       fork
@@ -248,7 +263,7 @@
       "rates":     test_rates();
       "lock":      test_lock();
       "adc_phase": test_adc_phase();
-      "bist":      test_bist();
+      "bist":      begin test_bist(); test_bist_test_mode(); end
       "windows":   test_windows();
       "actuator":  test_actuator();
       "datapath":  test_datapath();
diff -ruN a/tb/pienza_stw_tb_tests.svh b/tb/pienza_stw_tb_tests.svh
--- a/tb/pienza_stw_tb_tests.svh	2026-12-23 00:30:34.532175767 +0000
+++ b/tb/pienza_stw_tb_tests.svh	2026-12-23 02:05:13.701147933 +0000
@@ -941,6 +941,115 @@
     report_coverage("bist");
   endtask
 
+  // BIST AND TEST MODE
+  localparam int BIST_PASS_EDGES = 5126;   // clk edges from a bist_en rise to bist_done
+  localparam int BIST_SYNC_EDGES = 2;      // bist_en synchronizer
+
+  // Changes test_mode while rst_n is low, as the test-mode entry asks, then releases rst_n.
+  // In test mode the datapath leaves reset with rst_n, and its first code cuts the DAC frame
+  // of the release short.
+  task automatic reset_into_mode(bit level);
+    #(period_ns * 0.37);
+    rst_n = 0;
+    wait_cycles(3);
+    test_mode = level;
+    dac_cut_cycle = cyc;
+    reset_chip(3);
+  endtask
+
+  // Counts rising clk edges from now until bist_done is high, and fails on bist_fail.
+  task automatic bist_done_edges(int limit, output int edges);
+    int from;
+    from = cyc;
+    edges = -1;
+    while (edges < 0 && cyc - from < limit) begin
+      @(negedge clk);
+      if (bist_fail !== 1'b0) fail("bist_fail high during a pass on a good chip");
+      if (bist_done === 1'b1) edges = cyc - from;
+    end
+  endtask
+
+  task automatic test_bist_test_mode();
+    int edges;
+
+    // words that a pass would clear
+    reset_chip(4);
+    reg_write(TEMPLATE_BASE + 5 * 512 + 7, 32'h1234_5678);
+    reg_write(TABLE_BASE + 2 * 9, 32'h0000_a5c3);
+    reg_write(TABLE_BASE + 2 * 9 + 1, 32'h7654_3210);
+
+    // bist_en inside a test_mode window starts no pass
+    reset_into_mode(1);
+    wait_cycles(20);
+    #(period_ns * 0.2);
+    bist_en = 1;
+    bist_done_edges(BIST_PASS_EDGES + 500, edges);
+    if (edges >= 0) fail($sformatf("bist_done rose %0d cycles after bist_en while test_mode was high", edges));
+    bist_en = 0;
+    wait_cycles(10);
+    reset_into_mode(0);
+    reg_check(TEMPLATE_BASE + 5 * 512 + 7, 32'h1234_5678);
+    reg_check(TABLE_BASE + 2 * 9, 32'h0000_a5c3);
+    reg_check(TABLE_BASE + 2 * 9 + 1, 32'h7654_3210);
+    reg_check(BIST_RESULT, 0);
+    check_status("after bist_en in test mode", 'h300, 0);
+
+    // the stated order: test_mode low, then bist_en
+    #(period_ns * 0.2);
+    bist_en = 1;
+    bist_done_edges(BIST_PASS_EDGES + 500, edges);
+    if (edges != BIST_PASS_EDGES)
+      fail($sformatf("bist_done rose %0d cycles after bist_en, not %0d", edges, BIST_PASS_EDGES));
+    reg_check(BIST_RESULT, 'h10000);
+    check_status("BIST pass after test mode", 'h300, 'h100);
+    reg_check(TEMPLATE_BASE + 5 * 512 + 7, 0);
+    #(period_ns * 0.2);
+    bist_en = 0;
+    wait_cycles(BIST_SYNC_EDGES);
+    @(negedge clk);
+    if (bist_done !== 1'b1) fail("bist_done fell within two cycles of bist_en");
+    @(negedge clk);
+    if (bist_done !== 1'b0) fail("bist_done high three cycles after bist_en fell");
+
+    // test_mode falling with bist_en high starts a pass without the synchronizer
+    reset_into_mode(1);
+    wait_cycles(20);
+    #(period_ns * 0.2);
+    bist_en = 1;
+    bist_done_edges(200, edges);
+    if (edges >= 0) fail($sformatf("bist_done rose %0d cycles after bist_en while test_mode was high", edges));
+    wait_both_low();
+    test_mode = 0;
+    dac_cut_cycle = cyc;
+    bist_done_edges(BIST_PASS_EDGES + 500, edges);
+    if (edges != BIST_PASS_EDGES - BIST_SYNC_EDGES)
+      fail($sformatf("bist_done rose %0d cycles after test_mode fell, not %0d", edges,
+                     BIST_PASS_EDGES - BIST_SYNC_EDGES));
+    #(period_ns * 0.2);
+    bist_en = 0;
+    wait_cycles(10);
+
+    // test_mode rising during a pass aborts it, and its fall starts a new one
+    #(period_ns * 0.2);
+    bist_en = 1;
+    wait_cycles(1000);
+    wait_both_low();
+    test_mode = 1;
+    bist_done_edges(BIST_PASS_EDGES, edges);
+    if (edges >= 0) fail($sformatf("bist_done rose %0d cycles after test_mode rose during a pass", edges));
+    wait_both_low();
+    test_mode = 0;
+    dac_cut_cycle = cyc;
+    bist_done_edges(BIST_PASS_EDGES + 500, edges);
+    if (edges != BIST_PASS_EDGES - BIST_SYNC_EDGES)
+      fail($sformatf("bist_done rose %0d cycles after test_mode fell, not %0d", edges,
+                     BIST_PASS_EDGES - BIST_SYNC_EDGES));
+    reg_check(BIST_RESULT, 'h10000);
+    #(period_ns * 0.2);
+    bist_en = 0;
+    reset_chip(4);
+  endtask
+
   // RUN: WINDOWS
   task automatic test_windows();
     int words [$];
@@ -1013,6 +1122,7 @@
   task automatic test_actuator();
     longint data;
     int last;
+    real drift;
     base.nominal = 32'h4123_4567;
     base.slot_inc = 0;
     write_timebase();
@@ -1043,6 +1153,20 @@
     last = dac_code.size() - 1;
     if (data != dac_code[last] && data != dac_code[last - 1] && data != dac_code[last - 2])
       fail($sformatf("DAC_CODE 0x%04h is none of the last frames", data));
+
+    // adc_clk drifting later during a fast move
+    // The read side keeps the schedule that it took at its start, 3 * period_ns - adc_offset_ns
+    // after each write. A drift of all but half a cycle of that leaves each write half a cycle
+    // ahead of its read, before the synchronizer shows it.
+    clear_status();
+    drift = 2.5 * period_ns - adc_offset_ns;
+    src.add_fringe(next_sample_after(cyc + 20), 0.1);
+    wait_cycles(40);
+    for (int step = 0; step < 3; step++) delay_adc_clk(drift / 3.0);
+    wait_cycles(100);
+    src.add_fringe(next_sample_after(cyc + 20), 0.0);
+    position_check("after a fast move with adc_clk drifted");
+    check_status("after the adc_clk drift", 'h30, 0);
     stop_datapath();
     check_dac("actuator");
   endtask
