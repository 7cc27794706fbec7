--- a/rtl/npu_ring.sv
+++ b/rtl/npu_ring.sv
@@ -213,6 +213,8 @@
       commit_overrun <= 1'b0;
     end else if (packet_end && node_match && op_commit && commit_pending) begin
       commit_overrun <= 1'b1;
+    end else if (packet_end && node_match && op_write && register_addr == REG_STATUS && in_data[3]) begin
+      commit_overrun <= 1'b0;
     end
   end
 
