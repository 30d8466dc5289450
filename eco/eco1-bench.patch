diff --git a/tb/im2c_tb.sv b/tb/im2c_tb.sv
index 81b3678..00e0ce0 100644
--- a/tb/im2c_tb.sv
+++ b/tb/im2c_tb.sv
@@ -1474,7 +1474,10 @@ module im2c_tb;
     end
   endtask
 
-  task automatic pulse_core_reset(input longint length, input bit probe = 1'b0);
+  task automatic pulse_core_reset(input longint length, input bit probe = 1'b0,
+                                  input logic [11:0] probe_address = REG_ALIGN,
+                                  input logic [31:0] probe_mask = 32'hFFFF_FFFF,
+                                  input logic [31:0] probe_value = 32'h0000_040F);
     real released;
     logic [31:0] data;
     bit error;
@@ -1498,7 +1501,7 @@ module im2c_tb;
       // address phase driven before the release and sampled at the first hclk edge after it
       @(posedge hclk);
       fork
-        ahb_transfer(1'b0, REG_ALIGN, 32'h0, 3'd2, data, error);
+        ahb_transfer(1'b0, probe_address, 32'h0, 3'd2, data, error);
         begin
           @(posedge clk_core);
           #(0.41 * core_period_ns);
@@ -1506,8 +1509,9 @@ module im2c_tb;
           released = $realtime;
         end
       join
-      if (!error && data !== 32'h0000_040F) begin
-        fail($sformatf("read in the first hclk cycle after the core reset returned 0x%08h with OKAY", data));
+      if (!error && (data & probe_mask) !== (probe_value & probe_mask)) begin
+        fail($sformatf("read of 0x%03h in the first hclk cycle after the core reset returned 0x%08h with OKAY",
+                       probe_address, data));
       end
       $display("NOTE transfer in the first hclk cycle after the core reset: %s", error ? "ERROR" : "OKAY");
     end else begin
@@ -1547,6 +1551,21 @@ module im2c_tb;
     end
   endtask
 
+  // the same with a read
+  task automatic bus_reset_then_read(input longint length, input logic [11:0] address, output logic [31:0] data);
+    bit error;
+    @(posedge hclk);
+    #(BUS_DRIVE * core_period_ns);
+    hresetn <= 1'b0;
+    repeat (length) @(posedge hclk);
+    #(BUS_DRIVE * core_period_ns);
+    hresetn <= 1'b1;
+    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
+    if (error) begin
+      fail("read at the first hclk edge after hresetn answered ERROR");
+    end
+  endtask
+
   // The TX figure is 6 plus the smallest rx_align at which words meet their own strobe's estimate. Start one below
   // the pairing window and walk up while words meet the previous estimate, or down while they meet their own.
   task automatic sweep_latency();
@@ -1799,6 +1818,7 @@ module im2c_tb;
       fail("NCO_FREQ write took longer than the candidate window");
     end
     clear_stats();
+    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen before any update");
 
     // update from the next boundary
     wait_clear_of_boundary();
@@ -1812,6 +1832,7 @@ module im2c_tb;
     reg_write(REG_CMD, CMD_UPDATE_START);
     expect_read(REG_STATUS, 32'h2, 32'h2, "update busy");
     reg_write(REG_CTRL, 32'h3);
+    await_done(14, 1'b1, slot_cycle(boundary) + 150000, "first update");
     while (update_watch && cycle < slot_cycle(boundary) + 150000) begin
       wait_cycles(2000);
     end
@@ -1834,6 +1855,7 @@ module im2c_tb;
     expect_read(REG_STATUS, 32'h6, 32'h2, "second update started by auto_update");
     wait_cycles(6000);
     reg_write(REG_CTRL, 32'h1);
+    await_done(44, 1'b0, cycle + 150000, "second update");
     for (int poll = 0; poll < 75 && data[15:0] < 2; poll++) begin
       wait_cycles(2000);
       reg_read(REG_UPDATES, data);
@@ -1848,6 +1870,22 @@ module im2c_tb;
     wait_cycles(3000);
     check_drops("workload");
     check_fifo_quiet("workload");
+
+    // done_seen kept by clear_stats, by writes of 0 to it and of 1 to the other bits, and by hresetn
+    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen held after the second update");
+    clear_stats();
+    expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES after clear_stats");
+    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over clear_stats");
+    reg_write(REG_STATUS, 32'h0);
+    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over a write of 0");
+    reg_write(REG_STATUS, 32'hFFFF_DFFF);
+    expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen kept over writes of 1 to the other bits");
+    bus_reset_then_read(2, REG_STATUS, data);
+    if (data[13] !== 1'b1) begin
+      fail($sformatf("STATUS reads 0x%08h at the first edge after hresetn, done_seen lost", data));
+    end
+    bus_reset_then_write(2, REG_STATUS, 32'h2000);
+    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen cleared at the first edge after hresetn");
   endtask
 
   // Pairing and latencies at one rx_fclk phase, with each reset alone in mid-traffic
@@ -2148,6 +2186,9 @@ module im2c_tb;
       fail("realignments not inside the capture");
     end
     expect_read(REG_STATUS, 32'h2, 32'h2, "update busy after both realignments");
+    if (outcome == 1) begin
+      await_done(60, 1'b0, slot_cycle(boundary) + 150000, "update over two realignments");
+    end
 
     for (int wait_round = 0; wait_round < 75; wait_round++) begin
       wait_cycles(2000);
@@ -2171,6 +2212,15 @@ module im2c_tb;
         fail("taps solved over two realignments never reached the output");
       end
       check_active_taps(update_candidates[0], "taps solved over two realignments");
+
+      // each flag cleared alone by its own bit
+      expect_read(REG_STATUS, 32'h3400, 32'h3400, "drop_seen, align_fix_seen and done_seen after the update");
+      reg_write(REG_STATUS, 32'h1000);
+      expect_read(REG_STATUS, 32'h3400, 32'h2400, "STATUS after a write of 1 to align_fix_seen");
+      reg_write(REG_STATUS, 32'h2000);
+      expect_read(REG_STATUS, 32'h3400, 32'h0400, "STATUS after a write of 1 to done_seen");
+      reg_write(REG_STATUS, 32'h0400);
+      expect_read(REG_STATUS, 32'h3400, 32'h0, "STATUS after a write of 1 to drop_seen");
     end
     wait_cycles(2000);
     check_drops("update over two realignments");
@@ -2321,6 +2371,86 @@ module im2c_tb;
     return strobe_cycle_estimate(index);
   endfunction
 
+  // The flag may follow the boundary strobe of a swap by a few cycles of pipeline, so a clearing write is taken to be
+  // after the completion only when it starts DONE_LATE cycles or more after that strobe.
+  localparam int DONE_LATE = 6;
+
+  // Completion of the running update, seen through STATUS.done_seen. The flag is cleared, then STATUS is read ahead
+  // of every boundary. Once swap_pending shows, the completion falls at that boundary, and a second clearing write
+  // starts lead cycles ahead of its strobe. The bridge crossing hides the cycle in which the core takes the write, so
+  // only a write that ended before the strobe (flag set again) or started after it (flag clear) is judged. The outcome
+  // in between is printed.
+  task automatic await_done(input int lead, input bit clear_after, input longint limit, input string what);
+    logic [31:0] data;
+    logic [15:0] expected_count;
+    longint boundary;
+    longint strobe_at;
+    longint write_start;
+    longint write_end;
+    longint read_start;
+
+    reg_write(REG_STATUS, 32'h2000);
+    expect_read(REG_STATUS, 32'h2000, 32'h0, {what, ": STATUS.done_seen cleared ahead of the completion"});
+    reg_read(REG_UPDATES, data);
+    expected_count = data[15:0] + 16'd1;
+
+    // STATUS ahead of each boundary
+    forever begin
+      boundary = next_boundary_after(last_valid_index);
+      if (strobe_cycle_estimate(boundary) < cycle + 320) begin
+        boundary += PERIOD;
+      end
+      if (strobe_cycle_estimate(boundary) > limit) begin
+        fail($sformatf("%s: no completion seen by cycle %0d", what, limit));
+        return;
+      end
+      wait_cycle(strobe_cycle_estimate(boundary) - 300);
+      reg_read(REG_STATUS, data);
+      if (data[13]) begin
+        // swap_pending rose too close to the last boundary to be seen ahead of it
+        $display("NOTE %s: done_seen set at a boundary with no swap_pending seen ahead of it", what);
+        expect_read(REG_UPDATES, 32'h0000_FFFF, {16'h0, expected_count}, {what, ": completion counted with done_seen"});
+        return;
+      end
+      if (data[2] && !data[1]) begin
+        break;
+      end
+      if (!data[1]) begin
+        fail($sformatf("%s: STATUS reads 0x%08h, with neither done_seen, update_busy nor swap_pending", what, data));
+        return;
+      end
+      wait_cycle(strobe_cycle_estimate(boundary) + 8);
+    end
+
+    // clearing write around the boundary strobe of the swap
+    wait_cycle(strobe_cycle_estimate(boundary) - lead);
+    reg_write(REG_STATUS, 32'h2000);
+    write_start = ahb_start_cycle;
+    write_end = ahb_end_cycle;
+    wait_cycle(strobe_cycle_estimate(boundary) + 3 * DONE_LATE);
+    reg_read(REG_STATUS, data);
+    read_start = ahb_start_cycle;
+    strobe_at = strobe_cycle[boundary & (STROBE_RING - 1)];
+    if (strobe_index_at(strobe_at) != boundary) begin
+      fail($sformatf("%s: boundary strobe %0d of the swap not seen", what, boundary));
+      return;
+    end
+    $display("NOTE %s: done_seen reads %0d after a clearing write from %0d to %0d cycles of the swap strobe", what,
+             data[13], write_start - strobe_at, write_end - strobe_at);
+    if (write_end < strobe_at - 1 && read_start > strobe_at + DONE_LATE && data[13] !== 1'b1) begin
+      fail($sformatf("%s: STATUS.done_seen not set by the completion after the clearing write", what));
+    end
+    if (write_start >= strobe_at + DONE_LATE && data[13] !== 1'b0) begin
+      fail($sformatf("%s: STATUS.done_seen still set after a clearing write behind the completion", what));
+    end
+    expect_read(REG_UPDATES, 32'h0000_FFFF, {16'h0, expected_count}, {what, ": completion counted"});
+    expect_read(REG_STATUS, 32'h2000, data & 32'h2000, {what, ": STATUS.done_seen held over reads"});
+    if (clear_after) begin
+      reg_write(REG_STATUS, 32'h2000);
+      expect_read(REG_STATUS, 32'h2000, 32'h0, {what, ": STATUS.done_seen cleared after the completion"});
+    end
+  endtask
+
   // Updates that meet a software swap, a capture or a solve. The random receive words of this run would give taps
   // the model does not hold, so every update here ends aborted.
   task automatic update_requests();
@@ -2407,6 +2537,7 @@ module im2c_tb;
     expect_read(REG_ALIGN, 32'hFFFF_FFFF, 32'h0000_040F, "ALIGN reset value");
     expect_read(REG_SOLVE, 32'hFFFF_FFFF, 32'h0000_010C, "SOLVE reset value");
     expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES reset value");
+    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen reset value");
     expect_read(REG_CMD, 32'hFFFF_FFFF, 32'h0, "CMD reads zero");
     for (int index = 0; index < 12; index++) begin
       expect_read(REG_SHADOW + 12'(8 * index), 32'hFFFF_FFFF, 32'h0, "SHADOW reset value");
@@ -2529,7 +2660,11 @@ module im2c_tb;
     wait_cycles(200);
     expect_read(REG_STATUS, 32'h802, 32'h800, "aborted update");
     expect_read(REG_UPDATES, 32'hFFFF_FFFF, 32'h0001_0000, "one aborted update");
+    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen after an aborted update");
+    reg_write(REG_STATUS, 32'h2000);
+    expect_read(REG_STATUS, 32'h800, 32'h800, "STATUS.abort_seen kept over a write of 1 to done_seen");
     update_requests();
+    expect_read(REG_STATUS, 32'h2000, 32'h0, "STATUS.done_seen after aborted updates alone");
 
     // statistics cleared with the stream stopped keep the fill figures at their reset values
     fork
@@ -2670,6 +2805,9 @@ module im2c_tb;
       update_capture = boundary;
       update_watch = outcome == 1;
       reg_write(REG_CMD, CMD_UPDATE_START);
+      if (outcome == 1) begin
+        await_done(90, 1'b0, slot_cycle(boundary) + 150000, $sformatf("update %0d", round));
+      end
       for (int wait_round = 0; wait_round < 75; wait_round++) begin
         wait_cycles(2000);
         reg_read(REG_STATUS, data);
@@ -2706,6 +2844,29 @@ module im2c_tb;
         fail($sformatf("%0d outputs clipped after the carrier returned", clipped));
       end
     end
+
+    // done_seen held over the aborted update, then cleared by a core reset
+    if (completed > 0) begin
+      expect_read(REG_STATUS, 32'h2000, 32'h2000, "STATUS.done_seen held after the last update");
+    end
+    pulse_core_reset(11, 1'b1, REG_STATUS, 32'h2000, 32'h0);
+    begin
+      bit error;
+      int tries;
+      tries = 0;
+      do begin
+        @(posedge hclk);
+        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
+        tries++;
+      end while (error && tries < 16);
+      if (error) begin
+        fail("STATUS still refused 16 transfers after the core reset");
+      end else if (data[13] !== 1'b0) begin
+        fail($sformatf("first STATUS read after the core reset returned 0x%08h, done_seen set", data));
+      end
+    end
+    wait_synced("core reset after the updates");
+    wait_cycles(600);
   endtask
 
   // ------------------------------------------------------------------
