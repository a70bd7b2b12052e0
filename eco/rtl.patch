Release 2.1: lost flag in DOWNLOAD_STATUS[9], ID version 3.
Applied by make to a copy of the release 2.0 RTL under
build/udine_lut_eco2/src; the files in rtl/ stay release 2.0's.
Interface, sections 4.2, 4.3 and 4.5; specification, section 5.

diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -45,7 +45,7 @@
   localparam logic [5:0]  ADDR_FRAME_COUNT     = 6'h0A;
   localparam logic [5:0]  ADDR_LINE_LENGTH     = 6'h0B;
 
-  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
+  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h03, 8'(NODES)};
   localparam logic [3:0]  LAST_NODE     = 4'(NODES - 1);
   localparam logic [3:0]  LAST_INTERVAL = 4'(NODES - 2);
   localparam logic [1:0]  LAST_CHANNEL  = 2'd2;
@@ -60,6 +60,11 @@
   logic                    write_pointer;
   logic                    write_data_low;
   logic                    write_data_high;
+  logic                    write_status;
+
+  logic                    lost;
+  logic                    drop;
+  logic                    clear_lost;
 
   logic [3:0]              index_i;
   logic [3:0]              index_j;
@@ -79,6 +84,7 @@
   assign write_pointer   = access & access_write & (access_address == ADDR_TABLE_POINTER);
   assign write_data_low  = access & access_write & (access_address == ADDR_TABLE_DATA_LOW);
   assign write_data_high = access & access_write & (access_address == ADDR_TABLE_DATA_HIGH);
+  assign write_status    = access & access_write & (access_address == ADDR_DOWNLOAD_STATUS);
 
   // Pointer fields
   assign index_i = pointer_entry[3:0];
@@ -124,6 +130,21 @@
   assign access_ready = ~(access_write & (access_address == ADDR_TABLE_DATA_HIGH) & entry_valid & full);
   assign commit       = write_data_high & entry_valid;
 
+  // Lost flag (release 2.1)
+  // Set while the clk domain is in reset, while MBIST runs and by a commit
+  // that the range check drops; cleared only by a write of one to bit 9 of
+  // DOWNLOAD_STATUS. A set wins over a clear in the same cycle.
+  assign drop       = write_data_high & ~entry_valid;
+  assign clear_lost = write_status & access_wdata[9];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || mbist_running || drop) begin
+      lost <= 1'b1;
+    end else if (clear_lost) begin
+      lost <= 1'b0;
+    end
+  end
+
   // Entry value
   // The lanes read an axis table value from bits [20:0] only.
   assign commit_sel         = pointer_table;
@@ -173,7 +194,7 @@
       ADDR_CONTROL:         read_data = {31'd0, auto_increment};
       ADDR_TABLE_POINTER:   read_data = {14'd0, pointer_table, 4'd0, pointer_entry};
       ADDR_TABLE_DATA_LOW:  read_data = data_low;
-      ADDR_DOWNLOAD_STATUS: read_data = {23'd0, full, 5'd0, pending};
+      ADDR_DOWNLOAD_STATUS: read_data = {22'd0, lost, full, 5'd0, pending};
       ADDR_MBIST_STATUS:    read_data = {29'd0, mbist_fail, mbist_done, mbist_running};
       ADDR_MBIST_FAIL_LOW:  read_data = bist_flags[31:0];
       ADDR_MBIST_FAIL_HIGH: read_data = bist_flags[63:32];
