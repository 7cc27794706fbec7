// Input stream decoder unit test

`timescale 1ns / 1ps

module npu_stream_in_tb;

  localparam logic [31:0] MARKER = 32'h5049_534C;

  // Event kinds seen at the outputs
  localparam int WRITE_TILE = 0;
  localparam int WRITE_TABLE = 1;
  localparam int TILE_DONE = 2;
  localparam int TABLE_LOADED = 4;

  typedef struct {
    int           kind;
    int           table_index;
    logic [7:0]   addr;
    logic [127:0] data;
  } event_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         ibuf_free;
  logic         tile_wr_en;
  logic [7:0]   tile_wr_addr;
  logic [127:0] tile_wr_data;
  logic         tile_done;
  logic         layer_switch = 1'b0;
  logic [2:0]   table_wr_en;
  logic [7:0]   table_wr_addr;
  logic [127:0] table_wr_data;
  logic [2:0]   tables_loaded;
  logic         stream_error;

  npu_stream_in dut (.*);

  always #0.5 clk = ~clk;

  beat_t  send_queue [$];
  event_t expected [$];
  int     errors = 0;
  int     cycle = 0;
  int     stall_percent = 30;
  int     ibuf_hold_max = 40;

  // Reference of the decoder, fed with every transferred beat
  int     model_role = 0;
  int     model_dest;
  int     model_length;
  int     model_index;
  logic   model_error = 1'b0;
  int     model_error_cycle;
  int     good_packets = 0;
  int     bad_packets = 0;

  // Input buffer: two tiles, each released a while after it is full
  int     full_count = 0;
  int     release_timer [$];

  assign ibuf_free = full_count < 2;

  task automatic fail(input string what);
    $display("FAIL cycle %0d: %s", cycle, what);
    errors++;
    if (errors > 10) begin
      $display("FAIL npu_stream_in, too many errors");
      $finish;
    end
  endtask

  // Queue packets
  function automatic logic [127:0] header(input int dest, input int length);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[127:96] = MARKER;
    word[17:16] = 2'(dest);
    word[15:0] = 16'(length);
    return word;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic queue_beat(input logic [127:0] data, input logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    send_queue.push_back(beat);
  endtask

  task automatic queue_packet(input int dest, input int length);
    queue_beat(header(dest, length), 1'b0);
    for (int i = 0; i < length; i++)
      queue_beat(random_word(), i == length - 1);
  endtask

  // Packet with an early tlast, or with tlast missing and stray beats after it
  task automatic queue_cut_packet(input int dest, input logic early);
    int length;
    int cut;
    if (early) begin
      length = 2 + $urandom_range(0, 100);
      cut = $urandom_range(0, length - 2);
      queue_beat(header(dest, length), 1'b0);
      for (int i = 0; i <= cut; i++)
        queue_beat(random_word(), i == cut);
    end else begin
      length = 1 + $urandom_range(0, 50);
      queue_beat(header(dest, length), 1'b0);
      for (int i = 0; i < length; i++)
        queue_beat(random_word(), 1'b0);
      queue_beat(header(0, 3), 1'b0);
      queue_beat(random_word(), 1'b1);
    end
  endtask

  // Build one packet of the given kind, good or in error
  task automatic queue_case(input int kind);
    logic [127:0] word;
    int length;
    length = 1 + $urandom_range(0, 255);
    case (kind)
      0: queue_packet(0, 1 + $urandom_range(0, 199));
      1: begin
        // a set of three tables, some sent once in error first
        int order [3] = '{1, 2, 3};
        order.shuffle();
        foreach (order[t]) begin
          if ($urandom_range(0, 3) == 0)
            queue_cut_packet(order[t], $urandom_range(0, 1) == 0);
          queue_packet(order[t], 1 + $urandom_range(0, 255));
        end
      end
      2: begin
        // bad marker, then beats to a tlast that hold the marker
        word = header(0, 4);
        word[100] = ~word[100];
        queue_beat(word, 1'b0);
        queue_beat(header(1, 2), 1'b0);
        queue_beat(header(2, 2), 1'b1);
      end
      3: begin
        // length 0 or above 256
        queue_beat(header(1, ($urandom_range(0, 1) == 0) ? 0 : 257 + $urandom_range(0, 1000)), 1'b0);
        queue_beat(random_word(), 1'b1);
      end
      4: queue_beat(header(0, 8), 1'b1);
      5: queue_cut_packet(0, 1'b1);
      6: queue_cut_packet(0, 1'b0);
      default: queue_packet(0, 1 + $urandom_range(0, 199));
    endcase
  endtask

  // Reference step for one transferred beat
  task automatic model_beat(input logic [127:0] data, input logic last);
    event_t item;
    logic   header_good;
    case (model_role)
      0: begin
        if (last)
          model_role = 1;
      end
      1: begin
        header_good = data[127:96] == MARKER && data[15:0] != 0 && data[15:0] <= 256;
        if (last) begin
          model_error_event();
          model_role = 1;
        end else if (!header_good) begin
          model_error_event();
          model_role = 0;
        end else begin
          model_dest = int'(data[17:16]);
          model_length = int'(data[15:0]);
          model_index = 0;
          model_role = 2;
        end
      end
      default: begin
        item.kind = (model_dest == 0) ? WRITE_TILE : WRITE_TABLE;
        item.table_index = model_dest - 1;
        item.addr = 8'(model_index);
        item.data = data;
        expected.push_back(item);
        if (last && model_index == model_length - 1) begin
          item.kind = (model_dest == 0) ? TILE_DONE : TABLE_LOADED;
          expected.push_back(item);
          good_packets++;
          model_role = 1;
        end else if (last || model_index == model_length - 1) begin
          model_error_event();
          model_role = last ? 1 : 0;
        end
        model_index++;
      end
    endcase
  endtask

  task automatic model_error_event();
    bad_packets++;
    if (!model_error)
      model_error_cycle = cycle;
    model_error = 1'b1;
  endtask

  task automatic check_event(input event_t seen);
    event_t want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected output event %0d", seen.kind));
      return;
    end
    want = expected.pop_front();
    if (want.kind != seen.kind)
      fail($sformatf("event %0d, expected %0d", seen.kind, want.kind));
    else if ((seen.kind == WRITE_TILE || seen.kind == WRITE_TABLE) && (want.addr != seen.addr || want.data != seen.data))
      fail($sformatf("write to %0d, expected %0d", seen.addr, want.addr));
    else if (seen.kind != WRITE_TILE && seen.kind != TILE_DONE && want.table_index != seen.table_index)
      fail($sformatf("table %0d, expected %0d", seen.table_index, want.table_index));
  endtask

  // Drive the stream: a beat stays valid until it is transferred
  always @(posedge clk) begin
    logic sent;
    sent = s_axis_tvalid && s_axis_tready;
    if (sent) begin
      model_beat(s_axis_tdata, s_axis_tlast);
      void'(send_queue.pop_front());
    end
    if (sent || !s_axis_tvalid) begin
      if (send_queue.size() > 0 && $urandom_range(0, 99) >= stall_percent) begin
        s_axis_tdata <= send_queue[0].data;
        s_axis_tlast <= send_queue[0].last;
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Watch the outputs
  logic [2:0] loaded_before = 3'b000;

  always @(posedge clk) begin
    event_t seen;
    cycle++;
    if (!reset) begin
      if ($countones(table_wr_en) > 1)
        fail("table_wr_en is not one-hot");
      if (tile_wr_en && table_wr_en != 3'b000)
        fail("tile and table written together");
      if (tile_wr_en) begin
        if (full_count >= 2)
          fail("tile written while no input buffer is free");
        seen.kind = WRITE_TILE;
        seen.addr = tile_wr_addr;
        seen.data = tile_wr_data;
        check_event(seen);
      end
      for (int t = 0; t < 3; t++) begin
        if (table_wr_en[t]) begin
          if (tables_loaded[t])
            fail($sformatf("table %0d written while loaded", t));
          seen.kind = WRITE_TABLE;
          seen.table_index = t;
          seen.addr = table_wr_addr;
          seen.data = table_wr_data;
          check_event(seen);
        end
      end
      if (tile_done) begin
        seen.kind = TILE_DONE;
        check_event(seen);
      end
      for (int t = 0; t < 3; t++) begin
        if (tables_loaded[t] && !loaded_before[t]) begin
          seen.kind = TABLE_LOADED;
          seen.table_index = t;
          check_event(seen);
        end
      end
      if (stream_error && !model_error)
        fail("stream_error without an error");
      if (!stream_error && model_error && cycle - model_error_cycle > 3)
        fail("stream_error missing");
    end
    loaded_before = layer_switch ? 3'b000 : tables_loaded;
  end

  // Input buffer: a tile_done fills one, a release frees one
  always @(posedge clk) begin
    if (reset) begin
      full_count <= 0;
      release_timer.delete();
    end else begin
      int count;
      count = full_count;
      if (tile_done) begin
        count++;
        release_timer.push_back($urandom_range(1, ibuf_hold_max));
      end
      if (release_timer.size() > 0) begin
        if (release_timer[0] == 0) begin
          void'(release_timer.pop_front());
          count--;
        end else begin
          release_timer[0]--;
        end
      end
      full_count <= count;
    end
  end

  // Layer switch some cycles after all three tables are loaded
  int switch_wait = -1;

  always @(posedge clk) begin
    layer_switch <= 1'b0;
    if (reset) begin
      switch_wait <= -1;
    end else if (tables_loaded == 3'b111 && !layer_switch) begin
      if (switch_wait < 0) begin
        switch_wait <= $urandom_range(0, 30);
      end else if (switch_wait == 0) begin
        layer_switch <= 1'b1;
        switch_wait <= -1;
      end else begin
        switch_wait <= switch_wait - 1;
      end
    end
  end

  // Wait until everything queued has been sent and written
  task automatic drain(input string what);
    int limit;
    limit = 0;
    while ((send_queue.size() > 0 || expected.size() > 0) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (5) @(posedge clk);
    if (send_queue.size() > 0 || expected.size() > 0)
      fail($sformatf("%s: stuck with %0d beats to send and %0d events outstanding",
                     what, send_queue.size(), expected.size()));
    else
      $display("  %s: done at cycle %0d, %0d good and %0d bad packets so far",
               what, cycle, good_packets, bad_packets);
  endtask

  // Reset the decoder, then clear the reference
  task automatic core_reset(input int length);
    @(negedge clk);
    reset = 1'b1;
    #0.1;
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high in the cycle in which reset asserts");
    repeat (length) @(negedge clk);
    send_queue.delete();
    expected.delete();
    s_axis_tvalid = 1'b0;
    model_role = 0;
    model_error = 1'b0;
    reset = 1'b0;
    #0.1;
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low in the first cycle after reset");
  endtask

  initial begin
    int start;
    int beats;

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // First cycle after reset: ready is already high
    #0.1;
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low in the first cycle after reset");

    // Flush beat, then good packets at full rate
    $display("  full rate");
    stall_percent = 0;
    ibuf_hold_max = 1;
    queue_beat(random_word(), 1'b1);
    queue_packet(0, 100);
    queue_packet(1, 200);
    drain("flush and two packets");
    start = cycle;
    queue_packet(0, 100);
    queue_packet(0, 100);
    queue_packet(2, 256);
    queue_packet(3, 144);
    beats = 604;
    drain("four packets back to back");
    $display("  %0d beats in about %0d cycles", beats, cycle - start - 5);

    // A table header waits while its table is loaded
    $display("  table waits for the layer switch");
    stall_percent = 20;
    ibuf_hold_max = 40;
    for (int i = 0; i < 6; i++)
      queue_packet(1 + (i % 3), 1 + $urandom_range(0, 255));
    drain("two sets of tables");

    // Random traffic with every error
    $display("  random traffic with errors");
    for (int i = 0; i < 300; i++)
      queue_case($urandom_range(0, 9));
    drain("random traffic");

    // Reset in mid-packet, then the rest of the packet as the flush
    $display("  reset in mid-packet");
    queue_packet(0, 150);
    repeat (60) @(posedge clk);
    core_reset(3);
    if (stream_error !== 1'b0 || tables_loaded !== 3'b000)
      fail("state not cleared by reset");
    for (int i = 0; i < 40; i++)
      queue_beat(header(0, 20), i == 39);
    queue_packet(0, 20);
    queue_packet(3, 5);
    drain("rest of the cut packet, then two packets");

    // Reset of one cycle, then a flush beat in the first cycle
    $display("  short reset");
    queue_packet(1, 100);
    repeat (30) @(posedge clk);
    core_reset(1);
    stall_percent = 0;
    queue_beat(header(0, 1), 1'b1);
    queue_packet(0, 7);
    drain("flush beat and a tile");

    // More random traffic with resets
    $display("  random traffic with resets");
    stall_percent = 40;
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 20; i++)
        queue_case($urandom_range(0, 9));
      repeat ($urandom_range(10, 400)) @(posedge clk);
      core_reset($urandom_range(1, 4));
      queue_beat(random_word(), 1'b1);
      for (int i = 0; i < 10; i++)
        queue_case($urandom_range(0, 9));
      drain($sformatf("round %0d", round));
    end

    if (errors == 0)
      $display("PASS npu_stream_in");
    else
      $display("FAIL npu_stream_in, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL npu_stream_in, watchdog");
    $finish;
  end

endmodule
