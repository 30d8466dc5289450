diff --git a/rtl/im2c.sv b/rtl/im2c.sv
index f3bf067..4e02e44 100644
--- a/rtl/im2c.sv
+++ b/rtl/im2c.sv
@@ -239,7 +239,7 @@ module im2c
   regs u_regs (
     .clk              (clk_core),
     .rst              (core_reset),
-    .test_enable      (scan_mode),
+    .test_enable      (scan_en),
     .req              (host_req),
     .write            (host_write),
     .addr             (host_addr),
@@ -323,7 +323,7 @@ module im2c
   ) u_array (
     .clk           (clk_core),
     .rst           (core_reset),
-    .test_enable   (scan_mode),
+    .test_enable   (scan_en),
     .strobe        (strobe),
     .base_valid    (base_valid),
     .base_word     (base_word),
@@ -349,7 +349,7 @@ module im2c
   tap_bank u_taps (
     .clk            (clk_core),
     .rst            (core_reset),
-    .test_enable    (scan_mode),
+    .test_enable    (scan_en),
     .sol_tap_we     (sol_tap_we),
     .sol_tap_idx    (sol_tap_idx),
     .sol_tap_re     (sol_tap_re),
@@ -477,7 +477,7 @@ module im2c
   snapshot u_snapshot (
     .clk           (clk_core),
     .rst           (core_reset),
-    .test_enable   (scan_mode),
+    .test_enable   (scan_en),
     .capture_start (capture_start),
     .capture_tag   (capture_tag),
     .capture_stop  (capture_stop),
@@ -511,7 +511,7 @@ module im2c
   ) u_solver (
     .clk         (clk_core),
     .rst         (core_reset),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .start       (solve_start),
     .stop        (solve_stop),
     .load_shift  (load_shift),
@@ -553,7 +553,7 @@ module im2c
   // snapshot macros, south edge
   sram_256x64 u_tx_snap0 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (tx_snap_ce[0]),
     .we          (tx_snap_we[0]),
     .addr        (tx_snap_addr[7:0]),
@@ -563,7 +563,7 @@ module im2c
 
   sram_256x64 u_tx_snap1 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (tx_snap_ce[1]),
     .we          (tx_snap_we[1]),
     .addr        (tx_snap_addr[15:8]),
@@ -573,7 +573,7 @@ module im2c
 
   sram_256x64 u_tx_snap2 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (tx_snap_ce[2]),
     .we          (tx_snap_we[2]),
     .addr        (tx_snap_addr[23:16]),
@@ -583,7 +583,7 @@ module im2c
 
   sram_256x64 u_tx_snap3 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (tx_snap_ce[3]),
     .we          (tx_snap_we[3]),
     .addr        (tx_snap_addr[31:24]),
@@ -593,7 +593,7 @@ module im2c
 
   sram_256x64 u_rx_snap0 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (rx_snap_ce[0]),
     .we          (rx_snap_we[0]),
     .addr        (rx_snap_addr[7:0]),
@@ -603,7 +603,7 @@ module im2c
 
   sram_256x64 u_rx_snap1 (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (rx_snap_ce[1]),
     .we          (rx_snap_we[1]),
     .addr        (rx_snap_addr[15:8]),
@@ -614,7 +614,7 @@ module im2c
   // matrix and factor macros, north edge
   sram_256x64 u_mat (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (mat_ce),
     .we          (mat_we),
     .addr        (mat_addr),
@@ -624,7 +624,7 @@ module im2c
 
   sram_256x64 u_fac (
     .clk         (clk_core),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .ce          (fac_ce),
     .we          (fac_we),
     .addr        (fac_addr),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index ca125b2..56c0c00 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -91,6 +91,7 @@ module regs (
     logic [23:0] shadow_im_word [16];
     logic        clear_stats;
     logic [4:0]  sticky;
+    logic        done_seen;
     logic [COUNTERS-1:0] events;
     logic [15:0] count [COUNTERS];
     logic [7:0]  vis_seen;
@@ -181,7 +182,7 @@ module regs (
                 ADDR_ID:          read_value = ID_VALUE;
                 ADDR_CTRL:        read_value = {30'd0, auto_update, cancel_en};
                 ADDR_CMD:         read_value = '0;
-                ADDR_STATUS:      read_value = {19'd0, sticky, 5'd0, swap_pending, update_busy, running};
+                ADDR_STATUS:      read_value = {18'd0, done_seen, sticky, 5'd0, swap_pending, update_busy, running};
                 ADDR_NCO_FREQ:    read_value = nco_freq;
                 ADDR_ALIGN:       read_value = {21'd0, start_fill, 3'd0, rx_align};
                 ADDR_SOLVE:       read_value = {pivot_min, 3'd0, load_shift};
@@ -323,6 +324,18 @@ module regs (
         end
     end
 
+    // The completion flag sees every completed update, so it is clocked
+    // free of the transfer gate, like the other flags.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            done_seen <= 1'b0;
+        end else if (update_done) begin
+            done_seen <= 1'b1;
+        end else if (write_now && op_addr == ADDR_STATUS && op_wdata[13]) begin
+            done_seen <= 1'b0;
+        end
+    end
+
     // Event counters, saturating. An event in the clearing cycle counts one.
     assign events = {update_abort, update_done, align_fix, tx_drop, fifo_udf, fifo_ovf};
 
