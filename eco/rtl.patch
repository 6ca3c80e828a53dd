diff -ruN a/rtl/wfe.sv b/rtl/wfe.sv
--- a/rtl/wfe.sv
+++ b/rtl/wfe.sv
@@ -32,6 +32,7 @@
 
   // configuration
   logic        enable;
+  logic        omit_zero;
   logic [5:0]  rows;
   logic [3:0]  columns;
   logic        group_enable;
@@ -162,6 +163,7 @@
     .error_set       (error_set),
     .batch_sent      (batch_sent),
     .enable          (enable),
+    .omit_zero       (omit_zero),
     .rows            (rows),
     .columns         (columns),
     .group_enable    (group_enable),
@@ -237,6 +239,7 @@
     .group_first  (group_first),
     .group_last   (group_last),
     .columns      (columns),
+    .omit_zero    (omit_zero),
     .grp_valid    (grp_valid),
     .lanes        (lanes),
     .prefix_sum   (prefix_sum),
diff -ruN a/rtl/wfe_lane.sv b/rtl/wfe_lane.sv
--- a/rtl/wfe_lane.sv
+++ b/rtl/wfe_lane.sv
@@ -9,6 +9,7 @@
   input  logic [3:0]  group_first,
   input  logic [3:0]  group_last,
   input  logic [3:0]  columns,
+  input  logic        omit_zero,
   output logic [3:0]  length,
   output wfe_lane_t   lane
 );
@@ -28,6 +29,7 @@
   logic [9:1]  used_zigzag;
   logic [9:1]  used;
   logic [3:0]  count;
+  logic        omitted;
   logic        load_first;
   logic        first_gated_clk;
 
@@ -88,6 +90,11 @@
     end
   end
 
+  // An omitted field registers a byte count of 15, which no encoding reaches, so its length wraps to 0 in L2 and
+  // the prefix sums and the packer see an empty lane. The count also sets the continuation bits of its byte
+  // vector, which the packer masks with the length.
+  assign omitted = omit_zero & ~|field.value;
+
   // first stage
   assign load_first = advance & field.valid;
 
@@ -110,7 +117,7 @@
     first_value <= encoded;
     first_field <= descriptor[3:0];
     first_fixed <= fixed;
-    first_count <= count;
+    first_count <= omitted ? 4'd15 : count;
     first_is_zero <= ~|field.value;
     first_flags <= {field.row_first, field.row_last, field.batch_last, in_group,
                     in_group & (field.column == group_first), in_group & (field.column == group_limit)};
diff -ruN a/rtl/wfe_lanes.sv b/rtl/wfe_lanes.sv
--- a/rtl/wfe_lanes.sv
+++ b/rtl/wfe_lanes.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]                  group_first,
   input  logic [3:0]                  group_last,
   input  logic [3:0]                  columns,
+  input  logic                        omit_zero,
   output logic                        grp_valid,
   output wfe_lane_t [LANES-1:0]       lanes,
   output logic [LANES-1:0][7:0]       prefix_sum,
@@ -33,6 +34,7 @@
       .group_first  (group_first),
       .group_last   (group_last),
       .columns      (columns),
+      .omit_zero    (omit_zero),
       .length       (length[i]),
       .lane         (lanes[i])
     );
diff -ruN a/rtl/wfe_regs.sv b/rtl/wfe_regs.sv
--- a/rtl/wfe_regs.sv
+++ b/rtl/wfe_regs.sv
@@ -13,6 +13,7 @@
   input  logic         error_set,
   input  logic         batch_sent,
   output logic         enable,
+  output logic         omit_zero,
   output logic [5:0]   rows,
   output logic [3:0]   columns,
   output logic         group_enable,
@@ -45,6 +46,7 @@
   logic        config_open;
   logic        batch_ok;
   logic        desc_ok;
+  logic        ctrl_ok;
   logic        write_ctrl;
   logic        write_batch;
   logic        write_group;
@@ -115,14 +117,17 @@
   assign batch_ok = (frame_data[5:0] != 6'd0) & (frame_data[5:0] <= 6'd32) & (frame_data[11:8] != 4'd0);
   assign desc_ok = frame_data[5:4] != 2'b11;
 
-  assign write_ctrl = pending & frame_write & address_ctrl;
+  // the omission bit changes only while the engine is stopped and drained, like the configuration
+  assign ctrl_ok = config_open | (frame_data[1] == omit_zero);
+
+  assign write_ctrl = pending & frame_write & address_ctrl & ctrl_ok;
   assign write_batch = pending & frame_write & address_batch & config_open & batch_ok;
   assign write_group = pending & frame_write & address_group & config_open;
   assign write_status = pending & frame_write & address_status;
 
   always_comb begin
     if (frame_write) begin
-      accepted = address_ctrl | address_status | (config_open & ((address_batch & batch_ok) | address_group | (address_desc & desc_ok)));
+      accepted = (address_ctrl & ctrl_ok) | address_status | (config_open & ((address_batch & batch_ok) | address_group | (address_desc & desc_ok)));
     end else begin
       accepted = 1'b1;
     end
@@ -131,7 +136,7 @@
   always_comb begin
     read_value = 16'd0;
     if (address_ctrl) begin
-      read_value = {15'd0, enable};
+      read_value = {14'd0, omit_zero, enable};
     end
     if (address_batch) begin
       read_value = {4'd0, columns, 2'd0, rows};
@@ -163,10 +168,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       enable <= 1'b0;
+      omit_zero <= 1'b0;
       input_error <= 1'b0;
     end else begin
       if (write_ctrl) begin
         enable <= frame_data[0];
+        omit_zero <= frame_data[1];
       end
       if (error_set) begin
         input_error <= 1'b1;
