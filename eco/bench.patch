Release 1.3: the testbench for FRAME_COUNT (0x0A), LINE_LENGTH (0x0B) and ID
version 2. Applied by make (flow/udine_lut_eco1/eco.mk) after eco/rtl.patch to
a copy of the release 1.2 testbench under build/udine_lut_eco1/src; the file
in tb/ stays release 1.2's. Interface, sections 4.2 and 4.6.

--- a/tb/udine_lut_tb.sv
+++ b/tb/udine_lut_tb.sv
@@ -17,6 +17,7 @@
   localparam int LATENCY           = 14;
   localparam int MBIST_LIMIT       = 2600;
   localparam int RESET_CYCLES      = 16;
+  localparam int LONG_RESET_CYCLES = 24;
   localparam int BUFFER_DEPTH      = 4;
   localparam int HISTORY           = 64;
 
@@ -30,7 +31,13 @@
   localparam logic [5:0] REG_MBIST      = 6'h06;
   localparam logic [5:0] REG_FAIL_LOW   = 6'h08;
   localparam logic [5:0] REG_FAIL_HIGH  = 6'h09;
-  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h01, 8'(NODES)};
+  localparam logic [5:0] REG_FRAMES     = 6'h0A;
+  localparam logic [5:0] REG_LINE       = 6'h0B;
+  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
+
+  // Frame and line counts
+  localparam int LINES_LIMIT       = 65535;
+  localparam int BEATS_LIMIT       = 4095;
 
   // Table codes of TABLE_POINTER
   localparam int TABLE_LATTICE    = 0;
@@ -151,6 +158,9 @@
   int          line_in_frame;
   int          image_column;
 
+  // Beats scripted by a run, {valid, sof, eol} for each cycle
+  logic [2:0]  beat_script [$];
+
   // Edge-case vectors from the reference model
   logic [31:0] case_tables [0:TABLE_WORDS-1];
   logic [63:0] case_nodes  [0:255];
@@ -189,6 +199,7 @@
   int          access_drained_low;
   logic [31:0] access_expected;
   logic [31:0] access_mask;
+  bit          access_counts;
   int          access_count_low;
   int          access_count_high;
   int          access_hold;
@@ -221,6 +232,10 @@
   int          abandoned_taken;
   int          abandoned_dropped;
   int          watchdog_cycles;
+  int          count_reads;
+  int          count_traffic_reads;
+  int          reset_at_edge;
+  bit          reset_domain;
 
   function automatic string now_text();
     return $sformatf("%0.3f ns, edge %0d", $realtime, edge_count);
@@ -340,6 +355,19 @@
   logic [63:0] flags_expected;
   bit          flags_known;
 
+  // Frame and line counts of the beats taken at the pins
+  logic [15:0] count_frames;
+  logic [15:0] count_lines;
+  logic [11:0] count_beats;
+  int          frame_eol_beats;
+  int          line_beat_count;
+  bit          frame_begun;
+  bit          line_begun;
+
+  // Values that the count registers held while a read was pending
+  logic [31:0] frames_held [$];
+  logic [31:0] line_held   [$];
+
   // ==========================================================================
   // Mapping model
   // ==========================================================================
@@ -655,6 +683,59 @@
   endfunction
 
   // ==========================================================================
+  // Frame and line counts
+  // ==========================================================================
+
+  function automatic void clear_counts();
+    count_frames    = '0;
+    count_lines     = '0;
+    count_beats     = '0;
+    frame_eol_beats = 0;
+    line_beat_count = 0;
+    frame_begun     = 1'b0;
+    line_begun      = 1'b0;
+  endfunction
+
+  // A sof beat ends the frame and the line in progress. Only a frame or a
+  // line that began after the release of rst_n is reported.
+  function automatic void count_beat(input bit sof, input bit eol);
+    if (sof) begin
+      if (frame_begun)
+        count_lines = 16'(frame_eol_beats);
+      frame_begun     = 1'b1;
+      count_frames    = count_frames + 16'd1;
+      frame_eol_beats = 0;
+      line_beat_count = 0;
+      line_begun      = 1'b1;
+    end
+    if (eol && frame_eol_beats < LINES_LIMIT)
+      frame_eol_beats++;
+    if (line_beat_count < BEATS_LIMIT)
+      line_beat_count++;
+    if (eol) begin
+      if (line_begun)
+        count_beats = 12'(line_beat_count);
+      line_begun      = 1'b1;
+      line_beat_count = 0;
+    end
+  endfunction
+
+  // The registers hold at each edge what the model held before it, since
+  // the input register and the counts each add one cycle
+  function automatic void record_counts();
+    frames_held.push_back({count_lines, count_frames});
+    line_held.push_back({20'd0, count_beats});
+  endfunction
+
+  function automatic bit count_was_held(input logic [5:0] addr, input logic [31:0] value);
+    /* verilator unroll_disable */
+    for (int n = 0; n < frames_held.size(); n++)
+      if ((addr == REG_FRAMES ? frames_held[n] : line_held[n]) === value)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // ==========================================================================
   // Pin history of the clk domain
   // ==========================================================================
 
@@ -665,11 +746,14 @@
     int slot;
     int target;
     edge_count++;
+    if (access_active && !access_acked && !access_we)
+      record_counts();
 
     // Reset state at the pins
     if (rst_n !== 1'b1) begin
       if (release_edges != 0 || first_reset_edge == 0)
         model_clk_reset();
+      clear_counts();
       if (first_reset_edge == 0)
         first_reset_edge = edge_count;
       last_reset_edge = edge_count;
@@ -711,6 +795,8 @@
     history_rotation[slot] = driven_rotation;
     if (clk_ready && !pix_in_valid)
       drain_bubble($realtime);
+    if (clk_ready && pix_in_valid === 1'b1)
+      count_beat(pix_in_sof === 1'b1, pix_in_eol === 1'b1);
     if (measuring && measure_first_input < 0 && clk_ready && pix_in_valid)
       measure_first_input = edge_count;
     if (measuring && clk_ready && pix_in_valid)
@@ -755,8 +841,22 @@
   task automatic drive_next_beat();
     bit           valid;
     logic [191:0] data;
+    logic [2:0]   code;
     valid = 1'b0;
     driven_vector = -1;
+
+    // A scripted beat sets its own flags
+    if (beat_script.size() > 0) begin
+      code = beat_script.pop_front();
+      /* verilator unroll_disable */
+      for (int word = 0; word < 6; word++)
+        data[32*word +: 32] = traffic_random();
+      pix_in_valid = code[2];
+      pix_in_sof   = code[1];
+      pix_in_eol   = code[0];
+      pix_in_data  = data;
+      return;
+    end
     if (plan.size() > 0)
       valid = plan.pop_front();
     else if (traffic_mode == TRAFFIC_FULL)
@@ -1068,6 +1168,7 @@
     access_mask     = '1;
     access_expected = '0;
     access_count_low  = -1;
+    access_counts   = 1'b0;
     case (addr)
       REG_ID:        access_expected = ID_VALUE;
       REG_CONTROL:   access_expected = {31'd0, model_auto};
@@ -1094,6 +1195,8 @@
         if (!flags_known)
           access_mask = '0;
       end
+      REG_FRAMES, REG_LINE:
+        access_counts = 1'b1;
       default:       access_expected = '0;
     endcase
   endfunction
@@ -1136,6 +1239,9 @@
     access_abandoned    = 1'b0;
     access_commit       = -1;
     access_drained_low  = drained_low;
+    frames_held.delete();
+    line_held.delete();
+    record_counts();
     if (we && addr == REG_DATA_HIGH && decode_commit(wdata, table_code, index, value, access_next_entry))
       access_commit = push_commit(table_code, index, value, $realtime);
   endfunction
@@ -1181,6 +1287,13 @@
               || int'(rdata[2:0]) < access_count_low || int'(rdata[2:0]) > access_count_high)
             fail($sformatf("DOWNLOAD_STATUS reads %h, expected %0d to %0d entries", rdata,
                            access_count_low, access_count_high));
+        end else if (access_counts) begin
+          count_reads++;
+          if (!count_was_held(host_addr, rdata))
+            fail($sformatf("register %h reads %h, which it never held during the read (%h to %h over %0d edges)",
+                           host_addr, rdata,
+                           host_addr == REG_FRAMES ? frames_held[0] : line_held[0],
+                           host_addr == REG_FRAMES ? frames_held[$] : line_held[$], frames_held.size()));
         end else if ((rdata & access_mask) !== (access_expected & access_mask)) begin
           fail($sformatf("register %h reads %h, expected %h", host_addr, rdata, access_expected));
         end
@@ -1388,10 +1501,10 @@
     end
   endtask
 
-  task automatic pulse_reg_reset();
+  task automatic pulse_reg_reset(input int cycles = RESET_CYCLES);
     @(negedge clk);
     assert_reg_reset();
-    repeat (RESET_CYCLES) @(negedge clk);
+    repeat (cycles) @(negedge clk);
     reg_rst_n = 1'b1;
   endtask
 
@@ -1503,6 +1616,10 @@
     redone_accesses = 0;
     abandoned_taken = 0;
     abandoned_dropped = 0;
+    count_reads = 0;
+    count_traffic_reads = 0;
+    reset_at_edge = -1;
+    reset_domain = 1'b0;
     edge_count = 0;
     release_edges = 0;
     first_reset_edge = 0;
@@ -1531,6 +1648,7 @@
     access_drained_low = 0;
     access_expected = '0;
     access_mask = '0;
+    access_counts = 1'b0;
     access_count_low = -1;
     access_count_high = 0;
     access_hold = 0;
@@ -1565,6 +1683,7 @@
       fault_flag = -1;
     flags_expected = '0;
     flags_known = 1'b1;
+    clear_counts();
     /* verilator unroll_disable */
     for (int c = 0; c < 3; c++) begin
       region_low[c]  = 0;
@@ -2352,8 +2471,8 @@
       reg_check(6'(addr));
 
     // Access types: read-only and unmapped words ignore writes
-    written = '{REG_ID, REG_DOWNLOAD, REG_MBIST, REG_FAIL_LOW, REG_FAIL_HIGH, 6'h07, 6'h0a, 6'h20,
-                6'h3f, REG_CONTROL, REG_DATA_LOW, REG_POINTER, 6'h0b};
+    written = '{REG_ID, REG_DOWNLOAD, REG_MBIST, REG_FAIL_LOW, REG_FAIL_HIGH, 6'h07, REG_FRAMES, 6'h20,
+                6'h3f, REG_CONTROL, REG_DATA_LOW, REG_POINTER, REG_LINE};
     set_traffic(TRAFFIC_FULL);
     /* verilator unroll_disable */
     for (int number = 0; number < 13; number++)
@@ -2437,15 +2556,260 @@
     access_after_reset(1'b0, 1'b1);
     reg_expect(REG_DATA_LOW, 32'hc0de_1234);
     reg_expect(REG_POINTER, 32'h0001_0019);
+    reg_check(REG_FRAMES);
+    reg_check(REG_LINE);
     pulse_clk_reset();
     access_after_reset(1'b1, 1'b0);
     /* verilator unroll_disable */
-    for (int addr = 0; addr < 10; addr++)
+    for (int addr = 0; addr < 12; addr++)
       reg_check(6'(addr));
     reg_expect(REG_CONTROL, 32'd1);
     reg_expect(REG_POINTER, 32'd0);
     reg_expect(REG_DATA_LOW, 32'd0);
-    finish_run(0, 120);
+    reg_expect(REG_FRAMES, 32'd0);
+    reg_expect(REG_LINE, 32'd0);
+  endtask
+
+  // ==========================================================================
+  // Run: frame and line counts
+  // ==========================================================================
+
+  // Beats as text: v beat, s sof, e eol, f sof and eol, b bubble, and S, E
+  // and F for bubbles that carry those flags. Spaces only group the beats.
+  function automatic void script_beats(input string pattern);
+    /* verilator unroll_disable */
+    for (int position = 0; position < pattern.len(); position++)
+      case (pattern[position])
+        "v":     beat_script.push_back(3'b100);
+        "s":     beat_script.push_back(3'b110);
+        "e":     beat_script.push_back(3'b101);
+        "f":     beat_script.push_back(3'b111);
+        "S":     beat_script.push_back(3'b010);
+        "E":     beat_script.push_back(3'b001);
+        "F":     beat_script.push_back(3'b011);
+        "b":     beat_script.push_back(3'b000);
+        default: ;
+      endcase
+  endfunction
+
+  function automatic void script_repeat(input logic [2:0] code, input int count);
+    /* verilator unroll_disable */
+    for (int number = 0; number < count; number++)
+      beat_script.push_back(code);
+  endfunction
+
+  // One line, with bubbles that carry random flags
+  function automatic void script_line(input int length, input bit first, input int bubble_per_mille = 0);
+    /* verilator unroll_disable */
+    for (int beat = 0; beat < length; beat++) begin
+      if (bubble_per_mille > 0 && sequence_random() % 1000 < bubble_per_mille)
+        beat_script.push_back({1'b0, 2'(sequence_random())});
+      beat_script.push_back({1'b1, first && beat == 0, beat == length - 1});
+    end
+  endfunction
+
+  // Random beats and flags
+  function automatic void script_random(input int cycles, input int valid_per_mille, input int sof_per_mille,
+                                        input int eol_per_mille);
+    /* verilator unroll_disable */
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      if (sequence_random() % 1000 < valid_per_mille)
+        beat_script.push_back({1'b1, sequence_random() % 1000 < sof_per_mille,
+                               sequence_random() % 1000 < eol_per_mille});
+      else
+        beat_script.push_back({1'b0, 2'(sequence_random())});
+    end
+  endfunction
+
+  // The last scripted beat is counted two edges after it is sampled
+  task automatic wait_script();
+    while (beat_script.size() > 0)
+      @(posedge clk);
+    wait_cycles(4);
+  endtask
+
+  // Reads of both registers at random gaps while the script runs
+  task automatic read_during_script(input int gap = 40);
+    while (beat_script.size() > 0) begin
+      reg_check(REG_FRAMES);
+      reg_check(REG_LINE);
+      count_traffic_reads += 2;
+      wait_cycles(pick(0, gap));
+    end
+  endtask
+
+  task automatic expect_counts(input int lines, input int frames, input int beats);
+    reg_expect(REG_FRAMES, {16'(lines), 16'(frames)});
+    reg_expect(REG_LINE, {20'd0, 12'(beats)});
+  endtask
+
+  task automatic script_expect(input string pattern, input int lines, input int frames, input int beats);
+    script_beats(pattern);
+    wait_script();
+    expect_counts(lines, frames, beats);
+  endtask
+
+  // Reads while the script runs, and one reset of either domain among them.
+  // The reset comes from a process of its own rather than a fork, which
+  // the simulator's build lost in a run body this large.
+  task automatic reset_during_script(input bit register_domain, input int earliest, input int latest);
+    reset_domain  = register_domain;
+    reset_at_edge = edge_count + pick(earliest, latest);
+    read_during_script(10);
+    wait (reset_at_edge < 0);
+    wait_script();
+    wait (clk_ready && reg_ready);
+  endtask
+
+  initial begin : planned_reset
+    #1;
+    forever begin
+      wait (reset_at_edge >= 0 && edge_count >= reset_at_edge);
+      if (reset_domain)
+        pulse_reg_reset(LONG_RESET_CYCLES);
+      else
+        pulse_clk_reset(LONG_RESET_CYCLES);
+      reset_at_edge = -1;
+    end
+  end
+
+  task automatic run_frame_counts();
+    logic [31:0] frames;
+    logic [31:0] beats;
+    int          cycles;
+
+    set_traffic(TRAFFIC_IDLE);
+    wait_cycles(LATENCY + 4);
+    expect_counts(0, 0, 0);
+
+    // Hand-worked sequences. A line that began before any sof or eol is
+    // not reported, bubbles never count whatever their flags, a sof ends
+    // the line in progress, and a sof that carries eol is a line of one.
+    script_expect("vvve", 0, 0, 0);
+    script_expect("vvSvEvFe", 0, 0, 5);
+    script_expect("svSve vFve Eve", 0, 1, 2);
+    script_expect("vvvvvv svvve", 3, 2, 5);
+    script_expect("f vve f", 2, 4, 1);
+    script_expect("s s", 0, 6, 1);
+
+    // Lines of 960 and 1,024 beats, read during traffic
+    script_line(960, 1'b1, 30);
+    script_line(1024, 1'b0, 30);
+    script_line(960, 1'b0, 30);
+    script_line(1024, 1'b0, 30);
+    /* verilator unroll_disable */
+    for (int line = 0; line < 3; line++)
+      script_line(1024, line == 0, 30);
+    read_during_script();
+    wait_script();
+    expect_counts(4, 8, 1024);
+    script_line(960, 1'b1, 30);
+    script_line(960, 1'b0, 30);
+    script_beats("svvvvvvvvvv");
+    read_during_script();
+    wait_script();
+    expect_counts(2, 10, 960);
+
+    // Beats saturate at 4,095 and restart with the next line
+    script_line(BEATS_LIMIT, 1'b1);
+    read_during_script(200);
+    wait_script();
+    expect_counts(0, 11, BEATS_LIMIT);
+    script_line(BEATS_LIMIT + 1, 1'b0);
+    read_during_script(200);
+    wait_script();
+    expect_counts(0, 11, BEATS_LIMIT);
+    script_line(5000, 1'b0, 10);
+    read_during_script(200);
+    wait_script();
+    expect_counts(0, 11, BEATS_LIMIT);
+    script_expect("vvvvvve", 0, 11, 7);
+
+    // Lines saturate at 65,535: 65,600 more one-beat lines, which a 16-bit
+    // count would wrap
+    script_repeat(3'b101, LINES_LIMIT + 65);
+    script_beats("s");
+    read_during_script(400);
+    wait_script();
+    expect_counts(LINES_LIMIT, 12, 1);
+    script_expect("e vve s", 2, 13, 3);
+
+    // Frames wrap: 65,546 frames of one beat and one line
+    script_repeat(3'b111, 65536 + 10);
+    read_during_script(400);
+    wait_script();
+    expect_counts(1, 23, 1);
+
+    // rst_n in mid-frame and mid-line: the part after the release is not
+    // reported, and frames restarts from zero
+    script_expect("sve vv", 1, 24, 3);
+    pulse_clk_reset(LONG_RESET_CYCLES);
+    wait (clk_ready);
+    expect_counts(0, 0, 0);
+    script_expect("vve", 0, 0, 0);
+    script_expect("vvvve", 0, 0, 5);
+    script_expect("ve s", 0, 1, 2);
+    script_expect("vve e s", 2, 2, 1);
+
+    // rst_n under traffic, with reads pending across it
+    /* verilator unroll_disable */
+    for (int round = 0; round < 3; round++) begin
+      /* verilator unroll_disable */
+      for (int frame = 0; frame < 3; frame++)
+        /* verilator unroll_disable */
+        for (int line = 0; line < 3; line++)
+          script_line(pick(20, 60), line == 0, 100);
+      reset_during_script(1'b0, 40, 300);
+    end
+
+    // reg_rst_n alone keeps every field, idle and under traffic
+    script_beats("svve vvvvvve s vvve");
+    wait_script();
+    reg_read(REG_FRAMES, frames);
+    reg_read(REG_LINE, beats);
+    if (frames[31:16] != 16'd2 || beats != 32'd5)
+      fail($sformatf("counts read %h and %h before reg_rst_n, the run expects 2 lines and 5 beats", frames, beats));
+    pulse_reg_reset(LONG_RESET_CYCLES);
+    wait (reg_ready);
+    reg_expect(REG_FRAMES, frames);
+    reg_expect(REG_LINE, beats);
+    /* verilator unroll_disable */
+    for (int frame = 0; frame < 4; frame++)
+      /* verilator unroll_disable */
+      for (int line = 0; line < 4; line++)
+        script_line(pick(30, 80), line == 0, 50);
+    reset_during_script(1'b1, 100, 400);
+    reg_check(REG_FRAMES);
+    reg_check(REG_LINE);
+
+    // Counting goes on during memory BIST
+    reg_read(REG_FRAMES, frames);
+    mbist_status_known = 1'b0;
+    start_mbist();
+    wait_cycles(20);
+    script_line(300, 1'b1, 50);
+    script_line(200, 1'b0, 50);
+    script_beats("s");
+    read_during_script(20);
+    wait_script();
+    if (mbist_done !== 1'b0)
+      fail("memory BIST ended before the counts were read, so the run can not show counting during it");
+    expect_counts(2, frames[15:0] + 16'd2, 200);
+    wait_mbist_done(cycles);
+    end_mbist(1'b1);
+    mbist_status_known    = 1'b1;
+    mbist_status_expected = 32'd0;
+
+    // Random flags and bubbles, with rst_n once in the middle
+    script_random(4000, 800, 15, 120);
+    reset_during_script(1'b0, 1500, 2500);
+    reg_check(REG_FRAMES);
+    reg_check(REG_LINE);
+
+    $display("run %s: %0d reads of the counts checked, %0d of them during traffic", test_name, count_reads,
+             count_traffic_reads);
+    if (count_traffic_reads < 500)
+      fail($sformatf("only %0d reads of the counts during traffic, the run needs 500", count_traffic_reads));
   endtask
 
   // ==========================================================================
@@ -2496,7 +2860,7 @@
         8:       load_axis_entry(TABLE_BREAKPOINT, channel, n + 1,
                                  {5'd0, 16'(breakpoints[channel][n + 1] + pick(-500, 500))});
         9:       reg_check(REG_DOWNLOAD);
-        10:      reg_check(6'(pick(0, 9)));
+        10:      reg_check(6'(pick(0, 11)));
         11:      reg_write(REG_CONTROL, pick(0, 1));
         12:      reg_write(REG_DATA_LOW, sequence_random());
         13:      set_pointer(pick(0, 3), sequence_random() & 32'hfff);
@@ -2552,6 +2916,7 @@
       "registers":   selected_run = 9;
       "random":      selected_run = 10;
       "mbist_fault": selected_run = 11;
+      "frame_counts": selected_run = 12;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL: unknown run");
@@ -2606,9 +2971,12 @@
     run_reset_both();
   end
 
+  // The register map run goes on with the frame and line counts, since the
+  // sign-off takes twelve runs at most
   initial begin : registers_run
     wait (selected_run == 9);
     run_registers();
+    selected_run = 12;
   end
 
   initial begin : random_run
@@ -2621,4 +2989,10 @@
     run_mbist_fault();
   end
 
+  initial begin : frame_counts_run
+    wait (selected_run == 12);
+    run_frame_counts();
+    finish_run(0, 120);
+  end
+
 endmodule
