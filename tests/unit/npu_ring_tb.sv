// Configuration ring node unit test

`timescale 1ns / 1ps

module npu_ring_tb;

  localparam logic [7:0] NODE = 8'h4E;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        reset;
  logic        ring_reset;
  logic        ring_reset_in_core;
  logic        core_reset_in_ring;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_frame;

  logic        cfg_take = 1'b0;
  logic        cfg_pending;
  logic [1:0]  cfg_cin_groups;
  logic [6:0]  cfg_cexp_m1;
  logic        cfg_cout16;
  logic [7:0]  cfg_width_m1;
  logic [7:0]  cfg_height_m1;
  logic        cfg_residual;

  logic        stat_busy = 1'b0;
  logic        stat_stream_error = 1'b0;
  logic [2:0]  stat_tables_loaded = 3'b000;
  logic [15:0] stat_tile_count = 16'h0000;
  logic [7:0]  stat_layer_count = 8'h00;

  int          errors = 0;

  // Reset synchronizers as the top has them
  npu_reset_sync u_core_reset_sync (.clk(clk), .reset_n_in(rst_n), .reset(reset));
  npu_reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n_in(ring_rst_n), .reset(ring_reset));
  npu_reset_sync u_ring_reset_in_core (.clk(clk), .reset_n_in(ring_rst_n), .reset(ring_reset_in_core));
  npu_reset_sync u_core_reset_in_ring (.clk(ring_clk), .reset_n_in(rst_n), .reset(core_reset_in_ring));

  npu_ring dut (.*);

  // Core clock 943 ps, ring clock 10 ns with its own phase
  always #0.4715 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  task automatic fail(input string what);
    $display("FAIL at %0t ns: %s", $time / 1000, what);
    errors++;
    if (errors > 20) begin
      $display("FAIL npu_ring, too many errors");
      $finish;
    end
  endtask

  // Check forwarding: what was sampled two edges ago leaves now
  logic [7:0] sent_data [3];
  logic       sent_valid [3];
  logic       sent_frame [3];
  logic       sent_reset [3];
  logic       read_slot [3];
  logic       drive_read_slot = 1'b0;
  int         bytes_forwarded = 0;

  always @(posedge ring_clk) begin
    for (int i = 2; i > 0; i--) begin
      sent_data[i] = sent_data[i - 1];
      sent_valid[i] = sent_valid[i - 1];
      sent_frame[i] = sent_frame[i - 1];
      sent_reset[i] = sent_reset[i - 1];
      read_slot[i] = read_slot[i - 1];
    end
    sent_data[0] = ring_in_data;
    sent_valid[0] = ring_in_valid;
    sent_frame[0] = ring_in_frame;
    sent_reset[0] = ring_reset;
    read_slot[0] = drive_read_slot;
    if (ring_reset && ring_out_valid)
      fail("ring_out_valid during ring reset");
    if (!sent_reset[0] && !sent_reset[1] && !sent_reset[2] && sent_valid[2] !== 1'bx) begin
      if (ring_out_valid !== sent_valid[2] || (sent_valid[2] && ring_out_frame !== sent_frame[2]))
        fail("valid or frame not forwarded in two cycles");
      if (sent_valid[2] && !read_slot[2] && ring_out_data !== sent_data[2])
        fail($sformatf("byte %h forwarded as %h", sent_data[2], ring_out_data));
      if (sent_valid[2])
        bytes_forwarded++;
    end
  end

  // Drive one byte for one ring cycle, after some idle cycles
  task automatic ring_byte(input logic [7:0] data, input logic frame, input int gap, input logic slot = 1'b0);
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
      drive_read_slot = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_data = data;
    ring_in_valid = 1'b1;
    ring_in_frame = frame;
    drive_read_slot = slot;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    drive_read_slot = 1'b0;
  endtask

  task automatic ring_packet(input logic [7:0] node, input logic [7:0] op, input logic [7:0] addr,
                             input logic [7:0] data, input int max_gap, output logic [7:0] answer);
    ring_byte(node, 1'b1, $urandom_range(0, max_gap));
    ring_byte(op, 1'b0, $urandom_range(0, max_gap));
    ring_byte(addr, 1'b0, $urandom_range(0, max_gap));
    ring_byte(data, 1'b0, $urandom_range(0, max_gap), node == NODE && op == OP_READ);
    ring_idle();
    @(posedge ring_clk);
    #1;
    answer = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] answer;
    ring_packet(NODE, OP_WRITE, addr, data, 2, answer);
  endtask

  task automatic ring_commit();
    logic [7:0] answer;
    ring_packet(NODE, OP_COMMIT, 8'h00, 8'($urandom), 2, answer);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] value);
    ring_packet(NODE, OP_READ, addr, 8'($urandom), 2, value);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [7:0] expected, input string what);
    logic [7:0] value;
    ring_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value, addr, expected));
  endtask

  // Layer switches in the core: take the commit when allowed
  logic take_enable = 1'b0;
  int   takes = 0;

  always @(negedge clk)
    cfg_take <= take_enable && cfg_pending;

  always @(posedge clk) begin
    if (cfg_take && cfg_pending)
      takes++;
  end

  // Take a commit a cycle after seeing it pending, as a sequencer ready to switch
  logic switch_ready = 1'b0;

  always @(posedge clk) begin
    if (switch_ready && cfg_pending)
      take_enable = 1'b1;
  end

  // Configurations as written over the ring
  typedef struct packed {
    logic [1:0] cin_groups;
    logic [6:0] cexp_m1;
    logic       cout16;
    logic [7:0] width_m1;
    logic [7:0] height_m1;
    logic       residual;
  } config_t;

  function automatic config_t random_config();
    config_t value;
    value = config_t'({$urandom, $urandom});
    return value;
  endfunction

  task automatic write_config(input config_t value);
    ring_write(8'h00, {6'($urandom), value.cin_groups});
    ring_write(8'h01, {1'($urandom), value.cexp_m1});
    ring_write(8'h02, {7'($urandom), value.cout16});
    ring_write(8'h03, value.width_m1);
    ring_write(8'h04, value.height_m1);
    ring_write(8'h05, {7'($urandom), value.residual});
  endtask

  task automatic check_staging(input config_t value, input string what);
    expect_read(8'h00, {6'b0, value.cin_groups}, what);
    expect_read(8'h01, {1'b0, value.cexp_m1}, what);
    expect_read(8'h02, {7'b0, value.cout16}, what);
    expect_read(8'h03, value.width_m1, what);
    expect_read(8'h04, value.height_m1, what);
    expect_read(8'h05, {7'b0, value.residual}, what);
  endtask

  function automatic config_t core_config();
    return {cfg_cin_groups, cfg_cexp_m1, cfg_cout16, cfg_width_m1, cfg_height_m1, cfg_residual};
  endfunction

  task automatic check_core(input config_t value, input logic valid, input string what);
    if (core_config() !== value || dut.core_config_valid !== valid)
      fail($sformatf("%s: core holds %h valid %b, expected %h valid %b", what, core_config(), dut.core_config_valid, value, valid));
  endtask

  // Read STATUS until a bit reaches a value
  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(8'h10, status);
      tries++;
    end while (status[bit_index] !== value && tries < 20);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d stays %b", what, bit_index, status[bit_index]));
  endtask

  // Wait for the core to see a pending commit
  task automatic wait_pending(input logic value, input int ring_cycles, input string what);
    int count;
    count = 0;
    while (cfg_pending !== value && count < ring_cycles) begin
      @(posedge ring_clk);
      count++;
    end
    if (cfg_pending !== value)
      fail($sformatf("%s: cfg_pending stays %b", what, cfg_pending));
  endtask

  // Pulse a reset pin between clock edges
  task automatic pulse_pin(input logic ring, input real length_ns);
    if (ring)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    #(length_ns);
    if (ring)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  // Watch cfg_pending while a cancelled commit must not show
  logic pending_forbidden = 1'b0;

  always @(posedge clk) begin
    if (pending_forbidden && cfg_pending)
      fail("cfg_pending for a cancelled commit");
  end

  // Watch cfg_pending for a commit that a short core reset cancelled
  logic  cancelled_watch = 1'b0;
  string cancelled_pulse;

  always @(posedge clk) begin
    if (cancelled_watch && cfg_pending) begin
      fail($sformatf("cfg_pending rose for a commit cancelled by a short core reset (%s)", cancelled_pulse));
      cancelled_watch = 1'b0;
    end
  end

  // Send a commit and pulse rst_n a given time after the ring takes its byte 3
  task automatic commit_with_core_pulse(input real offset_ns, input real length_ns);
    ring_byte(NODE, 1'b1, $urandom_range(0, 2));
    ring_byte(OP_COMMIT, 1'b0, $urandom_range(0, 2));
    ring_byte(8'h00, 1'b0, $urandom_range(0, 2));
    ring_byte(8'($urandom), 1'b0, $urandom_range(0, 2));
    fork
      ring_idle();
      begin
        @(posedge ring_clk);
        #(offset_ns);
        pulse_pin(1'b0, length_ns);
      end
    join
  endtask

  initial begin
    config_t first;
    config_t second;
    config_t third;
    logic [7:0] value;
    logic [7:0] status;
    logic [15:0] tiles;
    int start_takes;
    real short_offsets[4] = '{0.6, 1.0, 5.0, 15.0};
    real short_lengths[4] = '{0.3, 14.0, 2.0, 1.0};

    // Power up with both resets
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!ring_reset);
    ring_idle();

    // Other nodes, stray bytes and cut packets pass through unchanged
    $display("  forwarding");
    for (int i = 0; i < 40; i++) begin
      value = 8'($urandom);
      ring_packet((value == NODE) ? 8'h4F : value, 8'($urandom_range(0, 4)), 8'($urandom), 8'($urandom), 3, value);
      ring_byte(8'($urandom), 1'b0, $urandom_range(0, 2));
    end
    ring_byte(NODE, 1'b1, 0);
    ring_byte(OP_WRITE, 1'b0, 0);
    ring_packet(NODE, OP_READ, 8'h03, 8'h00, 0, value);
    if (value !== 8'h00)
      fail("cut packet wrote a register");
    ring_idle();

    // Register defaults, writes, reads and unmapped addresses
    $display("  registers");
    for (int a = 0; a < 8'h20; a++)
      expect_read(8'(a), 8'h00, "default");
    first = random_config();
    write_config(first);
    check_staging(first, "staging");
    ring_write(8'h10, 8'hFF);
    ring_write(8'h12, 8'hFF);
    ring_write(8'h07, 8'hFF);
    expect_read(8'h10, 8'h00, "STATUS after a write");
    expect_read(8'h12, 8'h00, "TILES_LO after a write");
    expect_read(8'h07, 8'h00, "unmapped address after a write");
    ring_packet(8'h4D, OP_WRITE, 8'h03, ~first.width_m1, 1, value);
    ring_packet(NODE, 8'h04, 8'h03, ~first.width_m1, 1, value);
    expect_read(8'h03, first.width_m1, "write to another node or with another op");

    // Commit, a second commit while pending, and the layer switch
    $display("  commit and layer switch");
    check_core('0, 1'b0, "core defaults");
    ring_commit();
    wait_status(2, 1'b1, "commit_pending after a commit");
    wait_pending(1'b1, 10, "first commit");
    second = random_config();
    write_config(second);
    check_staging(second, "staging while pending");
    ring_commit();
    expect_read(8'h10, 8'h0C, "STATUS with a pending commit and an overrun");
    check_core('0, 1'b0, "core before the switch");
    take_enable = 1'b1;
    wait (takes == 1);
    take_enable = 1'b0;
    @(posedge clk);
    #0.1;
    check_core(first, 1'b1, "core after the switch");
    wait_status(2, 1'b0, "commit_pending after the switch");
    wait_status(4, 1'b1, "layer_valid after the switch");
    wait_pending(1'b0, 2, "after the switch");
    repeat (20) @(posedge ring_clk);
    if (cfg_pending)
      fail("the overrun commit was taken");
    ring_commit();
    wait_pending(1'b1, 10, "second commit");
    take_enable = 1'b1;
    wait (takes == 2);
    take_enable = 1'b0;
    @(posedge clk);
    #0.1;
    check_core(second, 1'b1, "core after the second switch");
    expect_read(8'h10, 8'h18, "STATUS keeps the overrun");

    // Status snapshot values and a count across a carry
    $display("  status");
    @(negedge clk);
    stat_busy = 1'b1;
    stat_stream_error = 1'b1;
    stat_tables_loaded = 3'b101;
    stat_tile_count = 16'hA55A;
    stat_layer_count = 8'h3C;
    repeat (12) @(posedge ring_clk);
    expect_read(8'h10, 8'h1B, "STATUS");
    expect_read(8'h11, 8'h05, "TABLES");
    expect_read(8'h12, 8'h5A, "TILES_LO");
    expect_read(8'h13, 8'hA5, "TILES_HI");
    expect_read(8'h14, 8'h3C, "LAYERS");
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          @(negedge clk);
          stat_tile_count = (i % 2 == 0) ? 16'h00FF : 16'h0100;
          repeat ($urandom_range(0, 30)) @(negedge clk);
        end
      end
      begin
        repeat (12) @(posedge ring_clk);
        for (int i = 0; i < 40; i++) begin
          ring_read(8'h12, tiles[7:0]);
          ring_read(8'h13, tiles[15:8]);
          if (tiles != 16'h00FF && tiles != 16'h0100)
            fail($sformatf("tile count torn across a carry: %h", tiles));
        end
      end
    join

    // Ring reset with a commit pending: the core keeps its copy and never takes it
    $display("  ring reset with a commit pending");
    third = random_config();
    write_config(third);
    ring_commit();
    wait_pending(1'b1, 10, "third commit");
    @(negedge clk);
    pulse_pin(1'b1, 200.0);
    wait (ring_reset_in_core);
    pending_forbidden = 1'b1;
    wait (!ring_reset);
    ring_idle();
    ring_read(8'h10, status);
    if (status !== 8'h00 && status !== 8'h13)
      fail($sformatf("STATUS right after a ring reset reads %h", status));
    check_staging('0, "staging after a ring reset");
    check_core(second, 1'b1, "core after a ring reset");
    repeat (20) @(posedge ring_clk);
    expect_read(8'h10, 8'h13, "STATUS after the next snapshot");
    pending_forbidden = 1'b0;

    // Short ring reset pulse right after a commit
    $display("  short ring reset");
    write_config(third);
    ring_commit();
    pulse_pin(1'b1, 0.2);
    wait (ring_reset_in_core);
    pending_forbidden = 1'b1;
    wait (ring_reset);
    wait (!ring_reset);
    repeat (10) @(posedge ring_clk);
    pending_forbidden = 1'b0;
    check_core(second, 1'b1, "core after a short ring reset");

    // A packet in the first ring cycle after the reset is decoded
    $display("  first cycle after a ring reset");
    pulse_pin(1'b1, 30.0);
    wait (ring_reset);
    @(negedge ring_clk);
    while (ring_reset)
      @(negedge ring_clk);
    ring_in_data = NODE;
    ring_in_valid = 1'b1;
    ring_in_frame = 1'b1;
    ring_byte(OP_WRITE, 1'b0, 0);
    ring_byte(8'h04, 1'b0, 0);
    ring_byte(8'h77, 1'b0, 0);
    ring_idle();
    expect_read(8'h04, 8'h77, "write in the first cycle after a ring reset");

    // Core reset with a commit pending, long and short
    $display("  core reset with a commit pending");
    for (int round = 0; round < 4; round++) begin
      write_config(third);
      ring_commit();
      wait_pending(1'b1, 10, "commit before a core reset");
      @(negedge clk);
      pulse_pin(1'b0, (round % 2 == 0) ? 0.2 : 40.0);
      wait (reset);
      pending_forbidden = 1'b1;
      wait (!reset);
      @(posedge clk);
      #0.1;
      check_core('0, 1'b0, "core after a core reset");
      wait_status(2, 1'b0, "commit_pending after a core reset");
      check_staging(third, "staging after a core reset");
      repeat (10) @(posedge ring_clk);
      pending_forbidden = 1'b0;
      start_takes = takes;
      ring_commit();
      wait_pending(1'b1, 10, "commit after a core reset");
      take_enable = 1'b1;
      wait (takes == start_takes + 1);
      take_enable = 1'b0;
      @(posedge clk);
      #0.1;
      check_core(third, 1'b1, "core after a commit that followed a core reset");
      third = random_config();
    end

    // Core reset right after the switch took the commit
    $display("  core reset right after a switch");
    write_config(third);
    ring_commit();
    wait_pending(1'b1, 10, "commit before the switch");
    take_enable = 1'b1;
    wait (cfg_take);
    @(posedge clk);
    take_enable = 1'b0;
    pulse_pin(1'b0, 0.3);
    wait (reset);
    pending_forbidden = 1'b1;
    wait (!reset);
    repeat (30) @(posedge ring_clk);
    pending_forbidden = 1'b0;
    check_core('0, 1'b0, "core after a reset that followed a switch");
    expect_read(8'h10, 8'h03, "STATUS after a reset that followed a switch");

    // Short core reset just after a commit's byte 3, with the sequencer ready to
    // switch. The ring raises its request before its own copy of the reset
    // cancels it, and the core is out of reset by then.
    $display("  short core reset just after a commit");
    foreach (short_offsets[round]) begin
      third = random_config();
      write_config(third);
      cancelled_pulse = $sformatf("%0.1f ns pulse %0.1f ns after byte 3", short_lengths[round], short_offsets[round]);
      $display("    %s", cancelled_pulse);
      switch_ready = 1'b1;
      cancelled_watch = 1'b1;
      commit_with_core_pulse(short_offsets[round], short_lengths[round]);
      wait (core_reset_in_ring);
      wait (!core_reset_in_ring);
      repeat (10) @(posedge ring_clk);
      cancelled_watch = 1'b0;
      switch_ready = 1'b0;
      take_enable = 1'b0;
      check_core('0, 1'b0, $sformatf("core after a commit cancelled by a short core reset (%s)", cancelled_pulse));
      repeat (10) @(posedge ring_clk);
      expect_read(8'h10, 8'h03, $sformatf("STATUS after a commit cancelled by a short core reset (%s)", cancelled_pulse));

      // Send the commit again, which the core must take
      start_takes = takes;
      ring_commit();
      wait_pending(1'b1, 10, "commit after a short core reset");
      take_enable = 1'b1;
      wait (takes == start_takes + 1);
      take_enable = 1'b0;
      @(posedge clk);
      #0.1;
      check_core(third, 1'b1, "core after a commit that followed a short core reset");
      wait_status(2, 1'b0, "commit_pending after a commit that followed a short core reset");
    end

    $display("  %0d bytes forwarded and checked", bytes_forwarded);
    if (errors == 0)
      $display("PASS npu_ring");
    else
      $display("FAIL npu_ring, %0d errors", errors);
    $finish;
  end

  // Measure the snapshot period
  realtime last_request = 0;
  realtime longest_period = 0;
  realtime shortest_period = 1.0e9;
  int      snapshots = 0;

  always @(posedge ring_reset_in_core or posedge ring_reset or posedge reset)
    last_request = 0;

  always @(posedge dut.status_request) begin
    if (last_request > 0 && $realtime > 200.0) begin
      if ($realtime - last_request > longest_period)
        longest_period = $realtime - last_request;
      if ($realtime - last_request < shortest_period)
        shortest_period = $realtime - last_request;
    end
    last_request = $realtime;
    snapshots++;
  end

  final
    $display("  %0d snapshots, period %0.1f to %0.1f ns", snapshots, shortest_period, longest_period);

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL npu_ring, watchdog");
    $finish;
  end

endmodule
