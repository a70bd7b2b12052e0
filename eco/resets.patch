Release 2.1 reset bench: ID version 3, the lost flag in its status model,
the runs lost_drop and lost_clear, which assert each reset alone and both
apart at every offset of a dropped commit and of a clearing write, the run
lost_cut, in which reg_rst_n alone cuts a commit of a load before every
reg_clk edge from its request to its acknowledge and just after it, and the
run ack_timing, which times the bridge's reg_clk inputs while rst_n alone
falls around the acknowledge of a read. reg_ack may rise at the first three
reg_clk edges at or after the fall of rst_n, for an access served before
the fall.
Make applies it to the copy of tests/benches/reset_release_tb.sv, and the
file in tests/benches stays release 2.0's. Design review, row D4;
interface, sections 4.4, 6.2 and 6.3.

--- a/tests/benches/reset_release_tb.sv
+++ b/tests/benches/reset_release_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [5:0] REG_FRAME_COUNT = 6'h0A;
   localparam logic [5:0] REG_LINE_LENGTH = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE = 32'h554C_0210;
+  localparam logic [31:0] ID_VALUE = 32'h554C_0310;
 
   localparam logic [1:0] TABLE_LATTICE    = 2'd0;
   localparam logic [1:0] TABLE_BREAKPOINT = 2'd1;
@@ -53,6 +53,26 @@
   localparam logic [5:0] READ [READ_COUNT] = '{REG_FRAME_COUNT, REG_DATA_LOW, REG_LINE_LENGTH, REG_POINTER,
                                                REG_ID, REG_CONTROL};
 
+  // Load cut by reg_rst_n: eight lattice entries from (11, 15, 15), of
+  // which entries 3 and 4 are nodes 6 and 7 of the last cell. The cut falls
+  // at CUT_PHASES points before each reg_clk edge of the fourth commit, and
+  // at LATE_PHASES points of the clk period after its reg_ack rose, half of
+  // them before the first clk edge after reg_ack and half after it.
+  localparam logic [31:0] LOAD_START  = 32'h0000_0FFB;
+  localparam int          LOAD_LENGTH = 8;
+  localparam int          LOAD_CUT    = 3;
+  localparam int          CUT_PHASES  = 5;
+  localparam int          LATE_PHASES = 4;
+
+  // rst_n around the edge that raises reg_ack for a read, in picoseconds:
+  // every TIMING_FINE within TIMING_NEAR of it, and every TIMING_COARSE
+  // from the request to one reg_clk period after it
+  localparam int          TIMING_FINE   = 10;
+  localparam int          TIMING_NEAR   = 150;
+  localparam int          TIMING_COARSE = 250;
+  localparam int          TIMING_AFTER  = 5000;
+  localparam logic [5:0]  TIMING_READ [3] = '{REG_POINTER, REG_CONTROL, REG_DATA_LOW};
+
   // reg_rst_n falls ASSERT_DELAY clk cycles after rst_n and rises
   // RELEASE_DELAY cycles after it; a negative delay puts reg_rst_n first
   localparam int PAIRS = 16;
@@ -117,6 +137,21 @@
     .mbist_fail    (mbist_fail)
   );
 
+  bit timing_checked = 1'b0;
+
+  bridge_timing_monitor u_bridge_timing (
+    .enable           (timing_checked),
+    .reg_clk          (dut.u_bridge_host.reg_clk),
+    .reg_rst_n        (dut.u_bridge_host.reg_rst_n),
+    .reg_req          (dut.u_bridge_host.reg_req),
+    .reg_ack          (dut.u_bridge_host.reg_ack),
+    .request          (dut.u_bridge_host.request),
+    .core_ready       (dut.u_bridge_host.core_ready),
+    .acknowledge_sync (dut.u_bridge_host.acknowledge_sync),
+    .issue            (dut.u_bridge_host.issue),
+    .take             (dut.u_bridge_host.take)
+  );
+
   // ==========================================================================
   // Bench state
   // ==========================================================================
@@ -133,6 +168,7 @@
   bit          reg_ready       = 1'b0;
   int          reset_cycles    = 0;
   int          period_ps       = 0;
+  int          low_ps          = 0;
   int unsigned seed            = 1;
   logic [31:0] random_state    = 32'h1;
 
@@ -143,6 +179,29 @@
   logic [31:0] candidate_value [3] = '{32'd0, 32'd0, 32'd0};
   bit          candidate_set   [3] = '{1'b0, 1'b0, 1'b0};
 
+  // Lost flag of DOWNLOAD_STATUS. After a drop or a clear that a reset cut
+  // it may read either value, and the next read settles it.
+  bit          lost_value       = 1'b1;
+  bit          lost_either      = 1'b0;
+  bit          reserved_pending = 1'b0;
+
+  // Registers as the clk domain held them when rst_n last fell, which a
+  // read acknowledged after the fall must return
+  logic [31:0] served_value [3] = '{32'd0, 32'd0, 32'd0};
+  logic [31:0] served_other [3] = '{32'd0, 32'd0, 32'd0};
+  bit          served_set   [3] = '{1'b0, 1'b0, 1'b0};
+  bit          served_lost      = 1'b1;
+  bit          served_either    = 1'b0;
+
+  // Fall of rst_n, reg_clk edges at or after it, and the last rise of the
+  // clk domain's acknowledge
+  realtime     clk_fall_time    = 0.0;
+  realtime     reg_edge_time    = -1.0;
+  int          edges_after_fall = 0;
+  realtime     served_time      = -1.0;
+  bit          fall_on_edge     = 1'b0;
+  bit          request_held     = 1'b0;
+
   // Nodes (14 + q[0], 14 + q[1], 14 + q[2]) of the last cell, and the last
   // breakpoint of each channel, all other axis entries being zero. A pixel
   // then maps exactly onto node q, where bit c of q is set if channel c is
@@ -170,6 +229,8 @@
   int          access_wait      = 0;
   int          access_edge      = 0;
   logic [31:0] access_before    = '0;
+  realtime     access_time      = 0.0;
+  realtime     ack_time         = 0.0;
 
   // Figures
   int          scenarios       = 0;
@@ -194,6 +255,20 @@
   int          mbist_failed    = 0;
   int          mbist_cut       = 0;
   int          mbist_reads     = 0;
+  int          drops_cut       = 0;
+  int          clears_cut      = 0;
+  int          lost_reads      = 0;
+  int          open_reads      = 0;
+  int          open_reads_set  = 0;
+  int          late_acks       = 0;
+  int          served_reads    = 0;
+  int          cuts_served     = 0;
+  int          cuts_unserved   = 0;
+  int          cuts_after_ack  = 0;
+  int          loads_wrong     = 0;
+  int          timing_before   = 0;
+  int          timing_late     = 0;
+  int          timing_after    = 0;
 
   function automatic void fail(input string message);
     errors++;
@@ -224,7 +299,8 @@
     if (!$value$plusargs("period_ns=%f", period))
       period = 0.941176;
     period_ps = $rtoi(period * 1000.0 + 0.5);
-    low_time  = $rtoi(period * 500.0 + 0.5) / 1000.0;
+    low_ps    = $rtoi(period * 500.0 + 0.5);
+    low_time  = low_ps / 1000.0;
     high_time = period_ps / 1000.0 - low_time;
     clk = 1'b0;
     forever begin
@@ -233,9 +309,18 @@
     end
   end
 
+  // The runs lost_cut and ack_timing start reg_clk at a phase taken from
+  // the seed, the others at 1.667 ns
   initial begin : register_clock
+    string       name;
+    int unsigned number;
+    realtime     start;
+    start = 1.667;
+    if ($value$plusargs("test=%s", name) && (name == "lost_cut" || name == "ack_timing")
+        && $value$plusargs("seed=%d", number))
+      start = 0.5 + ((number * 32'h9e37_79b9) % 32'd4000) / 1000.0;
     reg_clk = 1'b0;
-    #1.667;
+    #(start);
     forever #2.5 reg_clk = ~reg_clk;
   end
 
@@ -360,7 +445,20 @@
     held_snapshot[slot]  = marks_seen && (lines == 16'd0 || beats == 12'd0);
   end
 
+  // The reg_clk side drops a request that the clk domain's reset met once
+  // the reset has passed its two-flop synchronizer, and issues none until
+  // the domain has left reset. A fall in the time step of an edge may be
+  // taken at the next one.
   always @(posedge reg_clk) begin : reg_edge
+    reg_edge_time = $realtime;
+    edges_after_fall++;
+    if ($realtime == clk_fall_time)
+      fall_on_edge = 1'b1;
+    if ((rst_n === 1'b0 || !clk_ready) && edges_after_fall > (fall_on_edge ? 4 : 3)
+        && dut.bridge_request === 1'b1 && !request_held) begin
+      request_held = 1'b1;
+      fail("the bridge still requests at the fourth reg_clk edge after rst_n fell");
+    end
     if (reg_rst_n !== 1'b1) begin
       reg_release = 0;
       reg_ready   = 1'b0;
@@ -371,6 +469,19 @@
     end
   end
 
+  // An edge in the time step of the fall counts as one after it, whichever
+  // of the two the simulator takes first
+  always @(negedge rst_n) begin : clk_reset_fall
+    clk_fall_time    = $realtime;
+    edges_after_fall = reg_edge_time == $realtime ? 1 : 0;
+    fall_on_edge     = reg_edge_time == $realtime;
+    request_held     = 1'b0;
+  end
+
+  always @(posedge dut.bridge_acknowledge) begin : clk_served
+    served_time = $realtime;
+  end
+
   // ==========================================================================
   // Pixel traffic and output check
   // ==========================================================================
@@ -490,6 +601,8 @@
   endfunction
 
   function automatic void start_run(input int edge_number);
+    lost_value    = 1'b1;
+    lost_either   = 1'b0;
     mbist_active  = 1'b1;
     done_seen     = 1'b0;
     late_reported = 1'b0;
@@ -584,18 +697,50 @@
     endcase
   endfunction
 
-  // rst_n falling: every register takes its reset value at once, and no
-  // acknowledge can rise until the clk domain has left reset
+  // rst_n falling: every register takes its reset value at once. An
+  // acknowledge can still rise at the first three reg_clk edges at or after
+  // the fall, for an access served before it, and then no other until the
+  // clk domain has left reset.
   function automatic void model_clk_reset();
+    served_value   = model_value;
+    served_other   = candidate_value;
+    served_set     = candidate_set;
+    served_lost    = lost_value;
+    served_either  = lost_either;
     model_value[0] = 32'd0;
     model_value[1] = 32'd0;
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
@@ -647,9 +792,20 @@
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
@@ -670,23 +826,67 @@
       fail($sformatf("register %h reads %h, expected %h", addr, data, model_read(addr)));
   endfunction
 
+  // A read acknowledged after rst_n fell returns what the clk domain served
+  // before the fall
+  function automatic void judge_served_read(input logic [5:0] addr, input logic [31:0] data);
+    int index;
+    served_reads++;
+    if (addr == REG_FRAME_COUNT || addr == REG_LINE_LENGTH || addr == REG_MBIST || addr == REG_FAIL_LOW
+        || addr == REG_FAIL_HIGH) begin
+      judge_read(addr, data);
+      return;
+    end
+    reads_checked++;
+    if (addr == REG_DOWNLOAD) begin
+      if (data[2:0] > 3'd4 || (data & ~32'h307) != 0 || data[8] !== (data[2:0] == 3'd4)
+          || (!served_either && data[9] !== served_lost))
+        fail($sformatf("register %h reads %h after rst_n fell, expected lost %b as served", addr, data,
+                       served_lost));
+      return;
+    end
+    if (addr == REG_ID)
+      id_reads++;
+    index = written_index(addr);
+    if (index >= 0 && data !== served_value[index] && !(served_set[index] && data === served_other[index]))
+      fail($sformatf("register %h reads %h after rst_n fell, expected %h as served", addr, data,
+                     served_value[index]));
+    else if (index < 0 && data !== model_read(addr))
+      fail($sformatf("register %h reads %h after rst_n fell, expected %h", addr, data, model_read(addr)));
+  endfunction
+
   // ==========================================================================
   // Register host
   // ==========================================================================
 
-  // reg_ack may rise only while both domains are out of reset
+  // reg_ack may rise while the clk domain is in reset only for an access
+  // that it served before rst_n fell, and at most three reg_clk edges later
+  function automatic bit served_before_reset();
+    return served_time >= access_time && served_time < clk_fall_time && edges_after_fall <= 3;
+  endfunction
+
   always @(posedge reg_ack) begin : ack_rise
     int index;
+    bit served;
     if (edge_count > 40) begin
-      if (!clk_ready || rst_n !== 1'b1)
+      served = (!clk_ready || rst_n !== 1'b1) && served_before_reset();
+      if ((!clk_ready || rst_n !== 1'b1) && !served)
         fail("reg_ack rose while the clk domain was in reset");
       if (!reg_ready || reg_rst_n !== 1'b1)
         fail("reg_ack rose while the reg_clk domain was in reset");
       if (!access_active || access_acked || reg_req !== 1'b1)
         fail("reg_ack rose without a request");
-      else begin
+      else if (served) begin
+        access_acked = 1'b1;
+        ack_time     = $realtime;
+        late_acks++;
+        if (!host_we)
+          judge_served_read(host_addr, reg_rdata);
+      end else begin
         access_acked = 1'b1;
+        ack_time     = $realtime;
         index = written_index(host_addr);
+        if (host_we)
+          lost_write(host_addr, host_wdata);
         if (host_we && index >= 0) begin
           model_value[index]   = stored(host_addr, host_wdata);
           candidate_set[index] = 1'b0;
@@ -704,6 +904,12 @@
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
@@ -723,6 +929,7 @@
     access_abandoned = 1'b0;
     access_wait      = 0;
     access_edge      = edge_count;
+    access_time      = $realtime;
     access_before    = model_read(host_addr);
     reg_we    = host_we;
     reg_addr  = host_addr;
@@ -868,7 +1075,7 @@
   endtask
 
   // The first access that the host may raise once the resets have ended
-  task automatic first_read(input bit use_reg, input logic [5:0] addr);
+  task automatic first_access(input bit use_reg, input bit we, input logic [5:0] addr, input logic [31:0] data);
     if (use_reg) begin
       finish_access();
       wait (reg_ready);
@@ -876,20 +1083,26 @@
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
@@ -1206,6 +1419,286 @@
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
+  // Cut commit scenario
+  // ==========================================================================
+
+  // A load with auto_increment set, after a clear of the lost flag, whose
+  // fourth commit reg_rst_n alone cuts at a phase of the reg_clk period
+  // before the edge edge_number of its request, or with late set, at a phase
+  // of the clk period after reg_ack rose at that edge. reg_req falls with
+  // the reset and rises again at the third reg_clk edge after the release,
+  // for the cut commit once more: a reset less than one clk period after
+  // reg_ack rose came before the host could sample it. The load is then
+  // finished and DOWNLOAD_STATUS and TABLE_POINTER are read. With lost at 0
+  // the pointer and node 7 must hold what one write of each commit gives,
+  // and a commit that the clk domain never served must leave lost at 0.
+  task automatic cut_scenario(input int edge_number, input bit late, input real phase);
+    logic [47:0] data [LOAD_LENGTH];
+    logic [31:0] expected;
+    logic [31:0] pointer;
+    realtime     request_time;
+    realtime     edge_time;
+    realtime     cut_time;
+    longint      clk_edge;
+    bit          acked;
+    bit          served;
+    bit          lost;
+    bit          wrong;
+
+    for (int n = 0; n < LOAD_LENGTH; n++)
+      data[n] = {next_random(), next_random()};
+    if (data[LOAD_CUT + 1] === data[LOAD_CUT])
+      data[LOAD_CUT + 1] = ~data[LOAD_CUT];
+    expected = LOAD_START;
+    for (int n = 0; n < LOAD_LENGTH; n++)
+      expected = moved_pointer(expected);
+
+    // Load up to the cut commit, with bubbles on about half the beats
+    traffic_per_mille = pick(400, 600);
+    data_judged = 1'b0;
+    reg_write(REG_CONTROL, 32'd1);
+    reg_write(REG_DOWNLOAD, 32'h0000_0200);
+    reg_write(REG_POINTER, LOAD_START);
+    for (int n = 0; n < LOAD_CUT; n++) begin
+      reg_write(REG_DATA_LOW, data[n][31:0]);
+      reg_write(REG_DATA_HIGH, {16'd0, data[n][47:32]});
+    end
+    reg_write(REG_DATA_LOW, data[LOAD_CUT][31:0]);
+
+    // Cut, held for the shortest reset of the runs
+    start_access(1'b1, REG_DATA_HIGH, {16'd0, data[LOAD_CUT][47:32]});
+    request_time = access_time;
+    edge_time    = request_time + 2.5 + 5.0 * (edge_number - 1);
+    if (!late) begin
+      cut_time = edge_time - (edge_number == 1 ? 2.5 : 5.0) * phase - request_time;
+    end else begin
+      clk_edge = longint'($rtoi(edge_time * 1000.0 + 0.5)) - low_ps;
+      clk_edge = (clk_edge / period_ps + 1) * period_ps + low_ps;
+      if (phase < 0.5)
+        cut_time = edge_time + (clk_edge / 1000.0 - edge_time) * 2.0 * phase - request_time;
+      else
+        cut_time = clk_edge / 1000.0 + (edge_time + period_ps / 1000.0 - clk_edge / 1000.0) * (2.0 * phase - 1.0)
+                 - request_time;
+    end
+    #(cut_time);
+    acked       = access_acked;
+    reg_rst_n   = 1'b0;
+    lost_either = 1'b1;
+    commits_cut++;
+    #(reset_cycles * period_ps / 1000.0);
+    reg_rst_n = 1'b1;
+    finish_access();
+    served = served_time >= request_time;
+
+    // Repeat and rest of the load
+    wait (reg_ready);
+    #0.1;
+    first_accesses++;
+    start_access(1'b1, REG_DATA_HIGH, {16'd0, data[LOAD_CUT][47:32]}, 1'b1);
+    finish_access();
+    for (int n = LOAD_CUT + 1; n < LOAD_LENGTH; n++) begin
+      reg_write(REG_DATA_LOW, data[n][31:0]);
+      reg_write(REG_DATA_HIGH, {16'd0, data[n][47:32]});
+    end
+
+    // Status and pointer, then the nodes as the pixels give them
+    draining = 1'b1;
+    reg_read(REG_DOWNLOAD);
+    lost = host_rdata[9];
+    while (host_rdata[2:0] != 3'd0)
+      reg_read(REG_DOWNLOAD);
+    draining = 1'b0;
+    model_value[1]     = expected;
+    candidate_value[1] = moved_pointer(expected);
+    candidate_set[1]   = 1'b1;
+    reg_read(REG_POINTER);
+    pointer = host_rdata;
+    reg_read(REG_FRAME_COUNT);
+    reg_read(REG_LINE_LENGTH);
+    if (scenarios % 3 == 0)
+      reg_read(REG_ID);
+
+    cell_value[6]  = data[LOAD_CUT];
+    cell_open[6]   = 1'b0;
+    cell_value[7]  = data[LOAD_CUT + 1];
+    cell_other[7]  = data[LOAD_CUT];
+    cell_open[7]   = 1'b1;
+    data_from_edge = edge_count;
+    data_judged    = 1'b1;
+    for (int cycle = 0; cycle < 400 && cell_open[7]; cycle++)
+      @(negedge clk);
+    if (cell_open[7])
+      fail("no beat mapped onto node 7 after the load");
+    wait_cycles(pick(10, 30));
+
+    // Verdict
+    wrong = pointer !== expected || cell_value[7] !== data[LOAD_CUT + 1];
+    if (served)
+      cuts_served++;
+    else
+      cuts_unserved++;
+    if (acked)
+      cuts_after_ack++;
+    if (wrong)
+      loads_wrong++;
+    if (!lost && wrong)
+      fail($sformatf("lost reads 0 after a load whose commit %0d was cut %0.3f ns after its request, %s",
+                     LOAD_CUT, cut_time, $sformatf("with TABLE_POINTER %h and node 7 %h, not %h and %h",
+                                                   pointer, cell_value[7], expected, data[LOAD_CUT + 1])));
+    if (lost && !served)
+      fail($sformatf("lost reads 1 after a load whose commit %0d was cut %0.3f ns after its request, %s",
+                     LOAD_CUT, cut_time, "before the clk domain served it"));
+    if (wrong != served)
+      fail($sformatf("the load %s, but the clk domain %s the commit cut %0.3f ns after its request",
+                     wrong ? "was written twice" : "was written once", served ? "served" : "never served",
+                     cut_time));
+    scenarios++;
+  endtask
+
+  // ==========================================================================
+  // Acknowledge timing scenario
+  // ==========================================================================
+
+  // A read of a register away from its reset value, with rst_n alone
+  // falling offset picoseconds from the reg_clk edge that raises its
+  // reg_ack. The read returns the value served before the fall when reg_ack
+  // rises before it or within three reg_clk edges of it, and else the reset
+  // value, served again once the clk domain has left reset. A fall on an
+  // edge of clk is moved one picosecond later, to keep the bench's view of
+  // that edge free of a race.
+  task automatic timing_scenario(input int ack_edges, input int offset);
+    logic [5:0]  addr;
+    logic [31:0] old_value;
+    logic [31:0] expected;
+    longint      fall;
+    int          late;
+
+    addr = TIMING_READ[scenarios % 3];
+    traffic_per_mille = pick(500, 950);
+    reg_write(REG_POINTER, random_word(REG_POINTER) | 32'h1);
+    reg_write(REG_CONTROL, 32'd0);
+    reg_write(REG_DATA_LOW, next_random() | 32'h1);
+    old_value = model_read(addr);
+    late      = late_acks;
+
+    start_access(1'b0, addr, 32'd0);
+    fall = longint'($rtoi(access_time * 1000.0 + 0.5)) + 2500 + 5000 * (ack_edges - 1) + offset;
+    if ((fall - low_ps) % period_ps == 0 || fall % period_ps == 0)
+      fall++;
+    #(fall / 1000.0 - $realtime);
+    traffic_per_mille = scenarios % 4 == 3 ? 0 : pick(800, 1000);
+    rst_n = 1'b0;
+    model_clk_reset();
+    #(reset_cycles * period_ps / 1000.0);
+    rst_n = 1'b1;
+    finish_access();
+
+    if (late_acks != late) begin
+      timing_late++;
+      expected = old_value;
+    end else if ($rtoi(ack_time * 1000.0 + 0.5) <= fall) begin
+      timing_before++;
+      expected = old_value;
+    end else begin
+      timing_after++;
+      expected = model_read(addr);
+    end
+    if (host_rdata !== expected)
+      fail($sformatf("register %h reads %h with rst_n falling %0d ps from its reg_ack edge, expected %h",
+                     addr, host_rdata, offset, expected));
+
+    first_accesses++;
+    reg_read(REG_FRAME_COUNT);
+    reg_read(REG_LINE_LENGTH);
+    if (scenarios % 3 == 0)
+      reg_read(REG_ID);
+    traffic_per_mille = pick(500, 950);
+    scenarios++;
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1274,6 +1767,79 @@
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
+  // Edges from the request of a write or read to the one that raises its
+  // reg_ack, which the host requests half a period before the first
+  task automatic measure_edges(input bit we, input logic [5:0] addr, input logic [31:0] data,
+                               output int edges);
+    realtime request_time;
+    start_access(we, addr, data);
+    request_time = access_time;
+    finish_access();
+    edges = $rtoi((ack_time - request_time - 2.5) / 5.0 + 0.5) + 1;
+  endtask
+
+  // The cut of the fourth commit before each reg_clk edge from the one that
+  // first samples reg_req to the one that raises reg_ack, and after reg_ack
+  // rose. Channel 0 straddles its last breakpoint, so that pixels map onto
+  // nodes 6 and 7 alone.
+  task automatic run_lost_cut();
+    int edges;
+    data_judged = 1'b0;
+    last_breakpoint[0] = 16'h8000;
+    commit({14'd0, TABLE_BREAKPOINT, 10'd0, 2'd0, 4'd15}, 32'h0000_8000);
+    reg_write(REG_POINTER, LOAD_START);
+    measure_edges(1'b1, REG_DATA_HIGH, next_random(), edges);
+    $display("run %s: reg_ack of a commit rises at reg_clk edge %0d of its request", test_name, edges);
+
+    for (int number = 1; number <= edges; number++)
+      for (int point = 0; point < CUT_PHASES; point++)
+        cut_scenario(number, 1'b0, (point + 0.1 + 0.8 * pick(0, 999) / 1000.0) / CUT_PHASES);
+    for (int point = 0; point < LATE_PHASES; point++)
+      cut_scenario(edges, 1'b1, (point + 0.1 + 0.8 * pick(0, 999) / 1000.0) / LATE_PHASES);
+
+    $display("run %s: %0d cut commits served and %0d not, %0d after reg_ack rose, %0d loads written wrong",
+             test_name, cuts_served, cuts_unserved, cuts_after_ack, loads_wrong);
+    if (cuts_served == 0 || cuts_unserved == 0)
+      fail("the cuts did not find both a served and an unserved commit");
+  endtask
+
+  // rst_n alone around the edge that raises reg_ack for a read, with the
+  // bridge's reg_clk inputs timed
+  task automatic run_ack_timing();
+    int edges;
+    measure_edges(1'b0, REG_ID, 32'd0, edges);
+    $display("run %s: reg_ack of a read rises at reg_clk edge %0d of its request", test_name, edges);
+
+    timing_checked = 1'b1;
+    for (int offset = -TIMING_NEAR; offset <= TIMING_NEAR; offset += TIMING_FINE)
+      timing_scenario(edges, offset);
+    for (int offset = -2500 - 5000 * (edges - 1); offset <= TIMING_AFTER; offset += TIMING_COARSE)
+      if (offset < -TIMING_NEAR || offset > TIMING_NEAR)
+        timing_scenario(edges, offset);
+    timing_checked = 1'b0;
+
+    $display("run %s: %0d reads acknowledged before rst_n, %0d after it as served, %0d served again",
+             test_name, timing_before, timing_late, timing_after);
+    $display("run %s: %0d reg_clk edges timed, %0d changes of the bridge's inputs, %0d inside the setup and hold window",
+             test_name, u_bridge_timing.edges, u_bridge_timing.changes, u_bridge_timing.violations);
+    if (u_bridge_timing.violations != 0)
+      fail($sformatf("%0d changes of the bridge's reg_clk inputs inside the setup and hold window",
+                     u_bridge_timing.violations));
+    if (u_bridge_timing.edges == 0 || timing_before == 0 || timing_late == 0 || timing_after == 0)
+      fail("no edge timed, or no read acknowledged before rst_n, after it as served or served again");
+  endtask
+
   initial begin : watchdog
     int limit;
     if (!$value$plusargs("watchdog_cycles=%d", limit))
@@ -1338,6 +1904,10 @@
       "mbist_both":       run_mbist(1'b1, 1'b1);
       "commit_clk_first": run_commit(1'b1, length);
       "commit_reg_first": run_commit(1'b0, length);
+      "lost_drop":        run_lost(1'b0, length);
+      "lost_clear":       run_lost(1'b1, length);
+      "lost_cut":         run_lost_cut();
+      "ack_timing":       run_ack_timing();
       default:            fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -1354,14 +1924,20 @@
              test_name, commits_cut, cut_nodes_new, cut_nodes_old, reserved_commits);
     $display("run %s: %0d MBIST runs judged, %0d passed, %0d failed, %0d cut, %0d status reads",
              test_name, mbist_runs, mbist_passed, mbist_failed, mbist_cut, mbist_reads);
+    $display("run %s: %0d drops and %0d clears cut, %0d reads of the lost flag, %0d open after a cut access, %0d set",
+             test_name, drops_cut, clears_cut, lost_reads, open_reads, open_reads_set);
+    $display("run %s: %0d acknowledges after rst_n fell, %0d of them reads",
+             test_name, late_acks, served_reads);
     if (beats_compared == 0 || first_accesses == 0 || count_reads == 0 || id_reads == 0)
       fail("no beat compared, first access, count read or ID read");
-    if (test_name.substr(0, 4) != "mbist" && held_at_zero == 0)
+    if (test_name.substr(0, 4) != "mbist" && test_name != "lost_cut" && held_at_zero == 0)
       fail("no count read held at zero");
     if (test_name.substr(0, 4) == "mbist" && (mbist_cut == 0 || mbist_passed == 0 || mbist_failed == 0))
       fail("no MBIST test cut, passed or failed");
     if (test_name.substr(0, 5) == "commit" && (commits_cut == 0 || cut_nodes_new + cut_nodes_old == 0))
       fail("no commit cut or cut node read back");
+    if ((test_name == "lost_drop" || test_name == "lost_clear") && (drops_cut + clears_cut == 0 || open_reads == 0))
+      fail("no drop or clear cut, or no read of the flag after one");
     if (errors == 0)
       $display("BENCH PASS");
     else
