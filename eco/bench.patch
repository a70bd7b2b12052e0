Release 2.1 main testbench: ID version 3 and the lost flag of
DOWNLOAD_STATUS in the register model, and the flag's checks in the
register run. Make applies it after eco/rtl.patch to the copy of tb/ under
build/udine_lut_eco2/src, and tb/udine_lut_tb.sv stays release 2.0's
locked testbench. Interface document, sections 4.2 to 4.5 and 6.

--- a/tb/udine_lut_tb.sv
+++ b/tb/udine_lut_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [5:0] REG_FAIL_HIGH  = 6'h09;
   localparam logic [5:0] REG_FRAMES     = 6'h0A;
   localparam logic [5:0] REG_LINE       = 6'h0B;
-  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
+  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h03, 8'(NODES)};
 
   // Frame and line counts
   localparam int LINES_LIMIT       = 65535;
@@ -116,6 +116,7 @@
 
   // Pins of the clk domain, by edge
   int          edge_count;
+  realtime     clk_rise_time;
   int          release_edges;
   int          first_reset_edge;
   int          last_reset_edge;
@@ -203,6 +204,9 @@
   int          access_count_low;
   int          access_count_high;
   int          access_hold;
+  int          access_start_edge;
+  bit          access_lost_allowed [2];
+  bit          access_lost_settles;
   logic [31:0] last_read;
 
   // Requests to the register host
@@ -236,6 +240,7 @@
   int          count_traffic_reads;
   int          reset_at_edge;
   bit          reset_domain;
+  int          lost_checks;
 
   function automatic string now_text();
     return $sformatf("%0.3f ns, edge %0d", $realtime, edge_count);
@@ -368,6 +373,14 @@
   logic [31:0] frames_held [$];
   logic [31:0] line_held   [$];
 
+  // Lost flag of DOWNLOAD_STATUS. A read that starts before lost_settle_edge
+  // may still find lost_before, and lost_open takes either value until a
+  // read settles it.
+  bit          lost_value;
+  bit          lost_before;
+  bit          lost_open;
+  int          lost_settle_edge;
+
   // ==========================================================================
   // Mapping model
   // ==========================================================================
@@ -746,6 +759,7 @@
     int slot;
     int target;
     edge_count++;
+    clk_rise_time = $realtime;
     if (access_active && !access_acked && !access_we)
       record_counts();
 
@@ -1164,6 +1178,39 @@
       fail("reg_ack fell while reg_req was still high");
   end
 
+  // Lost flag model. rst_n, memory BIST and a dropped commit set the flag,
+  // and a write of one to bit 9 clears it.
+  function automatic void model_lost_set();
+    lost_value = 1'b1;
+    lost_open  = 1'b0;
+  endfunction
+
+  // A clear while a memory test may still run leaves either value
+  function automatic void model_lost_clear();
+    if (mbist_active) begin
+      lost_open = 1'b1;
+    end else begin
+      lost_value = 1'b0;
+      lost_open  = 1'b0;
+    end
+  endfunction
+
+  // mbist_running follows mbist_mode through a synchronizer, so a read that
+  // starts within eight cycles may find the flag as it was
+  function automatic void model_lost_test();
+    lost_before      = lost_open ? 1'b0 : lost_value;
+    lost_settle_edge = edge_count + 8;
+    model_lost_set();
+  endfunction
+
+  function automatic bit lost_allows(input bit value, input int started);
+    return lost_open || value == lost_value || (started < lost_settle_edge && value == lost_before);
+  endfunction
+
+  function automatic logic [31:0] download_status(input bit full, input int entries);
+    return {22'd0, lost_value, full, 5'd0, 3'(entries)};
+  endfunction
+
   function automatic void expect_read(input logic [5:0] addr);
     access_mask     = '1;
     access_expected = '0;
@@ -1179,6 +1226,9 @@
         access_count_high = commit_count - access_drained_low;
         if (access_count_low < 0)
           access_count_low = 0;
+        access_lost_allowed[0] = lost_allows(1'b0, access_start_edge);
+        access_lost_allowed[1] = lost_allows(1'b1, access_start_edge);
+        access_lost_settles    = lost_open && access_start_edge >= lost_settle_edge;
       end
       REG_MBIST: begin
         access_expected = mbist_status_expected;
@@ -1217,8 +1267,13 @@
             commit_acked[access_commit]    = 1'b1;
             commit_ack_time[access_commit] = $realtime;
             model_entry = access_next_entry;
+          end else begin
+            model_lost_set();
           end
         end
+        REG_DOWNLOAD:
+          if (access_wdata[9])
+            model_lost_clear();
         default: ;
       endcase
     end else begin
@@ -1239,6 +1294,7 @@
     access_abandoned    = 1'b0;
     access_commit       = -1;
     access_drained_low  = drained_low;
+    access_start_edge   = edge_count;
     frames_held.delete();
     line_held.delete();
     record_counts();
@@ -1283,10 +1339,16 @@
       if (!host_we) begin
         checked_reads++;
         if (access_count_low >= 0) begin
-          if (rdata[31:9] !== '0 || rdata[7:3] !== '0 || rdata[8] !== (rdata[2:0] == 3'd4)
+          if (rdata[31:10] !== '0 || rdata[7:3] !== '0 || rdata[8] !== (rdata[2:0] == 3'd4)
               || int'(rdata[2:0]) < access_count_low || int'(rdata[2:0]) > access_count_high)
             fail($sformatf("DOWNLOAD_STATUS reads %h, expected %0d to %0d entries", rdata,
                            access_count_low, access_count_high));
+          else if ($isunknown(rdata[9]) || !access_lost_allowed[rdata[9]])
+            fail($sformatf("DOWNLOAD_STATUS reads %h, expected lost %b", rdata, lost_value));
+          else if (access_lost_settles && lost_open) begin
+            lost_value = rdata[9];
+            lost_open  = 1'b0;
+          end
         end else if (access_counts) begin
           count_reads++;
           if (!count_was_held(host_addr, rdata))
@@ -1453,6 +1515,9 @@
     end
     access_drained_low = 0;
 
+    model_lost_set();
+    lost_settle_edge = 0;
+
     // Memory BIST stops and its flags clear
     if (mbist_active) begin
       /* verilator unroll_disable */
@@ -1491,6 +1556,11 @@
     reg_rst_n = 1'b0;
     reg_rst_fall_time = $realtime;
     reg_req = 1'b0;
+
+    // An abandoned drop or clear may or may not have acted
+    if (access_active && !access_acked && access_we
+        && ((access_addr == REG_DATA_HIGH && access_commit < 0) || (access_addr == REG_DOWNLOAD && access_wdata[9])))
+      lost_open = 1'b1;
     if (access_active && !access_acked) begin
       access_abandoned = 1'b1;
       if (access_commit >= 0)
@@ -1552,6 +1622,7 @@
   task automatic start_mbist();
     @(posedge clk);
     mbist_active = 1'b1;
+    model_lost_test();
     if (fault_flag >= 0)
       flags_known = 1'b0;
     /* verilator unroll_disable */
@@ -1652,7 +1723,16 @@
     access_count_low = -1;
     access_count_high = 0;
     access_hold = 0;
+    access_start_edge = 0;
+    access_lost_allowed = '{1'b0, 1'b0};
+    access_lost_settles = 1'b0;
     last_read = '0;
+    lost_value = 1'b1;
+    lost_before = 1'b1;
+    lost_open = 1'b0;
+    lost_settle_edge = 0;
+    lost_checks = 0;
+    clk_rise_time = 0.0;
     traffic_mode = TRAFFIC_IDLE;
     valid_per_mille = 1000;
     pixel_mode = PIXELS_REGION;
@@ -2137,7 +2217,7 @@
         if ($realtime - started > 40 * 5.0)
           fail($sformatf("commit %0d of the burst waited %0.1f ns with room in the buffer", count,
                          $realtime - started));
-        reg_expect(REG_DOWNLOAD, {23'd0, count == BUFFER_DEPTH, 5'd0, count[2:0]});
+        reg_expect(REG_DOWNLOAD, download_status(count == BUFFER_DEPTH, count));
         reg_expect(REG_ID, ID_VALUE);
       end
       reg_check(REG_POINTER);
@@ -2156,14 +2236,14 @@
       join
       if (edge_count - waited > 120)
         fail($sformatf("the waiting commit took %0d cycles after the bubble", edge_count - waited));
-      reg_expect(REG_DOWNLOAD, {23'd0, 1'b1, 5'd0, 3'd4});
+      reg_expect(REG_DOWNLOAD, download_status(1'b1, BUFFER_DEPTH));
       reg_expect(REG_ID, ID_VALUE);
 
       // Bubbles drain the buffer, one entry each
       plan_beats("vvvvbvvvvbvvvvvbvvvvvvbvvvvv");
       wait_plan_empty();
       wait_cycles(LATENCY + 2);
-      reg_expect(REG_DOWNLOAD, 32'd0);
+      reg_expect(REG_DOWNLOAD, download_status(1'b0, 0));
       wait_cycles(200);
     end
     finish_run(1500, 20);
@@ -2470,7 +2550,8 @@
     for (int addr = 0; addr < 64; addr++)
       reg_check(6'(addr));
 
-    // Access types: read-only and unmapped words ignore writes
+    // Access types: read-only and unmapped words ignore writes, but for
+    // bit 9 of DOWNLOAD_STATUS, whose one clears the lost flag
     written = '{REG_ID, REG_DOWNLOAD, REG_MBIST, REG_FAIL_LOW, REG_FAIL_HIGH, 6'h07, REG_FRAMES, 6'h20,
                 6'h3f, REG_CONTROL, REG_DATA_LOW, REG_POINTER, REG_LINE};
     set_traffic(TRAFFIC_FULL);
@@ -2494,7 +2575,7 @@
     // A function call inside these patterns reads as zero in Verilator, so
     // they hold constants. With 16 nodes every lattice index is in range,
     // which leaves channel 3, the reciprocal past the last interval and
-    // table code 3.
+    // table code 3. Each drop sets the lost flag from clear.
     dropped = '{'{TABLE_BREAKPOINT, 'h030},
                 '{TABLE_BREAKPOINT, 'h03f},
                 '{TABLE_BREAKPOINT, 'hff5},
@@ -2508,20 +2589,22 @@
                 '{3, 'hfff}};
     /* verilator unroll_disable */
     for (int number = 0; number < 11; number++) begin
+      reg_write(REG_DOWNLOAD, 32'h0000_0200);
+      reg_expect(REG_DOWNLOAD, 32'd0);
       set_pointer(dropped[number][0], dropped[number][1]);
       reg_write(REG_DATA_HIGH, sequence_random());
       reg_expect(REG_POINTER, {14'd0, 2'(dropped[number][0]), 4'd0, 12'(dropped[number][1])});
-      reg_expect(REG_DOWNLOAD, 32'd0);
+      reg_expect(REG_DOWNLOAD, 32'h0000_0200);
     end
     reg_read(REG_DATA_HIGH, data);
-    reg_expect(REG_DOWNLOAD, 32'd0);
+    reg_expect(REG_DOWNLOAD, 32'h0000_0200);
     set_pointer(TABLE_RECIPROCAL, (NODES - 2) | (2 << 4));
     reg_write(REG_DATA_HIGH, 32'h000f_8000);
-    reg_expect(REG_DOWNLOAD, 32'd1);
+    reg_expect(REG_DOWNLOAD, 32'h0000_0201);
     reg_expect(REG_POINTER, 32'h0002_0000);
     set_traffic(TRAFFIC_IDLE);
     wait_drained();
-    reg_expect(REG_DOWNLOAD, 32'd0);
+    reg_expect(REG_DOWNLOAD, 32'h0000_0200);
 
     // Moves and wraps of every table, then with auto_increment clear
     moves = '{'{TABLE_LATTICE, 'h111 * LAST_NODE - 1, 'h111 * LAST_NODE},
@@ -2571,6 +2654,245 @@
   endtask
 
   // ==========================================================================
+  // Run: lost flag
+  // ==========================================================================
+
+  task automatic expect_lost(input bit value);
+    logic [31:0] data;
+    reg_read(REG_DOWNLOAD, data);
+    lost_checks++;
+    if (data[9] !== value)
+      fail($sformatf("DOWNLOAD_STATUS reads %h, the run expects lost %b", data, value));
+  endtask
+
+  task automatic clear_lost();
+    reg_write(REG_DOWNLOAD, 32'h0000_0200);
+  endtask
+
+  // End of a test whose mbist_mode the caller has lowered
+  task automatic stop_mbist();
+    end_mbist(1'b0);
+    mbist_status_known    = 1'b1;
+    mbist_status_expected = 32'd0;
+  endtask
+
+  // A clear in the last cycle of a memory test. mbist_mode and the register
+  // request cross into clk through synchronizers of the same length, so
+  // mbist_mode falling offset clk periods after the reg_clk edge that takes
+  // the request ends the test offset cycles after the access. The access is
+  // a read of MBIST_STATUS, which shows whether it met the running test, or
+  // a clear, after which the flag is read. Requests whose reg_clk edge lies
+  // within 0.1 ns of a clk edge wait a reg_clk cycle, to avoid a race.
+  task automatic access_at_test_end(input bit clear, input int offset, output bit seen);
+    logic [31:0] data;
+    real         period;
+    real         phase;
+
+    clear_lost();
+    mbist_status_known = 1'b0;
+    start_mbist();
+    wait_cycles(30);
+    period = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
+    do begin
+      @(negedge reg_clk);
+      phase = $realtime + 2.5 - clk_rise_time;
+      phase = phase - period * $floor(phase / period);
+    end while (phase < 0.1 || phase > period - 0.1);
+    fork
+      reg_access(clear, clear ? REG_DOWNLOAD : REG_MBIST, clear ? 32'h0000_0200 : 32'd0, data, 1'b1);
+      begin
+        #(2.5 + offset * period);
+        mbist_mode = 1'b0;
+      end
+    join
+    stop_mbist();
+    if (clear) begin
+      reg_read(REG_DOWNLOAD, data);
+      lost_checks++;
+      seen = data[9];
+    end else begin
+      seen = data[0];
+    end
+  endtask
+
+  task automatic run_lost_flag();
+    logic [31:0] data;
+    logic [5:0]  near [5];
+    int          breakpoints [3][NODES];
+    int          channel;
+    int          last;
+    bit          running;
+    bit          lost;
+    realtime     started;
+
+    set_traffic(TRAFFIC_IDLE);
+    wait_drained();
+    reg_expect(REG_ID, 32'h554C_0310);
+
+    // Reads, writes of zero to bit 9 and writes to the neighboring
+    // addresses leave the flag
+    expect_lost(1'b1);
+    reg_access(1'b0, REG_DOWNLOAD, 32'h0000_0200, data);
+    reg_write(REG_DOWNLOAD, 32'hffff_fdff);
+    near = '{REG_CONTROL, 6'h07, 6'h0D, 6'h15, 6'h25};
+    /* verilator unroll_disable */
+    for (int number = 0; number < 5; number++)
+      reg_write(near[number], 32'h0000_0200);
+    reg_write(REG_CONTROL, 32'd1);
+    expect_lost(1'b1);
+
+    // A one clears it, also when it is clear
+    clear_lost();
+    expect_lost(1'b0);
+    reg_write(REG_DOWNLOAD, 32'hffff_ffff);
+    expect_lost(1'b0);
+
+    // Valid commits at the last entry of each table, then one more that
+    // waits for a bubble while the buffer is full
+    set_traffic(TRAFFIC_FULL);
+    set_pointer(TABLE_LATTICE, 'hfff);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    set_pointer(TABLE_BREAKPOINT, 'h02f);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    set_pointer(TABLE_RECIPROCAL, 'h02e);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_expect(REG_DOWNLOAD, 32'h0000_0104);
+    fork
+      reg_write(REG_DATA_HIGH, sequence_random());
+      begin
+        wait (access_active);
+        wait_cycles(60);
+        if (access_acked)
+          fail("a commit to a full buffer was acknowledged without a bubble");
+        plan_beats("b");
+      end
+    join
+    reg_expect(REG_DOWNLOAD, 32'h0000_0104);
+    reg_expect(REG_POINTER, 32'h0002_0002);
+
+    // A drop into the full buffer is taken at once
+    set_pointer(3, 'h0ab);
+    started = $realtime;
+    reg_write(REG_DATA_HIGH, sequence_random());
+    if ($realtime - started > 40 * 5.0)
+      fail($sformatf("a dropped commit waited %0.1f ns for the full buffer", $realtime - started));
+    reg_expect(REG_DOWNLOAD, 32'h0000_0304);
+    reg_expect(REG_POINTER, 32'h0003_00ab);
+
+    // A drop after valid commits, and valid commits after the drop
+    set_traffic(TRAFFIC_IDLE);
+    wait_drained();
+    clear_lost();
+    set_traffic(TRAFFIC_FULL);
+    set_pointer(TABLE_LATTICE, lattice_entry(3, 4, 5));
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_write(REG_DATA_HIGH, sequence_random());
+    expect_lost(1'b0);
+    set_pointer(TABLE_BREAKPOINT, 'h03f);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_expect(REG_DOWNLOAD, 32'h0000_0202);
+    set_pointer(TABLE_LATTICE, lattice_entry(LAST_NODE, 4, 5));
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_expect(REG_DOWNLOAD, 32'h0000_0304);
+    reg_expect(REG_POINTER, lattice_entry(1, 5, 5));
+
+    // A full load of both axis tables, one pointer write a channel, with
+    // a stray commit to channel 3 after the second and reads in between
+    set_traffic(TRAFFIC_IDLE);
+    wait_drained();
+    clear_lost();
+    make_breakpoints(breakpoints);
+    /* verilator unroll_disable */
+    for (int part = 0; part < 6; part++) begin
+      channel = part % 3;
+      last    = part < 3 ? LAST_NODE : LAST_NODE - 1;
+      if (part == 2) begin
+        set_pointer(TABLE_RECIPROCAL, 'h030);
+        reg_write(REG_DATA_HIGH, sequence_random());
+      end
+      set_pointer(part < 3 ? TABLE_BREAKPOINT : TABLE_RECIPROCAL, channel << 4);
+      /* verilator unroll_disable */
+      for (int n = 0; n <= last; n++) begin
+        if (part < 3)
+          reg_write(REG_DATA_HIGH, {16'd0, breakpoints[channel][n][15:0]});
+        else
+          reg_write(REG_DATA_HIGH,
+                    {11'd0, host_reciprocal(breakpoints[channel][n + 1] - breakpoints[channel][n])});
+        if (n % 6 == 3)
+          expect_lost(part >= 2);
+      end
+      reg_check(REG_POINTER);
+    end
+    expect_lost(1'b1);
+
+    // Memory BIST sets it, and a clear while the test runs leaves it set
+    clear_lost();
+    expect_lost(1'b0);
+    mbist_status_known = 1'b0;
+    start_mbist();
+    wait_cycles(30);
+    expect_lost(1'b1);
+    clear_lost();
+    expect_lost(1'b1);
+    @(negedge clk);
+    mbist_mode = 1'b0;
+    stop_mbist();
+    expect_lost(1'b1);
+
+    // A set and a clear in one cycle: the test's last cycle meets the clear
+    /* verilator unroll_disable */
+    for (int offset = -1; offset <= 1; offset++) begin
+      access_at_test_end(1'b0, offset, running);
+      access_at_test_end(1'b1, offset, lost);
+      $display("run %s: mbist_mode falling %0d clk periods from the request: running %b, lost %b",
+               test_name, offset, running, lost);
+      if (running !== (offset >= 0))
+        fail($sformatf("a read %0d periods from the test's end finds running %b, %s", offset, running,
+                       "so no clear can be placed in the test's last cycle"));
+      if (lost !== running)
+        fail($sformatf("a clear %0d periods from the test's end leaves lost %b, where running was %b",
+                       offset, lost, running));
+    end
+
+    // reg_rst_n alone keeps the pointer and the flag, and a drop as the
+    // first access after it sets the flag
+    clear_lost();
+    set_pointer(TABLE_BREAKPOINT, 'h027);
+    pulse_reg_reset();
+    access_after_reset(1'b0, 1'b1);
+    expect_lost(1'b0);
+    set_pointer(3, 'h456);
+    pulse_reg_reset();
+    wait (reg_ready);
+    #0.1;
+    reg_access(1'b1, REG_DATA_HIGH, sequence_random(), data, 1'b1);
+    expect_lost(1'b1);
+    reg_expect(REG_POINTER, 32'h0003_0456);
+    pulse_reg_reset();
+    access_after_reset(1'b0, 1'b1);
+    expect_lost(1'b1);
+
+    // rst_n sets it, also right after a clear, and the first commit goes to
+    // lattice entry 0 and moves the pointer on
+    reg_expect(REG_ID, ID_VALUE);
+    clear_lost();
+    pulse_clk_reset();
+    access_after_reset(1'b1, 1'b0);
+    expect_lost(1'b1);
+    clear_lost();
+    expect_lost(1'b0);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_expect(REG_POINTER, 32'h0000_0001);
+    reg_write(REG_DATA_HIGH, sequence_random());
+    reg_expect(REG_POINTER, 32'h0000_0002);
+    expect_lost(1'b0);
+    wait_drained();
+    $display("run %s: %0d reads of the lost flag checked", test_name, lost_checks);
+  endtask
+
+  // ==========================================================================
   // Run: frame and line counts
   // ==========================================================================
 
@@ -2971,11 +3293,12 @@
     run_reset_both();
   end
 
-  // The register map run goes on with the frame and line counts, since the
-  // sign-off takes twelve runs at most
+  // The register map run goes on with the lost flag and then the frame and
+  // line counts, since the sign-off takes twelve runs at most
   initial begin : registers_run
     wait (selected_run == 9);
     run_registers();
+    run_lost_flag();
     selected_run = 12;
   end
 
