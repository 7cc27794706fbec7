--- a/tb/pisolite_npu_tb.sv
+++ b/tb/pisolite_npu_tb.sv
@@ -1706,6 +1706,57 @@
     final_checks("status", total, CHEAP_LAYERS, LAYER_VALID, 8'h00);
   endtask
 
+  // Clearing write to commit_overrun, before and during a layer
+  task automatic test_clear_overrun();
+    logic [7:0] value;
+    load_case("small");
+    start_up();
+
+    note("two commits set commit_overrun");
+    configure(0);
+    ring_commit();
+    ring_commit();
+    expect_register("two commits", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 2);
+
+    note("writes with bit 3 at 0, writes to other addresses and a read leave it set");
+    ring_write(REG_STATUS, ~COMMIT_OVERRUN);
+    ring_write(REG_STATUS, 8'h00);
+    ring_write(REG_TABLES, 8'hFF);
+    ring_write(8'h18, COMMIT_OVERRUN);
+    ring_write(8'h90, COMMIT_OVERRUN);
+    ring_access(OP_READ, REG_STATUS, 8'hFF, value);
+    expect_register("after the writes that keep it", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 1);
+
+    note("clearing write, then a commit that overruns again");
+    ring_write(REG_STATUS, COMMIT_OVERRUN);
+    expect_register("after a clearing write of 0x08", REG_STATUS, COMMIT_PENDING, 1);
+    ring_commit();
+    expect_register("commit after the clearing write", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 1);
+    ring_write(REG_STATUS, 8'hFF);
+    expect_register("after a clearing write of 0xff", REG_STATUS, COMMIT_PENDING, 1);
+    check_configuration(0, "staging after the STATUS writes");
+
+    note("layer on the pending commit; a second commit and an overrun while it runs");
+    expect_layer(0);
+    queue_packets(0, 0, 3);
+    wait_status("layer switch", BUSY | COMMIT_PENDING, BUSY, 2000);
+    ring_commit();
+    ring_commit();
+    expect_register("two commits during the layer", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING | COMMIT_OVERRUN, 4);
+    ring_write(REG_STATUS, ~COMMIT_OVERRUN);
+    expect_register("write of 0xf7 during the layer", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING | COMMIT_OVERRUN, 1);
+    ring_write(REG_STATUS, 8'hFF);
+    expect_register("clearing write during the layer", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING, 1);
+
+    note("second tile; then the layer of the second commit");
+    queue_packet(0, 4);
+    wait_outputs("layer across the clearing writes", 200000);
+    expect_layer(0);
+    queue_layer(0);
+    wait_outputs("layer of the commit made during the first", 200000);
+    final_checks("clear_overrun", 2 * layer_tiles[0], 2, LAYER_VALID, 8'h00);
+  endtask
+
   // Runs
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1754,6 +1805,7 @@
           "switch_race": test_switch_race();
           "status": test_status();
           "commit_rules": test_commit_rules();
+          "clear_overrun": test_clear_overrun();
           default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
