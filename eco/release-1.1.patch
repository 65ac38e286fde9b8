diff -ruN a/rtl/reset_control.v b/rtl/reset_control.v
--- a/rtl/reset_control.v	2026-12-23 00:13:44.392587094 +0000
+++ b/rtl/reset_control.v	2026-12-23 00:13:44.622602749 +0000
@@ -25,6 +25,7 @@
     wire dp_source_rst_n;
     wire dp_sync_rst_n;
     wire spi_idle_n;
+    wire bist_synced;
 
     // CLK DOMAIN
     reset_sync u_clk_sync (
@@ -41,13 +42,19 @@
     );
 
     // BIST ENABLE SYNCHRONIZER
+    // The synchronizer's second flop is in a scan chain, and the SRAMs have no
+    // timing on A_BIST_EN. Gating its output with test_mode holds the pins low
+    // through shift and capture. Every functional load takes the gated signal,
+    // which equals the synchronizer's output whenever test_mode is low.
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
