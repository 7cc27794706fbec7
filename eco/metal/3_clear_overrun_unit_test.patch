--- /dev/null
+++ b/tests/unit/npu_ring_clear_tb.sv
@@ -0,0 +1,467 @@
+// Commit overrun clearing unit test
+
+`timescale 1ns / 1ps
+
+module npu_ring_clear_tb;
+
+  localparam logic [7:0] NODE = 8'h4E;
+  localparam logic [7:0] OP_WRITE = 8'h01;
+  localparam logic [7:0] OP_READ = 8'h02;
+  localparam logic [7:0] OP_COMMIT = 8'h03;
+  localparam logic [7:0] REG_STATUS = 8'h10;
+  localparam logic [7:0] COMMIT_PENDING = 8'h04;
+  localparam logic [7:0] COMMIT_OVERRUN = 8'h08;
+
+  logic        clk = 1'b0;
+  logic        ring_clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        ring_rst_n = 1'b0;
+  logic        reset;
+  logic        ring_reset;
+  logic        ring_reset_in_core;
+  logic        core_reset_in_ring;
+
+  logic [7:0]  ring_in_data = 8'h00;
+  logic        ring_in_valid = 1'b0;
+  logic        ring_in_frame = 1'b0;
+  logic [7:0]  ring_out_data;
+  logic        ring_out_valid;
+  logic        ring_out_frame;
+
+  logic        cfg_take = 1'b0;
+  logic        cfg_pending;
+  logic [1:0]  cfg_cin_groups;
+  logic [6:0]  cfg_cexp_m1;
+  logic        cfg_cout16;
+  logic [7:0]  cfg_width_m1;
+  logic [7:0]  cfg_height_m1;
+  logic        cfg_residual;
+
+  logic        stat_busy = 1'b0;
+  logic        stat_stream_error = 1'b0;
+  logic [2:0]  stat_tables_loaded = 3'b000;
+  logic [15:0] stat_tile_count = 16'h0000;
+  logic [7:0]  stat_layer_count = 8'h00;
+
+  string       current_case = "start-up";
+  int          errors = 0;
+
+  // Reset synchronizers as the top has them
+  npu_reset_sync u_core_reset_sync (.clk(clk), .reset_n_in(rst_n), .reset(reset));
+  npu_reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n_in(ring_rst_n), .reset(ring_reset));
+  npu_reset_sync u_ring_reset_in_core (.clk(clk), .reset_n_in(ring_rst_n), .reset(ring_reset_in_core));
+  npu_reset_sync u_core_reset_in_ring (.clk(ring_clk), .reset_n_in(rst_n), .reset(core_reset_in_ring));
+
+  npu_ring dut (.*);
+
+  // Core clock 943 ps, ring clock 10 ns with its own phase
+  always #0.4715 clk = ~clk;
+
+  initial begin
+    #3.3;
+    forever #5 ring_clk = ~ring_clk;
+  end
+
+  function automatic void fail(input string what);
+    $display("FAIL %s: %s", current_case, what);
+    errors++;
+  endfunction
+
+  function automatic void start_case(input string name);
+    current_case = name;
+    $display("  %s", name);
+  endfunction
+
+  // Check forwarding: what was sampled two edges ago leaves now
+  logic [7:0] sent_data [3];
+  logic       sent_valid [3];
+  logic       sent_frame [3];
+  logic       read_slot [3];
+  logic       drive_read_slot = 1'b0;
+  int         bytes_forwarded = 0;
+
+  always @(posedge ring_clk) begin
+    for (int i = 2; i > 0; i--) begin
+      sent_data[i] = sent_data[i - 1];
+      sent_valid[i] = sent_valid[i - 1];
+      sent_frame[i] = sent_frame[i - 1];
+      read_slot[i] = read_slot[i - 1];
+    end
+    sent_data[0] = ring_in_data;
+    sent_valid[0] = ring_in_valid;
+    sent_frame[0] = ring_in_frame;
+    read_slot[0] = drive_read_slot;
+    if (!ring_reset && sent_valid[2] !== 1'bx) begin
+      if (ring_out_valid !== sent_valid[2] || (sent_valid[2] && ring_out_frame !== sent_frame[2]))
+        fail("valid or frame not forwarded in two cycles");
+      if (sent_valid[2] && !read_slot[2] && ring_out_data !== sent_data[2])
+        fail($sformatf("byte %h forwarded as %h", sent_data[2], ring_out_data));
+      if (sent_valid[2])
+        bytes_forwarded++;
+    end
+  end
+
+  // Record the bytes that leave, frame bit on top
+  logic       recording = 1'b0;
+  logic [8:0] recorded [$];
+
+  always @(posedge ring_clk) begin
+    if (recording && ring_out_valid === 1'b1)
+      recorded.push_back({ring_out_frame, ring_out_data});
+  end
+
+  // Drive one byte for one ring cycle, after some idle cycles
+  task automatic ring_byte(input logic [7:0] data, input logic frame, input int gap, input logic slot = 1'b0);
+    repeat (gap) begin
+      @(negedge ring_clk);
+      ring_in_valid = 1'b0;
+      ring_in_frame = 1'b0;
+      ring_in_data = 8'($urandom);
+      drive_read_slot = 1'b0;
+    end
+    @(negedge ring_clk);
+    ring_in_data = data;
+    ring_in_valid = 1'b1;
+    ring_in_frame = frame;
+    drive_read_slot = slot;
+  endtask
+
+  task automatic ring_idle();
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_frame = 1'b0;
+    drive_read_slot = 1'b0;
+  endtask
+
+  // Send the four bytes of a packet, leaving the last one on the inputs
+  task automatic ring_bytes(input logic [7:0] node, input logic [7:0] op, input logic [7:0] addr,
+                            input logic [7:0] data, input int max_gap);
+    ring_byte(node, 1'b1, $urandom_range(0, max_gap));
+    ring_byte(op, 1'b0, $urandom_range(0, max_gap));
+    ring_byte(addr, 1'b0, $urandom_range(0, max_gap));
+    ring_byte(data, 1'b0, $urandom_range(0, max_gap), node == NODE && op == OP_READ);
+  endtask
+
+  task automatic ring_packet(input logic [7:0] node, input logic [7:0] op, input logic [7:0] addr,
+                             input logic [7:0] data, input int max_gap, output logic [7:0] answer);
+    ring_bytes(node, op, addr, data, max_gap);
+    ring_idle();
+    @(posedge ring_clk);
+    #1;
+    answer = ring_out_data;
+  endtask
+
+  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
+    logic [7:0] answer;
+    ring_packet(NODE, OP_WRITE, addr, data, 2, answer);
+  endtask
+
+  task automatic ring_commit();
+    logic [7:0] answer;
+    ring_packet(NODE, OP_COMMIT, 8'($urandom), 8'($urandom), 2, answer);
+  endtask
+
+  task automatic ring_read(input logic [7:0] addr, output logic [7:0] value);
+    ring_packet(NODE, OP_READ, addr, 8'($urandom), 2, value);
+  endtask
+
+  task automatic expect_read(input logic [7:0] addr, input logic [7:0] expected, input string what);
+    logic [7:0] value;
+    ring_read(addr, value);
+    if (value !== expected)
+      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
+  endtask
+
+  // Check commit_overrun through a STATUS read
+  task automatic expect_overrun(input logic expected, input string what);
+    logic [7:0] status;
+    ring_read(REG_STATUS, status);
+    if (status[3] !== expected)
+      fail($sformatf("%s: STATUS reads %h, commit_overrun %b, expected %b", what, status, status[3], expected));
+  endtask
+
+  // Set commit_overrun with two commits. Nothing takes the first one unless
+  // take_enable is set, so it stays pending.
+  task automatic set_overrun(input string what);
+    ring_commit();
+    ring_commit();
+    expect_overrun(1'b1, what);
+  endtask
+
+  // End a case with a clearing write
+  task automatic clear_overrun(input string what);
+    ring_write(REG_STATUS, COMMIT_OVERRUN | (8'($urandom) & 8'hF7));
+    expect_overrun(1'b0, what);
+  endtask
+
+  // Layer switches in the core: take the commit when allowed
+  logic take_enable = 1'b0;
+  int   takes = 0;
+
+  always @(negedge clk)
+    cfg_take <= take_enable && cfg_pending;
+
+  always @(posedge clk) begin
+    if (cfg_take && cfg_pending)
+      takes++;
+  end
+
+  // Take a commit once the core has seen it pending for a while, because the
+  // ring's own check looks at cfg_pending one cycle before cfg_take
+  task automatic take_commit(input string what);
+    int start_takes;
+    int waited;
+    waited = 0;
+    while (cfg_pending !== 1'b1 && waited < 20) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    if (cfg_pending !== 1'b1) begin
+      fail($sformatf("%s: no commit to take", what));
+      return;
+    end
+    repeat (2) @(posedge clk);
+    start_takes = takes;
+    take_enable = 1'b1;
+    wait (takes != start_takes);
+    take_enable = 1'b0;
+    @(posedge clk);
+    #0.1;
+  endtask
+
+  // Configurations as written over the ring
+  typedef struct packed {
+    logic [1:0] cin_groups;
+    logic [6:0] cexp_m1;
+    logic       cout16;
+    logic [7:0] width_m1;
+    logic [7:0] height_m1;
+    logic       residual;
+  } config_t;
+
+  function automatic config_t random_config();
+    config_t value;
+    value = config_t'({$urandom, $urandom});
+    return value;
+  endfunction
+
+  task automatic write_config(input config_t value);
+    ring_write(8'h00, {6'($urandom), value.cin_groups});
+    ring_write(8'h01, {1'($urandom), value.cexp_m1});
+    ring_write(8'h02, {7'($urandom), value.cout16});
+    ring_write(8'h03, value.width_m1);
+    ring_write(8'h04, value.height_m1);
+    ring_write(8'h05, {7'($urandom), value.residual});
+  endtask
+
+  task automatic check_staging(input config_t value, input string what);
+    expect_read(8'h00, {6'b0, value.cin_groups}, what);
+    expect_read(8'h01, {1'b0, value.cexp_m1}, what);
+    expect_read(8'h02, {7'b0, value.cout16}, what);
+    expect_read(8'h03, value.width_m1, what);
+    expect_read(8'h04, value.height_m1, what);
+    expect_read(8'h05, {7'b0, value.residual}, what);
+  endtask
+
+  function automatic config_t core_config();
+    return {cfg_cin_groups, cfg_cexp_m1, cfg_cout16, cfg_width_m1, cfg_height_m1, cfg_residual};
+  endfunction
+
+  task automatic check_core(input config_t value, input string what);
+    if (core_config() !== value)
+      fail($sformatf("%s: core holds %h, expected %h", what, core_config(), value));
+  endtask
+
+  // Check every register that a STATUS write must leave alone
+  task automatic check_unchanged(input logic [7:0] status, input config_t staging, input config_t core, input string what);
+    expect_read(REG_STATUS, status, what);
+    check_staging(staging, what);
+    check_core(core, what);
+    if (cfg_pending !== 1'b1)
+      fail($sformatf("%s: cfg_pending is %b, expected the commit still pending", what, cfg_pending));
+    expect_read(8'h11, 8'h05, what);
+    expect_read(8'h13, 8'hA5, what);
+    expect_read(8'h14, 8'h3C, what);
+  endtask
+
+  initial begin
+    logic [7:0] data;
+    logic [7:0] value;
+    logic [8:0] expected [$];
+    int forwarded_before;
+    config_t first;
+    config_t second;
+
+    // Power up with both resets
+    #40;
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    wait (!ring_reset);
+    ring_idle();
+    repeat (20) @(posedge ring_clk);
+
+    // Bit 3 set alone or among others clears the bit, and only at the last byte
+    start_case("clear_on_bit_three");
+    for (int i = 0; i < 8; i++) begin
+      data = (i == 0) ? COMMIT_OVERRUN : (i == 1) ? 8'hFF : (8'($urandom) | COMMIT_OVERRUN);
+      set_overrun($sformatf("two commits before a write of %h", data));
+      ring_write(REG_STATUS, data);
+      expect_overrun(1'b0, $sformatf("after a write of %h to STATUS", data));
+    end
+    set_overrun("two commits before a slow clearing write");
+    ring_bytes(NODE, OP_WRITE, REG_STATUS, COMMIT_OVERRUN, 6);
+    @(posedge ring_clk);
+    #1;
+    if (dut.commit_overrun !== 1'b1)
+      fail("commit_overrun fell before the last byte was decoded");
+    ring_idle();
+    @(posedge ring_clk);
+    #1;
+    if (dut.commit_overrun !== 1'b0)
+      fail("commit_overrun did not fall in the cycle that decodes the last byte");
+    expect_overrun(1'b0, "after a slow clearing write");
+
+    // Bit 3 at 0, with every other bit set alone and together
+    start_case("keep_on_bit_three_low");
+    set_overrun("two commits");
+    for (int i = 0; i < 20; i++) begin
+      if (i < 8)
+        data = (8'h01 << i) & ~COMMIT_OVERRUN;
+      else if (i == 8)
+        data = ~COMMIT_OVERRUN;
+      else
+        data = 8'($urandom) & ~COMMIT_OVERRUN;
+      ring_write(REG_STATUS, data);
+      expect_overrun(1'b1, $sformatf("after a write of %h to STATUS", data));
+    end
+    clear_overrun("clearing write at the end");
+
+    // Reads, other addresses, nodes and ops, and a cut packet
+    start_case("keep_on_other_packets");
+    set_overrun("two commits");
+    ring_packet(NODE, OP_READ, REG_STATUS, 8'hFF, 2, value);
+    expect_overrun(1'b1, "after a read of STATUS with data ff");
+    for (int a = 0; a < 8'h20; a++) begin
+      if (8'(a) != REG_STATUS)
+        ring_write(8'(a), 8'hFF);
+    end
+    expect_overrun(1'b1, "after writes of ff to 00 to 1f but STATUS");
+    for (int i = 0; i < 8; i++) begin
+      ring_write(REG_STATUS ^ (8'h01 << i), 8'hFF);
+      expect_overrun(1'b1, $sformatf("after a write of ff to %h", REG_STATUS ^ (8'h01 << i)));
+    end
+    for (int i = 0; i < 8; i++) begin
+      ring_packet(NODE ^ (8'h01 << i), OP_WRITE, REG_STATUS, 8'hFF, 2, value);
+      expect_overrun(1'b1, $sformatf("after a write to STATUS of node %h", NODE ^ (8'h01 << i)));
+    end
+    for (int i = 0; i < 8; i++) begin
+      ring_packet(NODE, OP_WRITE ^ (8'h01 << i), REG_STATUS, 8'hFF, 2, value);
+      expect_overrun(1'b1, $sformatf("after op %h to STATUS with data ff", OP_WRITE ^ (8'h01 << i)));
+    end
+    ring_byte(NODE, 1'b1, 1);
+    ring_byte(OP_WRITE, 1'b0, 1);
+    ring_byte(REG_STATUS, 1'b0, 1);
+    expect_overrun(1'b1, "after a clearing write cut short before its data byte");
+    clear_overrun("clearing write at the end");
+
+    // Set again by a commit that overruns after the clearing write
+    start_case("set_again_after_clear");
+    set_overrun("two commits");
+    for (int i = 0; i < 3; i++) begin
+      ring_write(REG_STATUS, 8'hFF);
+      expect_overrun(1'b0, $sformatf("clearing write %0d", i + 1));
+      ring_commit();
+      expect_overrun(1'b1, $sformatf("commit %0d after a clearing write", i + 1));
+    end
+    clear_overrun("clearing write at the end");
+
+    // Packets take effect one at a time, at their last byte, so a clearing
+    // write and a commit never act in the same cycle. Send them back to back
+    // in both orders: the later packet decides.
+    start_case("packet_order");
+    set_overrun("two commits");
+    ring_bytes(NODE, OP_COMMIT, 8'($urandom), 8'($urandom), 0);
+    ring_bytes(NODE, OP_WRITE, REG_STATUS, COMMIT_OVERRUN, 0);
+    ring_idle();
+    expect_overrun(1'b0, "commit, then a clearing write right behind it");
+    ring_bytes(NODE, OP_WRITE, REG_STATUS, COMMIT_OVERRUN, 0);
+    ring_bytes(NODE, OP_COMMIT, 8'($urandom), 8'($urandom), 0);
+    ring_idle();
+    expect_overrun(1'b1, "clearing write, then a commit right behind it");
+    clear_overrun("clearing write at the end");
+
+    // The clearing write passes on unchanged, as every packet does
+    start_case("forward_unchanged");
+    forwarded_before = bytes_forwarded;
+    for (int i = 0; i < 8; i++) begin
+      data = (i == 0) ? COMMIT_OVERRUN : (i == 1) ? 8'hFF : (8'($urandom) | COMMIT_OVERRUN);
+      set_overrun("two commits");
+      repeat (3) @(posedge ring_clk);
+      recorded.delete();
+      recording = 1'b1;
+      ring_packet(NODE, OP_WRITE, REG_STATUS, data, i % 3, value);
+      @(posedge ring_clk);
+      #1;
+      recording = 1'b0;
+      expected = '{{1'b1, NODE}, {1'b0, OP_WRITE}, {1'b0, REG_STATUS}, {1'b0, data}};
+      if (recorded != expected)
+        fail($sformatf("clearing write %h left as %p, expected %p", data, recorded, expected));
+      expect_overrun(1'b0, $sformatf("after the forwarded write of %h", data));
+    end
+    if (bytes_forwarded - forwarded_before < 8 * 4)
+      fail($sformatf("only %0d bytes forwarded and checked", bytes_forwarded - forwarded_before));
+
+    // Every other STATUS bit and register keeps its value
+    start_case("nothing_else_changes");
+    take_commit("commit left pending by the cases before");
+    @(negedge clk);
+    stat_busy = 1'b1;
+    stat_stream_error = 1'b1;
+    stat_tables_loaded = 3'b101;
+    stat_tile_count = 16'hA55A;
+    stat_layer_count = 8'h3C;
+    first = random_config();
+    write_config(first);
+    ring_commit();
+    take_commit("first commit");
+    second = random_config();
+    write_config(second);
+    set_overrun("two commits");
+    repeat (12) @(posedge ring_clk);
+    expect_read(8'h12, 8'h5A, "TILES_LO");
+    check_unchanged(8'h1F, second, first, "before the STATUS writes");
+    ring_write(REG_STATUS, ~COMMIT_OVERRUN);
+    check_unchanged(8'h1F, second, first, "after a write of f7 to STATUS");
+    ring_write(REG_STATUS, 8'hFF);
+    check_unchanged(8'h17, second, first, "after a write of ff to STATUS");
+    take_commit("commit pending across the STATUS writes");
+    check_core(second, "core after the pending commit was taken");
+    value = 8'hFF;
+    for (int i = 0; i < 20 && value[2] !== 1'b0; i++)
+      ring_read(REG_STATUS, value);
+    if (value !== 8'h13)
+      fail($sformatf("STATUS once the pending commit was taken reads %h, expected 13", value));
+    @(negedge clk);
+    stat_busy = 1'b0;
+    stat_stream_error = 1'b0;
+    stat_tables_loaded = 3'b000;
+    stat_tile_count = 16'h0000;
+    stat_layer_count = 8'h00;
+
+    current_case = "npu_ring_clear";
+    $display("  %0d bytes forwarded and checked", bytes_forwarded);
+    if (errors == 0)
+      $display("PASS npu_ring_clear");
+    else
+      $display("FAIL npu_ring_clear, %0d errors", errors);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #1000000;
+    $display("FAIL npu_ring_clear, watchdog");
+    $finish;
+  end
+
+endmodule
