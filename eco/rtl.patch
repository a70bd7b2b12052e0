Release 1.3: FRAME_COUNT (0x0A) and LINE_LENGTH (0x0B), ID version 2.
Applied by make (flow/udine_lut_eco1/eco.mk) to a copy of the release 1.2
RTL under build/udine_lut_eco1/src; the files in rtl/ stay release 1.2's.
Interface, sections 4.2 and 4.6; specification, section 5.6.

diff -ruN a/rtl/top/frame_stats.sv b/rtl/top/frame_stats.sv
--- a/rtl/top/frame_stats.sv
+++ b/rtl/top/frame_stats.sv
@@ -0,0 +1,79 @@
+// ============================================================================
+// frame_stats.sv : frame and line counts of the pixel input (release 1.3)
+// ============================================================================
+
+// Counts the beats that the top's input register takes (interface, section
+// 4.6; specification, section 5.6). A beat is a cycle with valid high; a
+// cycle with valid low changes nothing. Lines and beats are reported only
+// for a frame or a line that has begun and ended since reset.
+module frame_stats (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        valid,
+  input  logic        sof,
+  input  logic        eol,
+
+  output logic [31:0] frame_count,
+  output logic [11:0] line_length
+);
+
+  localparam logic [15:0] LINES_MAX = 16'hFFFF;
+  localparam logic [11:0] BEATS_MAX = 12'hFFF;
+
+  logic [15:0] frames;
+  logic [15:0] frame_lines;
+  logic [15:0] lines;
+  logic [11:0] line_beats;
+  logic [11:0] beats;
+  logic        frame_open;
+  logic        line_open;
+
+  logic [15:0] lines_next;
+  logic [11:0] beat_number;
+
+  // eol beats of the frame in progress, held at the maximum
+  assign lines_next = (eol && frame_lines != LINES_MAX) ? frame_lines + 16'd1 : frame_lines;
+
+  // This beat's place in its line, held at the maximum
+  assign beat_number = sof ? 12'd1 : ((line_beats != BEATS_MAX) ? line_beats + 12'd1 : BEATS_MAX);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frames      <= '0;
+      frame_lines <= '0;
+      lines       <= '0;
+      line_beats  <= '0;
+      beats       <= '0;
+      frame_open  <= 1'b0;
+      line_open   <= 1'b0;
+    end else if (valid) begin
+      if (sof) begin
+        frames      <= frames + 16'd1;
+        frame_lines <= {15'd0, eol};
+        frame_open  <= 1'b1;
+        if (frame_open) begin
+          lines <= frame_lines;
+        end
+      end else begin
+        frame_lines <= lines_next;
+      end
+
+      if (eol) begin
+        line_beats <= '0;
+        if (line_open || sof) begin
+          beats <= beat_number;
+        end
+      end else begin
+        line_beats <= beat_number;
+      end
+      if (sof || eol) begin
+        line_open <= 1'b1;
+      end
+    end
+  end
+
+  assign frame_count = {lines, frames};
+  assign line_length = beats;
+
+endmodule
diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -26,7 +26,10 @@
   input  logic                    mbist_running,
   input  logic                    mbist_done,
   input  logic                    mbist_fail,
-  input  logic [63:0]             bist_flags
+  input  logic [63:0]             bist_flags,
+
+  input  logic [31:0]             frame_count,
+  input  logic [11:0]             line_length
 );
 
   // Register map
@@ -39,8 +42,10 @@
   localparam logic [5:0]  ADDR_MBIST_STATUS    = 6'h06;
   localparam logic [5:0]  ADDR_MBIST_FAIL_LOW  = 6'h08;
   localparam logic [5:0]  ADDR_MBIST_FAIL_HIGH = 6'h09;
+  localparam logic [5:0]  ADDR_FRAME_COUNT     = 6'h0A;
+  localparam logic [5:0]  ADDR_LINE_LENGTH     = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h01, 8'(NODES)};
+  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
   localparam logic [3:0]  LAST_NODE     = 4'(NODES - 1);
   localparam logic [3:0]  LAST_INTERVAL = 4'(NODES - 2);
   localparam logic [1:0]  LAST_CHANNEL  = 2'd2;
@@ -172,6 +177,8 @@
       ADDR_MBIST_STATUS:    read_data = {29'd0, mbist_fail, mbist_done, mbist_running};
       ADDR_MBIST_FAIL_LOW:  read_data = bist_flags[31:0];
       ADDR_MBIST_FAIL_HIGH: read_data = bist_flags[63:32];
+      ADDR_FRAME_COUNT:     read_data = frame_count;
+      ADDR_LINE_LENGTH:     read_data = {20'd0, line_length};
       default:              read_data = '0;
     endcase
   end
diff -ruN a/rtl/top/udine_lut.sv b/rtl/top/udine_lut.sv
--- a/rtl/top/udine_lut.sv
+++ b/rtl/top/udine_lut.sv
@@ -50,6 +50,8 @@
   logic                             access;
   logic                             access_ready;
   logic [31:0]                      read_data;
+  logic [31:0]                      frame_count;
+  logic [11:0]                      line_length;
 
   // Download
   logic                             commit;
@@ -161,7 +163,9 @@
     .mbist_running  (mbist_running),
     .mbist_done     (mbist_done),
     .mbist_fail     (mbist_fail),
-    .bist_flags     (bist_flags)
+    .bist_flags     (bist_flags),
+    .frame_count    (frame_count),
+    .line_length    (line_length)
   );
 
   // ==========================================================================
@@ -225,6 +229,17 @@
     in_data <= pix_in_data;
   end
 
+  // Frame and line counts, from the input register (release 1.3)
+  frame_stats u_frame_stats (
+    .clk         (clk),
+    .rst_n       (rst_sync_n),
+    .valid       (in_valid),
+    .sof         (in_sof),
+    .eol         (in_eol),
+    .frame_count (frame_count),
+    .line_length (line_length)
+  );
+
   // Lanes
   // Valid and flags are taken from lane 0 alone, so the copies of the other
   // lanes are left open.
