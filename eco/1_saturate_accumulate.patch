--- a/rtl/npu_psum.sv
+++ b/rtl/npu_psum.sv
@@ -37,7 +37,11 @@
   logic [63:0] read_data [4];
   logic [PSUM_WIDTH-1:0] stored [8];
   logic [PSUM_WIDTH-1:0] operand [8];
+  logic [PSUM_WIDTH-1:0] sum [8];
+  logic overflow [8];
+  logic in_range [8];
   logic [PSUM_WIDTH-1:0] accumulated [8];
+  logic [PSUM_WIDTH-1:0] limited [8];
 
   // Read one word per request, except on the first slice
   always_ff @(posedge clk) begin
@@ -76,10 +80,24 @@
     end
   end
 
-  // Accumulate, straight into the write port
+  // Accumulate
   always_comb begin
     for (int i = 0; i < 8; i++) begin
-      accumulated[i] = stored[i] + operand[i];
+      sum[i] = stored[i] + operand[i];
+    end
+  end
+
+  // Saturate, straight into the write port
+  // A sum overflows when both addends share a sign that the sum lacks, and it then
+  // takes the limit of that sign. The output stage takes 25 bits, so its sum is also
+  // limited to -2^23 .. 2^23 - 1, from the sum itself so that both selects run side by
+  // side.
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      overflow[i] = stored[i][PSUM_WIDTH-1] == operand[i][PSUM_WIDTH-1] && sum[i][PSUM_WIDTH-1] != stored[i][PSUM_WIDTH-1];
+      in_range[i] = !overflow[i] && (sum[i][PSUM_WIDTH-1:REQUANT_WIDTH-2] == '0 || sum[i][PSUM_WIDTH-1:REQUANT_WIDTH-2] == '1);
+      accumulated[i] = overflow[i] ? {stored[i][PSUM_WIDTH-1], {(PSUM_WIDTH - 1){~stored[i][PSUM_WIDTH-1]}}} : sum[i];
+      limited[i] = in_range[i] ? sum[i] : {{(PSUM_WIDTH - REQUANT_WIDTH + 2){accumulated[i][PSUM_WIDTH-1]}}, {(REQUANT_WIDTH - 2){~accumulated[i][PSUM_WIDTH-1]}}};
     end
   end
 
@@ -102,7 +120,7 @@
   assign final_half = write_addr[0];
 
   for (genvar i = 0; i < 8; i++) begin : g_final
-    assign final_sum[PSUM_WIDTH*i +: PSUM_WIDTH] = accumulated[i];
+    assign final_sum[PSUM_WIDTH*i +: PSUM_WIDTH] = limited[i];
   end
 
 `ifndef SYNTHESIS
--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "pisolite_npu",
   "files": [
-    "rtl/npu_pkg.sv",
-    "rtl/npu_cam_pipe.sv",
-    "rtl/npu_clock_gate.sv",
-    "rtl/npu_depthwise.sv",
-    "rtl/npu_expand.sv",
-    "rtl/npu_ibuf.sv",
-    "rtl/npu_obuf.sv",
-    "rtl/npu_output.sv",
-    "rtl/npu_project.sv",
-    "rtl/npu_psum.sv",
-    "rtl/npu_requant.sv",
-    "rtl/npu_reset_sync.sv",
-    "rtl/npu_ring.sv",
-    "rtl/npu_sequencer.sv",
-    "rtl/npu_sram_2p_128x64.sv",
-    "rtl/npu_sram_sp_256x128.sv",
-    "rtl/npu_sram_sp_256x64.sv",
-    "rtl/npu_stream_in.sv",
-    "rtl/npu_stream_out.sv",
-    "rtl/npu_sync.sv",
-    "rtl/npu_table_pair.sv",
-    "rtl/pisolite_npu.sv"
+    "build/eco/src/rtl/npu_pkg.sv",
+    "build/eco/src/rtl/npu_cam_pipe.sv",
+    "build/eco/src/rtl/npu_clock_gate.sv",
+    "build/eco/src/rtl/npu_depthwise.sv",
+    "build/eco/src/rtl/npu_expand.sv",
+    "build/eco/src/rtl/npu_ibuf.sv",
+    "build/eco/src/rtl/npu_obuf.sv",
+    "build/eco/src/rtl/npu_output.sv",
+    "build/eco/src/rtl/npu_project.sv",
+    "build/eco/src/rtl/npu_psum.sv",
+    "build/eco/src/rtl/npu_requant.sv",
+    "build/eco/src/rtl/npu_reset_sync.sv",
+    "build/eco/src/rtl/npu_ring.sv",
+    "build/eco/src/rtl/npu_sequencer.sv",
+    "build/eco/src/rtl/npu_sram_2p_128x64.sv",
+    "build/eco/src/rtl/npu_sram_sp_256x128.sv",
+    "build/eco/src/rtl/npu_sram_sp_256x64.sv",
+    "build/eco/src/rtl/npu_stream_in.sv",
+    "build/eco/src/rtl/npu_stream_out.sv",
+    "build/eco/src/rtl/npu_sync.sv",
+    "build/eco/src/rtl/npu_table_pair.sv",
+    "build/eco/src/rtl/pisolite_npu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -52,11 +52,11 @@
   "bench": {
     "top": "pisolite_npu_tb",
     "files": [
-      "tb/pisolite_npu_tb.sv"
+      "build/eco/src/tb/pisolite_npu_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -76,7 +76,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/npu_model.py",
+  "model": "build/eco/src/model/npu_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram_256x128",
