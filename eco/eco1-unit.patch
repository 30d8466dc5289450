diff --git a/tests/unit/host_tb.sv b/tests/unit/host_tb.sv
index 30d9bd2..25fa9c7 100644
--- a/tests/unit/host_tb.sv
+++ b/tests/unit/host_tb.sv
@@ -452,6 +452,7 @@ module host_tb;
     logic [31:0] model_align;
     logic [31:0] model_solve;
     logic [4:0]  model_sticky;
+    logic        model_done_seen;
     int          model_count [6];
     logic [7:0]  model_vis_seen;
     logic [3:0]  model_fill_least;
@@ -463,6 +464,7 @@ module host_tb;
         model_align = 32'h0000_040F;
         model_solve = 32'h0000_010C;
         model_sticky = '0;
+        model_done_seen = 1'b0;
         for (int index = 0; index < 6; index++) model_count[index] = 0;
         model_clear_ranges();
     endfunction
@@ -495,7 +497,7 @@ module host_tb;
             ID:          return 32'h494D_3243;
             CTRL:        return model_ctrl;
             CMD:         return '0;
-            STATUS:      return {19'd0, model_sticky, 5'd0, swap_pending, update_busy, running};
+            STATUS:      return {18'd0, model_done_seen, model_sticky, 5'd0, swap_pending, update_busy, running};
             NCO_FREQ:    return model_nco;
             ALIGN:       return model_align;
             SOLVE:       return model_solve;
@@ -521,7 +523,10 @@ module host_tb;
             NCO_FREQ: model_nco = data_in;
             ALIGN:    model_align = data_in & 32'h0000_071F;
             SOLVE:    model_solve = data_in & 32'hFFFF_FF1F;
-            STATUS:   model_sticky = model_sticky & ~data_in[12:8];
+            STATUS: begin
+                model_sticky = model_sticky & ~data_in[12:8];
+                if (data_in[13]) model_done_seen = 1'b0;
+            end
             CMD: begin
                 if (data_in[2]) begin
                     for (int index = 0; index < 6; index++) model_count[index] = 0;
@@ -566,6 +571,7 @@ module host_tb;
         if (which[2]) model_sticky[2] = 1'b1;
         if (which[5]) model_sticky[3] = 1'b1;
         if (which[3]) model_sticky[4] = 1'b1;
+        if (which[4]) model_done_seen = 1'b1;
     endfunction
 
     task automatic pulse_events(input logic [5:0] which, input int cycles);
@@ -784,6 +790,7 @@ module host_tb;
         write_word(STATUS, 32'h0000_0000, OKAY);
         read_word(STATUS, model_read(STATUS), OKAY);
         write_word(STATUS, 32'hFFFF_E0FF, OKAY);
+        model_write(STATUS, 32'hFFFF_E0FF);
         read_word(STATUS, model_read(STATUS), OKAY);
 
         // An event in the very cycle of the clearing write wins. The event is
@@ -893,6 +900,96 @@ module host_tb;
         end
     endtask
 
+    // Core cycles in which the register file executed a write of 1 to
+    // STATUS[13] and in which update_done was high, as the flag's flip-flop
+    // samples them at the clock edge.
+    int core_cycle = 0;
+    int clear_cycles [$];
+    int done_cycles [$];
+
+    always @(posedge clk_core) begin
+        core_cycle++;
+        if (u_regs.write_now && u_regs.op_addr == STATUS[11:2] && u_regs.op_wdata[13]) begin
+            clear_cycles.push_back(core_cycle);
+        end
+        if (u_regs.update_done) begin
+            done_cycles.push_back(core_cycle);
+        end
+    end
+
+    task automatic set_done_seen(input bit value);
+        if (value) begin
+            pulse_events(6'h10, 1);
+        end else begin
+            write_word(STATUS, 32'h0000_2000, OKAY);
+            model_write(STATUS, 32'h0000_2000);
+        end
+        read_word(STATUS, model_read(STATUS), OKAY);
+    endtask
+
+    // One write of 1 to STATUS[13] and one completion at offset cycles from
+    // the cycle that executes the write, or no completion when meet is 0.
+    // The completion is raised at the falling edge, either in the cycle that
+    // takes the request (offset -1) or in the executing cycle and the ones
+    // after it, so the edge that ends the intended cycle samples it.
+    task automatic done_against_clear(input bit meet, input int offset, input bit start, input bit expected,
+                                      input string name);
+        result_t result;
+        set_done_seen(start);
+        repeat (2) @(posedge clk_core);
+        clear_cycles.delete();
+        done_cycles.delete();
+        fork
+            write_word(STATUS, 32'h0000_2000, OKAY);
+            if (meet) begin
+                if (offset < 0) begin
+                    while (!(u_regs.take && u_regs.write && u_regs.addr == STATUS[11:2])) @(negedge clk_core);
+                end else begin
+                    while (!(u_regs.write_now && u_regs.op_addr == STATUS[11:2])) @(negedge clk_core);
+                    repeat (offset) @(negedge clk_core);
+                end
+                events[4] = 1'b1;
+                @(negedge clk_core);
+                events[4] = 1'b0;
+            end
+        join
+        model_write(STATUS, 32'h0000_2000);
+        if (meet) model_count[4]++;
+        model_done_seen = expected;
+
+        if (clear_cycles.size() != 1) begin
+            fail($sformatf("%s: %0d executed writes of 1 to STATUS[13], expected 1", name, clear_cycles.size()));
+        end else if (meet && (done_cycles.size() != 1 || done_cycles[0] - clear_cycles[0] != offset)) begin
+            fail($sformatf("%s: update_done in %0d cycles, first at %0d from the clearing write, meant one at %0d",
+                           name, done_cycles.size(), done_cycles.size() > 0 ? done_cycles[0] - clear_cycles[0] : 0,
+                           offset));
+        end else if (!meet && done_cycles.size() != 0) begin
+            fail($sformatf("%s: update_done in %0d cycles, expected none", name, done_cycles.size()));
+        end
+
+        transfer(1'b0, STATUS, '0, 3'b010, result);
+        if (result.outcome != OKAY) begin
+            fail($sformatf("%s: read of STATUS outcome %0d", name, result.outcome));
+        end else if (result.rdata[13] !== expected) begin
+            fail($sformatf("STATUS[13] reads %b after %s, expected %b", result.rdata[13], name, expected));
+        end else if (result.rdata !== model_read(STATUS)) begin
+            fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", name, result.rdata, model_read(STATUS)));
+        end
+        read_word(UPDATES, model_read(UPDATES), OKAY);
+    endtask
+
+    // STATUS[13] against a completion near its clearing write
+    task automatic test_done_seen();
+        done_against_clear(1'b0, 0, 1'b1, 1'b0, "a clearing write with no completion near it");
+        done_against_clear(1'b1, 0, 1'b0, 1'b1, "a completion in the execution cycle of the clearing write");
+        done_against_clear(1'b1, 0, 1'b1, 1'b1, "a completion in the execution cycle of the clearing write");
+        done_against_clear(1'b1, 1, 1'b1, 1'b1,
+                           "a completion one cycle after the execution cycle of the clearing write");
+        done_against_clear(1'b1, -1, 1'b0, 1'b0,
+                           "a completion one cycle before the execution cycle of the clearing write");
+        check_all_registers();
+    endtask
+
     task automatic test_taps();
         logic [31:0] value;
         int writes_before;
@@ -1199,6 +1296,8 @@ module host_tb;
         test_commands();
         $display("host test status");
         test_status();
+        $display("host test done_seen");
+        test_done_seen();
         $display("host test taps");
         test_taps();
         $display("host test errors");
