--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "wfe",
   "files": [
-    "rtl/wfe_pkg.sv",
-    "rtl/wfe_clock_gate.sv",
-    "rtl/wfe_sync.sv",
-    "rtl/wfe_reset_sync.sv",
-    "rtl/wfe_ingest.sv",
-    "rtl/wfe_bank.sv",
-    "rtl/wfe_row_reader.sv",
-    "rtl/wfe_lane.sv",
-    "rtl/wfe_lanes.sv",
-    "rtl/wfe_packer.sv",
-    "rtl/wfe_length.sv",
-    "rtl/wfe_record_buffer.sv",
-    "rtl/wfe_aligner.sv",
-    "rtl/wfe_out_slice.sv",
-    "rtl/wfe_regs.sv",
-    "rtl/wfe_ring.sv",
-    "rtl/wfe.sv"
+    "build/zvo/src/rtl/wfe_pkg.sv",
+    "build/zvo/src/rtl/wfe_clock_gate.sv",
+    "build/zvo/src/rtl/wfe_sync.sv",
+    "build/zvo/src/rtl/wfe_reset_sync.sv",
+    "build/zvo/src/rtl/wfe_ingest.sv",
+    "build/zvo/src/rtl/wfe_bank.sv",
+    "build/zvo/src/rtl/wfe_row_reader.sv",
+    "build/zvo/src/rtl/wfe_lane.sv",
+    "build/zvo/src/rtl/wfe_lanes.sv",
+    "build/zvo/src/rtl/wfe_packer.sv",
+    "build/zvo/src/rtl/wfe_length.sv",
+    "build/zvo/src/rtl/wfe_record_buffer.sv",
+    "build/zvo/src/rtl/wfe_aligner.sv",
+    "build/zvo/src/rtl/wfe_out_slice.sv",
+    "build/zvo/src/rtl/wfe_regs.sv",
+    "build/zvo/src/rtl/wfe_ring.sv",
+    "build/zvo/src/rtl/wfe.sv"
   ],
   "inc": [],
   "clocks": [
@@ -47,12 +47,12 @@
   "bench": {
     "top": "wfe_tb",
     "files": [
-      "tb/wfe_model_pkg.sv",
-      "tb/wfe_tb.sv"
+      "build/zvo/src/tb/wfe_model_pkg.sv",
+      "build/zvo/src/tb/wfe_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases/port_trace.txt"
+      "build/zvo/src/tests/cases/port_trace.txt"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -67,11 +67,12 @@
       "+test=badbeats",
       "+test=ring",
       "+test=resets",
-      "+test=mixed +seed=11 +trace=tests/cases/port_trace.txt"
+      "+test=mixed +seed=11 +trace=build/zvo/src/tests/cases/port_trace.txt",
+      "+test=omission +seed=5"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "tb/wfe_model_pkg.sv",
+  "model": "build/zvo/src/tb/wfe_model_pkg.sv",
   "macros": [
     "fakeregfile_128x64",
     "fakeram_256x128"
