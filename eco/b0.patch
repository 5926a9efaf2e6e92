--- a/rtl/core_port.v
+++ b/rtl/core_port.v
@@ -109,7 +109,7 @@
         .y      (request_y),
         .height (request_height),
         .plane  (request_plane),
-        .carry  (1'b0),
+        .carry  (1'b1),
         .row    (needed)
     );
 
--- a/rtl/miss_unit.v
+++ b/rtl/miss_unit.v
@@ -47,6 +47,7 @@
     input  wire [9:0]   lookup_stride,
 
     output reg          read_error,
+    output wire         late_fill,
     output reg  [4:0]   miss_in_use,
 
     output wire         axi_arvalid,
@@ -490,6 +491,7 @@
 
     assign fill_bank        = fill_entry[3:2];
     assign fill_alloc       = ~fill_error & ~fill_unreferenced;
+    assign late_fill        = fill_grant & fill_unreferenced;
     assign fill_line0       = beat0_lines[256*fill_entry +: 256];
     assign fill_wait_valid  = wait_valid[fill_entry];
     assign fill_wait_tag    = wait_tag[fill_entry];
--- a/rtl/refx.v
+++ b/rtl/refx.v
@@ -545,6 +545,7 @@
 
     // miss unit and memory reads
     wire         read_error;
+    wire         late_fill;
     wire [4:0]   miss_in_use;
 
     miss_unit u_miss (
@@ -590,6 +591,7 @@
         .lookup_base      (lookup_base),
         .lookup_stride    (lookup_stride),
         .read_error       (read_error),
+        .late_fill        (late_fill),
         .miss_in_use      (miss_in_use),
         .axi_arvalid      (axi_arvalid),
         .axi_arready      (axi_arready),
@@ -618,6 +620,7 @@
         .cfg_sts_ready    (cfg_sts_ready),
         .cfg_sts_data     (cfg_sts_data),
         .read_error       (read_error),
+        .late_fill        (late_fill),
         .miss_in_use      (miss_in_use),
         .rows_done        (rows_done),
         .slot_complete    (slot_complete),
--- a/rtl/status_regs.v
+++ b/rtl/status_regs.v
@@ -12,6 +12,7 @@
     output reg  [63:0]  cfg_sts_data,
 
     input  wire         read_error,
+    input  wire         late_fill,
     input  wire [4:0]   miss_in_use,
     input  wire [111:0] rows_done,
     input  wire [15:0]  slot_complete,
@@ -23,6 +24,7 @@
 
     reg  word_valid;
     reg  read_error_flag;
+    reg  late_fill_flag;
     reg  [63:0] word;
 
     wire status_take  = status_valid & status_ready;
@@ -44,6 +46,16 @@
         end
     end
 
+    always @(posedge clk) begin
+        if (rst) begin
+            late_fill_flag <= 1'b0;
+        end else if (late_fill) begin
+            late_fill_flag <= 1'b1;
+        end else if (sticky_clear) begin
+            late_fill_flag <= 1'b0;
+        end
+    end
+
     // word select
     wire [3:0] slot = status_index[3:0];
 
@@ -51,6 +63,7 @@
         word = 64'b0;
         if (status_index == 8'h00) begin
             word[0]    = read_error_flag;
+            word[1]    = late_fill_flag;
             word[12:8] = miss_in_use;
         end else if (status_index[7:4] == 4'h1) begin
             word[6:0]   = rows_done[7*slot +: 7];
