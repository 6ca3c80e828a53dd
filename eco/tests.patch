diff -ruN a/tests/model/model_selftest.sv b/tests/model/model_selftest.sv
--- a/tests/model/model_selftest.sv
+++ b/tests/model/model_selftest.sv
@@ -122,6 +122,55 @@
     expect_equal("longest record header length byte 1", record.bytes[4], 8'h01);
     expect_equal("longest record first field tag", record.bytes[5], 8'h08);
 
+    // zero-value omission, from 0 unsigned, 0 signed, 0 fixed64 and 5 unsigned with columns 1 and 2 grouped as field 6
+    registers = new();
+    registers.columns = 4;
+    registers.desc_encoding[1] = ENCODING_SIGNED;
+    registers.desc_encoding[2] = ENCODING_FIXED64;
+    registers.group_enable = 1;
+    registers.group_first = 1;
+    registers.group_last = 2;
+    registers.group_field = 6;
+    registers.omit_zero = 1;
+    values = '{default: 64'd0};
+    values[3] = 64'd5;
+    record = encode_record(registers, values);
+    expect_bytes("empty group between omitted fields", record.bytes, '{8'h04, 8'h32, 8'h00, 8'h20, 8'h05});
+    expect_equal("empty group header start", record.header_start, 1);
+    values[3] = 64'd0;
+    record = encode_record(registers, values);
+    expect_bytes("record of an empty group", record.bytes, '{8'h02, 8'h32, 8'h00});
+    registers.group_enable = 0;
+    record = encode_record(registers, values);
+    expect_bytes("empty record", record.bytes, '{8'h00});
+    expect_equal("empty record has no header", record.header_start, -1);
+    values[1] = -64'sd1;
+    values[2] = 64'h0100;
+    record = encode_record(registers, values);
+    expect_bytes("signed -1 and fixed64 0x100 kept", record.bytes,
+                 '{8'h0B, 8'h10, 8'h01, 8'h19, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
+    registers.omit_zero = 0;
+    record = encode_record(registers, values);
+    expect_equal("zero sent with the bit clear", record.bytes.size(), 1 + 2 + 2 + 9 + 2);
+
+    // a group emptied at the record's end, then a record of only the empty group, with the group as field 9
+    registers = new();
+    registers.columns = 4;
+    registers.group_enable = 1;
+    registers.group_first = 2;
+    registers.group_last = 3;
+    registers.group_field = 9;
+    registers.omit_zero = 1;
+    values = '{default: 64'd0};
+    values[0] = 64'd5;
+    expect_bytes("trailing empty group", encode_record(registers, values).bytes, '{8'h04, 8'h08, 8'h05, 8'h4A, 8'h00});
+    values[0] = 64'd0;
+    expect_bytes("only an empty group", encode_record(registers, values).bytes, '{8'h02, 8'h4A, 8'h00});
+    registers.group_enable = 0;
+    values = '{default: 64'd0};
+    values[0] = 64'd7;
+    expect_bytes("record end on omitted lanes", encode_record(registers, values).bytes, '{8'h02, 8'h08, 8'h07});
+
     // registers
     registers = new();
     expect_equal("BATCH after reset", registers.read(ADDRESS_BATCH, 1), 16'h0F20);
@@ -134,7 +183,12 @@
     expect_equal("BATCH read", registers.read(ADDRESS_BATCH, 1), 16'h0101);
     expect_equal("DESC encoding 3 refused", registers.write(ADDRESS_DESC, 16'h0031, 1), RING_REFUSED);
     expect_equal("CTRL write", registers.write(ADDRESS_CTRL, 16'hFFFF, 1), RING_DONE);
-    expect_equal("CTRL read", registers.read(ADDRESS_CTRL, 1), 16'h0001);
+    expect_equal("CTRL read", registers.read(ADDRESS_CTRL, 1), 16'h0003);
+    expect_equal("CTRL bit 1 refused while enabled", registers.write(ADDRESS_CTRL, 16'h0001, 1), RING_REFUSED);
+    expect_equal("CTRL enable cleared, bit 1 kept", registers.write(ADDRESS_CTRL, 16'h0002, 0), RING_DONE);
+    expect_equal("CTRL bit 1 refused while busy", registers.write(ADDRESS_CTRL, 16'h0000, 0), RING_REFUSED);
+    expect_equal("CTRL after refusals", registers.read(ADDRESS_CTRL, 1), 16'h0002);
+    expect_equal("CTRL bit 1 cleared while idle", registers.write(ADDRESS_CTRL, 16'h0001, 1), RING_DONE);
     expect_equal("GROUP refused while enabled", registers.write(ADDRESS_GROUP, 16'h1231, 1), RING_REFUSED);
     expect_equal("unassigned write refused", registers.write(6'h1F, 16'h0001, 1), RING_REFUSED);
     expect_equal("unassigned read", registers.read(6'h3F, 1), 16'h0000);
diff -ruN a/tests/unit/lane_tb.sv b/tests/unit/lane_tb.sv
--- a/tests/unit/lane_tb.sv
+++ b/tests/unit/lane_tb.sv
@@ -17,6 +17,7 @@
   logic [3:0]             group_first = 4'd0;
   logic [3:0]             group_last = 4'd0;
   logic [3:0]             columns = 4'd15;
+  logic                   omit_zero = 1'b0;
   logic                   grp_valid;
   wfe_lane_t [LANES-1:0]  lanes;
   logic [LANES-1:0][7:0]  prefix_sum;
@@ -34,6 +35,7 @@
     .group_first  (group_first),
     .group_last   (group_last),
     .columns      (columns),
+    .omit_zero    (omit_zero),
     .grp_valid    (grp_valid),
     .lanes        (lanes),
     .prefix_sum   (prefix_sum),
@@ -168,7 +170,7 @@
         field.batch_last = field.row_last && ($urandom_range(3) == 0);
         encode(values[i], descriptor_encoding(column), descriptor_field(column), bytes, length);
         expected[i].valid = 1'b1;
-        expected[i].len = 4'(length);
+        expected[i].len = (omit_zero && values[i] == 64'd0) ? 4'd0 : 4'(length);
         expected[i].bytes = bytes;
         expected[i].row_first = field.row_first;
         expected[i].row_last = field.row_last;
@@ -276,9 +278,21 @@
     check_one(64'hffff_ffff_ffff_ffff, ENCODING_FIXED, {64'hffff_ffff_ffff_ffff, 8'h29}, 9);
     drain();
 
-    // mixed groups with random descriptors, group ranges, widths and stalls
-    for (int pass = 0; pass < 4; pass++) begin
+    // an omitted zero keeps its lane valid, with its flags and a length of 0
+    omit_zero = 1'b1;
+    check_one(64'd0, ENCODING_SIGNED, {8'h00, 8'h28}, 2);
+    check_one(64'd0, ENCODING_UNSIGNED, {8'h00, 8'h28}, 2);
+    check_one(64'd0, ENCODING_FIXED, {64'd0, 8'h29}, 9);
+    check_one(-64'sd1, ENCODING_SIGNED, {8'h01, 8'h28}, 2);
+    check_one(64'd1 << 63, ENCODING_FIXED, {64'h8000_0000_0000_0000, 8'h29}, 9);
+    drain();
+    omit_zero = 1'b0;
+
+    // mixed groups with random descriptors, group ranges, widths and stalls, the last two passes omitting zeros
+    for (int pass = 0; pass < 6; pass++) begin
       stall_percent = (pass % 2 == 1) ? 35 : 0;
+      drain();
+      omit_zero = pass >= 4;
       for (int trial = 0; trial < 400; trial++) begin
         int first_column;
         int count;
