Release 2.1: lost flag in DOWNLOAD_STATUS[9], ID version 3, and the
register bridge's two reset mends: a served commit that reg_rst_n cuts
sets the flag, and the clk domain's reset reaches issue and take through a
plain two-flop synchronizer on reg_clk.
Applied by make to a copy of the release 2.0 RTL under
build/udine_lut_eco2/src; the files in rtl/ stay release 2.0's.
Interface, sections 4.2 to 4.5 and 6; specification, sections 5.2 and 5.7.

diff -ruN a/rtl/top/reg_bridge_host.sv b/rtl/top/reg_bridge_host.sv
--- a/rtl/top/reg_bridge_host.sv
+++ b/rtl/top/reg_bridge_host.sv
@@ -31,13 +31,15 @@
   logic rdata_clk;
 
   // clk domain reset and acknowledge
-  // The clk domain reset arrives through a reset synchronizer, not a plain
-  // two-flop one. It then holds reg_ack low from the first reg_clk edge of
-  // that reset, and is released only after the clk domain has left reset.
-  reset_sync u_core_ready (
-    .clk         (reg_clk),
-    .async_rst_n (core_rst_n),
-    .sync_rst_n  (core_ready)
+  // The clk domain's reset arrives through a plain two-flop synchronizer, so
+  // that core_ready, like every other input of issue and take, changes only
+  // at a reg_clk edge, on assertion as on release. An acknowledge taken in
+  // the two edges before core_ready falls belongs to an access that the clk
+  // domain served before its reset, and carries the data that it served.
+  sync_2ff u_core_ready (
+    .clk (reg_clk),
+    .d   (core_rst_n),
+    .q   (core_ready)
   );
 
   sync_2ff u_acknowledge_sync (
diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -23,6 +23,9 @@
   input  logic [2:0]              pending,
   input  logic                    full,
 
+  input  logic                    acknowledge,
+  input  logic                    host_rst_n,
+
   input  logic                    mbist_running,
   input  logic                    mbist_done,
   input  logic                    mbist_fail,
@@ -45,7 +48,7 @@
   localparam logic [5:0]  ADDR_FRAME_COUNT     = 6'h0A;
   localparam logic [5:0]  ADDR_LINE_LENGTH     = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
+  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h03, 8'(NODES)};
   localparam logic [3:0]  LAST_NODE     = 4'(NODES - 1);
   localparam logic [3:0]  LAST_INTERVAL = 4'(NODES - 2);
   localparam logic [1:0]  LAST_CHANNEL  = 2'd2;
@@ -60,6 +63,14 @@
   logic                    write_pointer;
   logic                    write_data_low;
   logic                    write_data_high;
+  logic                    write_status;
+
+  logic                    lost;
+  logic                    drop;
+  logic                    clear_lost;
+  logic                    host_ready;
+  logic                    acknowledge_held;
+  logic                    cut;
 
   logic [3:0]              index_i;
   logic [3:0]              index_j;
@@ -79,6 +90,7 @@
   assign write_pointer   = access & access_write & (access_address == ADDR_TABLE_POINTER);
   assign write_data_low  = access & access_write & (access_address == ADDR_TABLE_DATA_LOW);
   assign write_data_high = access & access_write & (access_address == ADDR_TABLE_DATA_HIGH);
+  assign write_status    = access & access_write & (access_address == ADDR_DOWNLOAD_STATUS);
 
   // Pointer fields
   assign index_i = pointer_entry[3:0];
@@ -124,6 +136,42 @@
   assign access_ready = ~(access_write & (access_address == ADDR_TABLE_DATA_HIGH) & entry_valid & full);
   assign commit       = write_data_high & entry_valid;
 
+  // Lost flag (release 2.1)
+  // Set while the clk domain is in reset, while MBIST runs, by a commit
+  // that the range check drops and by a served commit that the reg_clk
+  // domain's reset cut; cleared only by a write of one to bit 9 of
+  // DOWNLOAD_STATUS. A set wins over a clear in the same cycle.
+  assign drop       = write_data_high & ~entry_valid;
+  assign clear_lost = write_status & access_wdata[9];
+
+  // A commit that this domain served, but whose acknowledge the reg_clk
+  // domain's reset cut, is repeated by the host and so written twice. The
+  // reset reaches this domain through a two-flop synchronizer; the served
+  // commit is the acknowledge level, held one cycle longer so that the
+  // synchronized reset is seen before it falls. The held address and write
+  // flag are steady until the next request, which comes only after the
+  // acknowledge has fallen.
+  sync_2ff u_host_rst_sync (
+    .clk (clk),
+    .d   (host_rst_n),
+    .q   (host_ready)
+  );
+
+  always_ff @(posedge clk) begin
+    acknowledge_held <= acknowledge;
+  end
+
+  assign cut = (acknowledge | acknowledge_held) & ~host_ready & access_write
+             & (access_address == ADDR_TABLE_DATA_HIGH);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || mbist_running || drop || cut) begin
+      lost <= 1'b1;
+    end else if (clear_lost) begin
+      lost <= 1'b0;
+    end
+  end
+
   // Entry value
   // The lanes read an axis table value from bits [20:0] only.
   assign commit_sel         = pointer_table;
@@ -173,7 +221,7 @@
       ADDR_CONTROL:         read_data = {31'd0, auto_increment};
       ADDR_TABLE_POINTER:   read_data = {14'd0, pointer_table, 4'd0, pointer_entry};
       ADDR_TABLE_DATA_LOW:  read_data = data_low;
-      ADDR_DOWNLOAD_STATUS: read_data = {23'd0, full, 5'd0, pending};
+      ADDR_DOWNLOAD_STATUS: read_data = {22'd0, lost, full, 5'd0, pending};
       ADDR_MBIST_STATUS:    read_data = {29'd0, mbist_fail, mbist_done, mbist_running};
       ADDR_MBIST_FAIL_LOW:  read_data = bist_flags[31:0];
       ADDR_MBIST_FAIL_HIGH: read_data = bist_flags[63:32];
diff -ruN a/rtl/top/udine_lut.sv b/rtl/top/udine_lut.sv
--- a/rtl/top/udine_lut.sv
+++ b/rtl/top/udine_lut.sv
@@ -160,6 +160,8 @@
     .commit_data    (commit_data),
     .pending        (pending),
     .full           (full),
+    .acknowledge    (bridge_acknowledge),
+    .host_rst_n     (reg_rst_sync_n),
     .mbist_running  (mbist_running),
     .mbist_done     (mbist_done),
     .mbist_fail     (mbist_fail),
