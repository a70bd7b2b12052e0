Release 2.1 reset bench: ID version 3, the lost flag in its status model,
and the runs lost_drop and lost_clear, which assert each reset alone and
both apart at every offset of a dropped commit and of a clearing write.
Make applies it to the copy of tests/benches/reset_release_tb.sv, and the
file in tests/benches stays release 2.0's. Design review, row D4.

--- a/tests/benches/reset_release_tb.sv
+++ b/tests/benches/reset_release_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [5:0] REG_FRAME_COUNT = 6'h0A;
   localparam logic [5:0] REG_LINE_LENGTH = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE = 32'h554C_0210;
+  localparam logic [31:0] ID_VALUE = 32'h554C_0310;
 
   localparam logic [1:0] TABLE_LATTICE    = 2'd0;
   localparam logic [1:0] TABLE_BREAKPOINT = 2'd1;
@@ -143,6 +143,12 @@
   logic [31:0] candidate_value [3] = '{32'd0, 32'd0, 32'd0};
   bit          candidate_set   [3] = '{1'b0, 1'b0, 1'b0};
 
+  // Lost flag of DOWNLOAD_STATUS. After a drop or a clear that a reset cut
+  // it may read either value, and the next read settles it.
+  bit          lost_value       = 1'b1;
+  bit          lost_either      = 1'b0;
+  bit          reserved_pending = 1'b0;
+
   // Nodes (14 + q[0], 14 + q[1], 14 + q[2]) of the last cell, and the last
   // breakpoint of each channel, all other axis entries being zero. A pixel
   // then maps exactly onto node q, where bit c of q is set if channel c is
@@ -194,6 +200,11 @@
   int          mbist_failed    = 0;
   int          mbist_cut       = 0;
   int          mbist_reads     = 0;
+  int          drops_cut       = 0;
+  int          clears_cut      = 0;
+  int          lost_reads      = 0;
+  int          open_reads      = 0;
+  int          open_reads_set  = 0;
 
   function automatic void fail(input string message);
     errors++;
@@ -490,6 +501,8 @@
   endfunction
 
   function automatic void start_run(input int edge_number);
+    lost_value    = 1'b1;
+    lost_either   = 1'b0;
     mbist_active  = 1'b1;
     done_seen     = 1'b0;
     late_reported = 1'b0;
@@ -592,10 +605,35 @@
     model_value[2] = 32'd1;
     for (int channel = 0; channel < 3; channel++)
       last_breakpoint[channel] = '0;
+    lost_value  = 1'b1;
+    lost_either = 1'b0;
     stop_run();
     plant_fault(1'b0);
   endfunction
 
+  // Range check at 16 nodes (interface document, section 4.3)
+  function automatic bit pointer_in_range(input logic [31:0] pointer);
+    case (pointer[17:16])
+      TABLE_LATTICE:    return 1'b1;
+      TABLE_BREAKPOINT: return pointer[5:4] != 2'd3;
+      TABLE_RECIPROCAL: return pointer[5:4] != 2'd3 && pointer[3:0] != 4'd15;
+      default:          return 1'b0;
+    endcase
+  endfunction
+
+  // Effect of an acknowledged write on the flag
+  function automatic void lost_write(input logic [5:0] addr, input logic [31:0] data);
+    if (addr == REG_DATA_HIGH && !pointer_in_range(model_value[1])) begin
+      lost_value  = 1'b1;
+      lost_either = candidate_set[1] && pointer_in_range(candidate_value[1]);
+    end else if (addr == REG_DATA_HIGH && candidate_set[1] && !pointer_in_range(candidate_value[1])) begin
+      lost_either = 1'b1;
+    end else if (addr == REG_DOWNLOAD && data[9]) begin
+      lost_value  = 1'b0;
+      lost_either = mbist_active;
+    end
+  endfunction
+
   function automatic logic [31:0] model_read(input logic [5:0] addr);
     int index;
     index = written_index(addr);
@@ -647,9 +685,20 @@
       status_expected = 1'b0;
       return;
     end
-    if (addr == REG_DOWNLOAD && draining) begin
-      if (data[2:0] > 3'd4 || (data & ~32'h107) != 0 || data[8] !== (data[2:0] == 3'd4))
+    if (addr == REG_DOWNLOAD) begin
+      lost_reads++;
+      if (data[2:0] > (draining ? 3'd4 : {2'd0, reserved_pending}) || (data & ~32'h307) != 0
+          || data[8] !== (data[2:0] == 3'd4))
         fail($sformatf("register %h reads %h, not a pending count with its full flag", addr, data));
+      else if (!lost_either && data[9] !== lost_value)
+        fail($sformatf("register %h reads %h, expected lost %b", addr, data, lost_value));
+      else if (lost_either) begin
+        lost_value  = data[9];
+        lost_either = 1'b0;
+        open_reads++;
+        if (data[9])
+          open_reads_set++;
+      end
       return;
     end
     if (addr == REG_FRAME_COUNT || addr == REG_LINE_LENGTH) begin
@@ -687,6 +736,8 @@
       else begin
         access_acked = 1'b1;
         index = written_index(host_addr);
+        if (host_we)
+          lost_write(host_addr, host_wdata);
         if (host_we && index >= 0) begin
           model_value[index]   = stored(host_addr, host_wdata);
           candidate_set[index] = 1'b0;
@@ -704,6 +755,12 @@
     if (access_active && !access_acked) begin
       access_abandoned = 1'b1;
       abandoned++;
+
+      // The cut drop or clear may have acted once the clk domain ran. A later
+      // rst_n sets the flag whatever it did.
+      if (host_we && clk_ready && ((host_addr == REG_DATA_HIGH && !pointer_in_range(model_value[1]))
+                                   || (host_addr == REG_DOWNLOAD && host_wdata[9])))
+        lost_either = 1'b1;
       index = written_index(host_addr);
       if (host_we && index >= 0) begin
         candidate_value[index] = stored(host_addr, host_wdata);
@@ -868,7 +925,7 @@
   endtask
 
   // The first access that the host may raise once the resets have ended
-  task automatic first_read(input bit use_reg, input logic [5:0] addr);
+  task automatic first_access(input bit use_reg, input bit we, input logic [5:0] addr, input logic [31:0] data);
     if (use_reg) begin
       finish_access();
       wait (reg_ready);
@@ -876,20 +933,26 @@
       if (!clk_ready)
         held_accesses++;
       first_accesses++;
-      reg_read(addr, 1'b1);
+      start_access(we, addr, data, 1'b1);
+      finish_access();
     end else begin
       @(negedge clk);
       first_accesses++;
       held_accesses++;
       if (!access_active) begin
-        reg_read(addr, 1'b1);
+        start_access(we, addr, data, 1'b1);
       end else begin
         finish_access();
-        reg_read(addr);
+        start_access(we, addr, data);
       end
+      finish_access();
     end
   endtask
 
+  task automatic first_read(input bit use_reg, input logic [5:0] addr);
+    first_access(use_reg, 1'b0, addr, 32'd0);
+  endtask
+
   // ==========================================================================
   // Scenario
   // ==========================================================================
@@ -1206,6 +1269,88 @@
   endtask
 
   // ==========================================================================
+  // Lost flag scenario
+  // ==========================================================================
+
+  // Table code 3, channel 3 of an axis table or the reciprocal past the
+  // last interval, with random bits outside the coded fields
+  function automatic logic [31:0] dropped_pointer();
+    logic [11:0] entry;
+    entry = 12'(next_random());
+    case (pick(0, 3))
+      0:       return {14'd0, 2'd3, 4'd0, entry};
+      1:       return {14'd0, TABLE_BREAKPOINT, 4'd0, entry[11:6], 2'd3, entry[3:0]};
+      2:       return {14'd0, TABLE_RECIPROCAL, 4'd0, entry[11:6], 2'd3, entry[3:0]};
+      default: return {14'd0, TABLE_RECIPROCAL, 4'd0, entry[11:6], 2'(pick(0, 2)), 4'd15};
+    endcase
+  endfunction
+
+  // A dropped commit from a clear flag, or a clear of a set flag, with the
+  // first reset at an offset from its request and the second a delay later.
+  // The first access after the resets is the cut one again, where the host
+  // repeats it and the pointer is known, or a read. Then the flag, the
+  // pointer and the counts are read.
+  task automatic lost_scenario(input bit clear, input bit use_clk, input bit use_reg, input int delay,
+                               input int offset);
+    logic [31:0] pointer;
+    logic [31:0] word;
+    logic [5:0]  addr;
+    traffic_per_mille = pick(300, 900);
+    pointer = dropped_pointer();
+    if (clear) begin
+      reg_write(REG_POINTER, pointer);
+      reg_write(REG_DATA_HIGH, next_random());
+      addr = REG_DOWNLOAD;
+      word = next_random() | 32'h0000_0200;
+    end else begin
+      reg_write(REG_DOWNLOAD, next_random() | 32'h0000_0200);
+      reg_write(REG_POINTER, pointer);
+      addr = REG_DATA_HIGH;
+      word = next_random();
+    end
+    wait_cycles(pick(0, 20));
+
+    reserve_possible = 1'b0;
+    reserved_pending = 1'b0;
+    start_access(1'b1, addr, word);
+    if (clear)
+      clears_cut++;
+    else
+      drops_cut++;
+    wait_cycles(offset);
+    traffic_per_mille = scenarios % 4 == 3 ? 0 : pick(300, 900);
+    pulse(use_clk, use_reg, delay, delay);
+
+    // A drop served again after rst_n is a valid commit to lattice entry 0
+    finish_access();
+    if (!clear && reserve_possible) begin
+      reserved_pending = 1'b1;
+      if (access_acked) begin
+        model_value[1] = 32'h1;
+      end else begin
+        candidate_value[1] = 32'h1;
+        candidate_set[1]   = 1'b1;
+      end
+    end
+
+    if (scenarios % 3 == 2 && (clear || !use_clk)) begin
+      first_access(use_reg, 1'b1, addr, word);
+      if (!clear && pointer_in_range(model_value[1]))
+        model_value[1] = moved_pointer(model_value[1]);
+    end else begin
+      first_read(use_reg, scenarios % 3 == 0 ? REG_DOWNLOAD : REG_POINTER);
+    end
+    reg_read(REG_DOWNLOAD);
+    reg_read(REG_POINTER);
+    reg_read(REG_FRAME_COUNT);
+    reg_read(REG_LINE_LENGTH);
+    if (scenarios % 3 == 0)
+      reg_read(REG_ID);
+    reserved_pending = 1'b0;
+    scenarios++;
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1274,6 +1419,17 @@
         commit_scenario(clk_first ? CUT_DELAY[pair] : -CUT_DELAY[pair], offset);
   endtask
 
+  // Each reset alone and both apart at every offset of a dropped commit or
+  // of a clear, the apart delays taken in turn in both orders
+  task automatic run_lost(input bit clear, input int length);
+    for (int offset = 0; offset <= length + 3; offset++) begin
+      lost_scenario(clear, 1'b1, 1'b0, 0, offset);
+      lost_scenario(clear, 1'b0, 1'b1, 0, offset);
+      lost_scenario(clear, 1'b1, 1'b1, CUT_DELAY[offset % CUT_PAIRS], offset);
+      lost_scenario(clear, 1'b1, 1'b1, -CUT_DELAY[offset % CUT_PAIRS], offset);
+    end
+  endtask
+
   initial begin : watchdog
     int limit;
     if (!$value$plusargs("watchdog_cycles=%d", limit))
@@ -1338,6 +1494,8 @@
       "mbist_both":       run_mbist(1'b1, 1'b1);
       "commit_clk_first": run_commit(1'b1, length);
       "commit_reg_first": run_commit(1'b0, length);
+      "lost_drop":        run_lost(1'b0, length);
+      "lost_clear":       run_lost(1'b1, length);
       default:            fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -1354,6 +1512,8 @@
              test_name, commits_cut, cut_nodes_new, cut_nodes_old, reserved_commits);
     $display("run %s: %0d MBIST runs judged, %0d passed, %0d failed, %0d cut, %0d status reads",
              test_name, mbist_runs, mbist_passed, mbist_failed, mbist_cut, mbist_reads);
+    $display("run %s: %0d drops and %0d clears cut, %0d reads of the lost flag, %0d open after a cut access, %0d set",
+             test_name, drops_cut, clears_cut, lost_reads, open_reads, open_reads_set);
     if (beats_compared == 0 || first_accesses == 0 || count_reads == 0 || id_reads == 0)
       fail("no beat compared, first access, count read or ID read");
     if (test_name.substr(0, 4) != "mbist" && held_at_zero == 0)
@@ -1362,6 +1522,8 @@
       fail("no MBIST test cut, passed or failed");
     if (test_name.substr(0, 5) == "commit" && (commits_cut == 0 || cut_nodes_new + cut_nodes_old == 0))
       fail("no commit cut or cut node read back");
+    if (test_name.substr(0, 3) == "lost" && (drops_cut + clears_cut == 0 || open_reads == 0))
+      fail("no drop or clear cut, or no read of the flag after one");
     if (errors == 0)
       $display("BENCH PASS");
     else
