Release 2.1 main testbench: ID version 3 and the lost flag of
DOWNLOAD_STATUS in the register model, the flag's checks in the register
run, and a load whose fourth commit reg_rst_n cuts before each reg_clk edge
from its request to its acknowledge and once just after it (run lost_cut,
which the register run also goes on with). reg_ack may rise at the first
three reg_clk edges at or after the fall of rst_n, for an access that the
clk domain served before the fall. Make applies it after eco/rtl.patch to
the copy of tb/ under build/udine_lut_eco2/src, and tb/udine_lut_tb.sv
stays release 2.0's locked testbench. Interface document, sections 4.2 to
4.5 and 6.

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
@@ -183,6 +184,8 @@
   int          reg_edge_count;
   int          reg_release_edges;
   bit          reg_ready;
+  realtime     reg_edge_time;
+  int          fall_reg_edges;
   realtime     reg_rst_fall_time;
   realtime     reg_leave_time;
 
@@ -203,6 +206,17 @@
   int          access_count_low;
   int          access_count_high;
   int          access_hold;
+  int          access_start_edge;
+  bit          access_lost_allowed [2];
+  bit          access_lost_settles;
+
+  // Service of the access in flight before rst_n falls: the first reg_clk
+  // edge that sampled reg_req, the clk edges after it, and whether the model
+  // was reset while the access waited
+  realtime     access_sample_time;
+  int          access_clk_edges;
+  bit          access_served;
+  bit          access_frozen;
   logic [31:0] last_read;
 
   // Requests to the register host
@@ -236,6 +250,8 @@
   int          count_traffic_reads;
   int          reset_at_edge;
   bit          reset_domain;
+  int          lost_checks;
+  int          served_acknowledges;
 
   function automatic string now_text();
     return $sformatf("%0.3f ns, edge %0d", $realtime, edge_count);
@@ -368,6 +384,14 @@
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
@@ -746,6 +770,9 @@
     int slot;
     int target;
     edge_count++;
+    clk_rise_time = $realtime;
+    if (access_active && access_sample_time >= 0.0 && $realtime > access_sample_time && rst_n === 1'b1)
+      access_clk_edges++;
     if (access_active && !access_acked && !access_we)
       record_counts();
 
@@ -1127,6 +1154,10 @@
 
   always @(posedge reg_clk) begin : reg_edge
     reg_edge_count++;
+    reg_edge_time = $realtime;
+    fall_reg_edges++;
+    if (access_active && reg_req === 1'b1 && access_sample_time < 0.0)
+      access_sample_time = $realtime;
     if (reg_rst_n !== 1'b1) begin
       reg_release_edges = 0;
       reg_ready         = 1'b0;
@@ -1144,16 +1175,31 @@
       fail("reg_ack unknown");
   end
 
+  // rst_n falling: reg_clk edges count from here, an edge in the same time
+  // step included. The clk domain serves an access at the third clk edge
+  // after the first reg_clk edge that samples reg_req, unless it waits for
+  // room in the buffer, so fewer edges before the fall mean it was not served.
+  always @(negedge rst_n) begin : clk_reset_fall
+    fall_reg_edges = reg_edge_time == $realtime ? 1 : 0;
+    access_served  = access_active && !access_acked && access_clk_edges >= 3;
+  end
+
   // The register effects of an access are taken when reg_ack rises, before
-  // any later reset can reach the model.
+  // any later reset can reach the model. In clk reset reg_ack may rise only
+  // at the first three reg_clk edges at or after rst_n fell, for an access
+  // served before the fall.
   always @(posedge reg_ack) begin : ack_rise
+    bit served;
     if (first_reset_edge != 0 && reg_edge_count > 2) begin
-      if (clk_in_reset_at($realtime))
+      served = clk_in_reset_at($realtime) && access_served && fall_reg_edges <= 3;
+      if (clk_in_reset_at($realtime) && !served)
         fail("reg_ack rose while the clk domain was in reset");
       if (reg_in_reset_at($realtime))
         fail("reg_ack rose while the reg_clk domain was in reset");
       if (!access_active || access_acked || reg_req !== 1'b1)
         fail("reg_ack rose without a request");
+      else if (served && access_frozen)
+        take_served_acknowledge();
       else
         take_acknowledge();
     end
@@ -1164,6 +1210,39 @@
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
@@ -1179,6 +1258,9 @@
         access_count_high = commit_count - access_drained_low;
         if (access_count_low < 0)
           access_count_low = 0;
+        access_lost_allowed[0] = lost_allows(1'b0, access_start_edge);
+        access_lost_allowed[1] = lost_allows(1'b1, access_start_edge);
+        access_lost_settles    = lost_open && access_start_edge >= lost_settle_edge;
       end
       REG_MBIST: begin
         access_expected = mbist_status_expected;
@@ -1217,8 +1299,13 @@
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
@@ -1226,6 +1313,14 @@
     end
   endfunction
 
+  // Served before rst_n fell: the reset has undone a write, and a read was
+  // expected from the model as it stood before the reset
+  function automatic void take_served_acknowledge();
+    access_acked = 1'b1;
+    acknowledged_accesses++;
+    served_acknowledges++;
+  endfunction
+
   function automatic void start_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata);
     int          table_code;
     int          index;
@@ -1239,6 +1334,11 @@
     access_abandoned    = 1'b0;
     access_commit       = -1;
     access_drained_low  = drained_low;
+    access_start_edge   = edge_count;
+    access_sample_time  = -1.0;
+    access_clk_edges    = 0;
+    access_served       = 1'b0;
+    access_frozen       = 1'b0;
     frames_held.delete();
     line_held.delete();
     record_counts();
@@ -1283,10 +1383,16 @@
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
@@ -1420,6 +1526,12 @@
     int recent;
     recent = edge_count - 24;
 
+    // An access in flight may still be acknowledged as served before the
+    // reset, a read with what the model holds now
+    access_frozen = access_active && !access_acked;
+    if (access_frozen && !access_we)
+      expect_read(access_addr);
+
     // Lattice writes that may have been cut off become unknown
     /* verilator unroll_disable */
     for (int w = base_count; w < drained_low; w++)
@@ -1453,6 +1565,9 @@
     end
     access_drained_low = 0;
 
+    model_lost_set();
+    lost_settle_edge = 0;
+
     // Memory BIST stops and its flags clear
     if (mbist_active) begin
       /* verilator unroll_disable */
@@ -1491,6 +1606,14 @@
     reg_rst_n = 1'b0;
     reg_rst_fall_time = $realtime;
     reg_req = 1'b0;
+
+    // An abandoned drop or clear may or may not have acted. A valid commit
+    // sets the flag when the clk domain served it, or acknowledged it just
+    // before the reset.
+    if (access_active && access_we
+        && ((access_addr == REG_DATA_HIGH && (!access_acked || access_commit >= 0))
+            || (access_addr == REG_DOWNLOAD && access_wdata[9] && !access_acked)))
+      lost_open = 1'b1;
     if (access_active && !access_acked) begin
       access_abandoned = 1'b1;
       if (access_commit >= 0)
@@ -1552,6 +1675,7 @@
   task automatic start_mbist();
     @(posedge clk);
     mbist_active = 1'b1;
+    model_lost_test();
     if (fault_flag >= 0)
       flags_known = 1'b0;
     /* verilator unroll_disable */
@@ -1652,7 +1776,23 @@
     access_count_low = -1;
     access_count_high = 0;
     access_hold = 0;
+    access_start_edge = 0;
+    access_lost_allowed = '{1'b0, 1'b0};
+    access_lost_settles = 1'b0;
+    access_sample_time = -1.0;
+    access_clk_edges = 0;
+    access_served = 1'b0;
+    access_frozen = 1'b0;
+    reg_edge_time = -1.0;
+    fall_reg_edges = 0;
+    served_acknowledges = 0;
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
@@ -1744,6 +1884,8 @@
              test_name, compared_beats, skipped_beats, range_checks, acknowledged_accesses, checked_reads);
     $display("run %s: %0d accesses served again after rst_n, %0d abandoned commits taken, %0d dropped",
              test_name, redone_accesses, abandoned_taken, abandoned_dropped);
+    $display("run %s: %0d accesses acknowledged after rst_n fell, as served before it", test_name,
+             served_acknowledges);
     if (compared_beats < minimum_beats)
       fail($sformatf("only %0d beats compared, the run needs %0d", compared_beats, minimum_beats));
     if (checked_reads < minimum_reads)
@@ -2137,7 +2279,7 @@
         if ($realtime - started > 40 * 5.0)
           fail($sformatf("commit %0d of the burst waited %0.1f ns with room in the buffer", count,
                          $realtime - started));
-        reg_expect(REG_DOWNLOAD, {23'd0, count == BUFFER_DEPTH, 5'd0, count[2:0]});
+        reg_expect(REG_DOWNLOAD, download_status(count == BUFFER_DEPTH, count));
         reg_expect(REG_ID, ID_VALUE);
       end
       reg_check(REG_POINTER);
@@ -2156,14 +2298,14 @@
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
@@ -2470,7 +2612,8 @@
     for (int addr = 0; addr < 64; addr++)
       reg_check(6'(addr));
 
-    // Access types: read-only and unmapped words ignore writes
+    // Access types: read-only and unmapped words ignore writes, but for
+    // bit 9 of DOWNLOAD_STATUS, whose one clears the lost flag
     written = '{REG_ID, REG_DOWNLOAD, REG_MBIST, REG_FAIL_LOW, REG_FAIL_HIGH, 6'h07, REG_FRAMES, 6'h20,
                 6'h3f, REG_CONTROL, REG_DATA_LOW, REG_POINTER, REG_LINE};
     set_traffic(TRAFFIC_FULL);
@@ -2494,7 +2637,7 @@
     // A function call inside these patterns reads as zero in Verilator, so
     // they hold constants. With 16 nodes every lattice index is in range,
     // which leaves channel 3, the reciprocal past the last interval and
-    // table code 3.
+    // table code 3. Each drop sets the lost flag from clear.
     dropped = '{'{TABLE_BREAKPOINT, 'h030},
                 '{TABLE_BREAKPOINT, 'h03f},
                 '{TABLE_BREAKPOINT, 'hff5},
@@ -2508,20 +2651,22 @@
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
@@ -2571,6 +2716,423 @@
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
+  // Run: commit cut by reg_rst_n
+  // ==========================================================================
+
+  // A load of eight lattice entries from (11, 15, 15) with auto_increment
+  // set and the lost flag cleared, whose fourth commit reg_rst_n alone cuts
+  // lead ns before the reg_clk edge edge_number of its request, or with late
+  // set, inside the clk cycle after the first clk edge that follows reg_ack,
+  // too soon for the host to have sampled it. The host repeats the cut
+  // commit once reg_ready is back, finishes the load and reads
+  // DOWNLOAD_STATUS and TABLE_POINTER. Before the repeat the bench reads
+  // DOWNLOAD_STATUS as well: the buffer drained before the cut commit and
+  // takes no bubble until then, so its count tells whether the clk domain
+  // served the commit. Entries 3 and 4 of the load are nodes (14, 15, 15)
+  // and (15, 15, 15), which the pixels reach.
+  task automatic cut_load(input int edge_number, input bit late, input real lead, output bit served);
+    logic [47:0] data [8];
+    logic [47:0] node [2];
+    logic [31:0] status;
+    logic [31:0] pointer;
+    real         period;
+    bit          lost;
+    bit          wrong;
+
+    period = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
+    for (int n = 0; n < 8; n++)
+      data[n] = random_node();
+    if (data[4] === data[3])
+      data[4] = ~data[3];
+
+    // Load up to the cut commit, with bubbles on about half the beats
+    set_traffic(TRAFFIC_RANDOM, 500);
+    reg_write(REG_CONTROL, 32'd1);
+    clear_lost();
+    set_pointer(TABLE_LATTICE, lattice_entry(11, 15, 15));
+    /* verilator unroll_disable */
+    for (int n = 0; n < 3; n++) begin
+      reg_write(REG_DATA_LOW, data[n][31:0]);
+      reg_write(REG_DATA_HIGH, {16'd0, data[n][47:32]});
+    end
+    reg_write(REG_DATA_LOW, data[3][31:0]);
+    wait_drained();
+    set_traffic(TRAFFIC_FULL);
+
+    // Cut, held for the reset length of the bench
+    cut_edge_number = edge_number;
+    cut_late        = late;
+    cut_lead        = lead;
+    cut_period      = period;
+    cut_mode        = CUT_RESET;
+    reg_write(REG_DATA_HIGH, {16'd0, data[3][47:32]});
+    wait (cut_mode == CUT_IDLE);
+    wait (reg_ready);
+    @(negedge reg_clk);
+    reg_access(1'b0, REG_DOWNLOAD, 32'd0, status, 1'b1);
+    served = status[2:0] != 3'd0;
+    resolve_abandoned(served);
+
+    // Repeat and rest of the load, then status and pointer
+    set_traffic(TRAFFIC_RANDOM, 500);
+    reg_write(REG_DATA_HIGH, {16'd0, data[3][47:32]});
+    /* verilator unroll_disable */
+    for (int n = 4; n < 8; n++) begin
+      reg_write(REG_DATA_LOW, data[n][31:0]);
+      reg_write(REG_DATA_HIGH, {16'd0, data[n][47:32]});
+    end
+    reg_read(REG_DOWNLOAD, status);
+    lost = status[9];
+    reg_read(REG_POINTER, pointer);
+    wait_drained();
+    wait_cycles(100);
+
+    // Eight entries on from (11, 15, 15) is (3, 0, 0)
+    void'(node_at(node_number(NODES - 2, NODES - 1, NODES - 1), commit_count, node[0]));
+    void'(node_at(node_number(NODES - 1, NODES - 1, NODES - 1), commit_count, node[1]));
+    wrong = pointer !== lattice_entry(3, 0, 0) || node[0] !== data[3] || node[1] !== data[4];
+    $display("run %s: load cut %s, served %b, lost %b, pointer %h, node (15, 15, 15) %h of %h", test_name,
+             late ? "after reg_ack" : $sformatf("%0.3f ns before reg_clk edge %0d", lead, edge_number),
+             served, lost, pointer, node[1], data[4]);
+    if (!lost && wrong)
+      fail($sformatf("lost reads 0 after a load whose commit 3 was cut %s, with TABLE_POINTER %h and node (15, 15, 15) %h, not %h and %h",
+                     late ? "after reg_ack" : $sformatf("before reg_clk edge %0d", edge_number), pointer,
+                     node[1], lattice_entry(3, 0, 0), data[4]));
+    if (lost && !served)
+      fail($sformatf("lost reads 1 after a load whose commit 3 was cut before reg_clk edge %0d, %s",
+                     edge_number, "which the clk domain never served"));
+  endtask
+
+  // The cut comes from a process of its own rather than a fork, as the
+  // reset of reset_during_script does. It times reg_rst_n from the request
+  // of the next access, or with CUT_MEASURE only finds the reg_clk edge of
+  // the request at which reg_ack rises.
+  localparam int CUT_IDLE    = 0;
+  localparam int CUT_MEASURE = 1;
+  localparam int CUT_RESET   = 2;
+
+  int      cut_mode = CUT_IDLE;
+  int      cut_edge_number;
+  bit      cut_late;
+  real     cut_lead;
+  real     cut_period;
+  int      cut_edges;
+  realtime cut_request_time;
+
+  initial begin : cut_process
+    forever begin
+      wait (cut_mode != CUT_IDLE);
+      wait (access_active);
+      cut_request_time = $realtime;
+      if (cut_mode == CUT_MEASURE) begin
+        wait (access_acked);
+        cut_edges = $rtoi(($realtime - cut_request_time - 2.5) / 5.0 + 0.5) + 1;
+      end else begin
+        if (cut_late) begin
+          wait (access_acked);
+          @(posedge clk);
+          #(0.4 * cut_period);
+        end else begin
+          #(cut_request_time + 2.5 + 5.0 * (cut_edge_number - 1) - cut_lead - $realtime);
+        end
+        assert_reg_reset();
+        #(RESET_CYCLES * cut_period);
+        reg_rst_n = 1'b1;
+      end
+      cut_mode = CUT_IDLE;
+    end
+  end
+
+  // One cut before each reg_clk edge from the one that first samples reg_req
+  // to the one that raises reg_ack, at a different phase each, and one after
+  // reg_ack. Every axis entry but the last breakpoint of each channel is
+  // zero, so that each pixel maps exactly onto a node of the last cell.
+  task automatic run_lost_cut();
+    real     lead [4];
+    int      edges;
+    int      served_loads;
+    int      unserved_loads;
+    bit      served;
+
+    set_traffic(TRAFFIC_IDLE);
+    wait_drained();
+    pulse_clk_reset();
+    wait (clk_ready);
+    set_region(0, 65535, 0, 65535, 0, 65535);
+    /* verilator unroll_disable */
+    for (int c = 0; c < 3; c++)
+      load_axis_entry(TABLE_BREAKPOINT, c, NODES - 1, 21'h8000);
+    load_last_cell();
+
+    // Edge of a commit's reg_ack
+    cut_mode = CUT_MEASURE;
+    reg_write(REG_DATA_LOW, model_low);
+    wait (cut_mode == CUT_IDLE);
+    edges = cut_edges;
+    $display("run %s: reg_ack rises at reg_clk edge %0d of a request", test_name, edges);
+
+    lead = '{1.2, 0.7, 2.9, 4.3};
+    served_loads   = 0;
+    unserved_loads = 0;
+    /* verilator unroll_disable */
+    for (int number = 1; number <= edges + 1; number++) begin
+      cut_load(number > edges ? edges : number, number > edges, lead[(number - 1) % 4], served);
+      if (served)
+        served_loads++;
+      else
+        unserved_loads++;
+    end
+    $display("run %s: %0d cut commits served and %0d not", test_name, served_loads, unserved_loads);
+    if (served_loads == 0 || unserved_loads == 0)
+      fail("the cuts did not find both a served and an unserved commit");
+
+    // The frame and line counts start from rst_n
+    set_traffic(TRAFFIC_IDLE);
+    wait_drained();
+    pulse_clk_reset();
+    wait (clk_ready);
+  endtask
+
+  // ==========================================================================
   // Run: frame and line counts
   // ==========================================================================
 
@@ -2917,6 +3479,7 @@
       "random":      selected_run = 10;
       "mbist_fault": selected_run = 11;
       "frame_counts": selected_run = 12;
+      "lost_cut":     selected_run = 13;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL: unknown run");
@@ -2971,11 +3534,14 @@
     run_reset_both();
   end
 
-  // The register map run goes on with the frame and line counts, since the
-  // sign-off takes twelve runs at most
+  // The register map run goes on with the lost flag, a load cut by
+  // reg_rst_n and then the frame and line counts, since the sign-off takes
+  // twelve runs at most
   initial begin : registers_run
     wait (selected_run == 9);
     run_registers();
+    run_lost_flag();
+    run_lost_cut();
     selected_run = 12;
   end
 
@@ -2995,4 +3561,10 @@
     finish_run(0, 120);
   end
 
+  initial begin : lost_cut_run
+    wait (selected_run == 13);
+    run_lost_cut();
+    finish_run(500, 10);
+  end
+
 endmodule
