--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "pisolite_npu",
   "files": [
-    "build/eco/src/rtl/npu_pkg.sv",
-    "build/eco/src/rtl/npu_cam_pipe.sv",
-    "build/eco/src/rtl/npu_clock_gate.sv",
-    "build/eco/src/rtl/npu_depthwise.sv",
-    "build/eco/src/rtl/npu_expand.sv",
-    "build/eco/src/rtl/npu_ibuf.sv",
-    "build/eco/src/rtl/npu_obuf.sv",
-    "build/eco/src/rtl/npu_output.sv",
-    "build/eco/src/rtl/npu_project.sv",
-    "build/eco/src/rtl/npu_psum.sv",
-    "build/eco/src/rtl/npu_requant.sv",
-    "build/eco/src/rtl/npu_reset_sync.sv",
-    "build/eco/src/rtl/npu_ring.sv",
-    "build/eco/src/rtl/npu_sequencer.sv",
-    "build/eco/src/rtl/npu_sram_2p_128x64.sv",
-    "build/eco/src/rtl/npu_sram_sp_256x128.sv",
-    "build/eco/src/rtl/npu_sram_sp_256x64.sv",
-    "build/eco/src/rtl/npu_stream_in.sv",
-    "build/eco/src/rtl/npu_stream_out.sv",
-    "build/eco/src/rtl/npu_sync.sv",
-    "build/eco/src/rtl/npu_table_pair.sv",
-    "build/eco/src/rtl/pisolite_npu.sv"
+    "build/metal/src/rtl/npu_pkg.sv",
+    "build/metal/src/rtl/npu_cam_pipe.sv",
+    "build/metal/src/rtl/npu_clock_gate.sv",
+    "build/metal/src/rtl/npu_depthwise.sv",
+    "build/metal/src/rtl/npu_expand.sv",
+    "build/metal/src/rtl/npu_ibuf.sv",
+    "build/metal/src/rtl/npu_obuf.sv",
+    "build/metal/src/rtl/npu_output.sv",
+    "build/metal/src/rtl/npu_project.sv",
+    "build/metal/src/rtl/npu_psum.sv",
+    "build/metal/src/rtl/npu_requant.sv",
+    "build/metal/src/rtl/npu_reset_sync.sv",
+    "build/metal/src/rtl/npu_ring.sv",
+    "build/metal/src/rtl/npu_sequencer.sv",
+    "build/metal/src/rtl/npu_sram_2p_128x64.sv",
+    "build/metal/src/rtl/npu_sram_sp_256x128.sv",
+    "build/metal/src/rtl/npu_sram_sp_256x64.sv",
+    "build/metal/src/rtl/npu_stream_in.sv",
+    "build/metal/src/rtl/npu_stream_out.sv",
+    "build/metal/src/rtl/npu_sync.sv",
+    "build/metal/src/rtl/npu_table_pair.sv",
+    "build/metal/src/rtl/pisolite_npu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -52,11 +52,11 @@
   "bench": {
     "top": "pisolite_npu_tb",
     "files": [
-      "build/eco/src/tb/pisolite_npu_tb.sv"
+      "build/metal/src/tb/pisolite_npu_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/metal/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -76,7 +76,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/src/model/npu_model.py",
+  "model": "build/metal/src/model/npu_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram_256x128",
