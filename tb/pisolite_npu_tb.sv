// Pisolite-NPU top-level testbench

`timescale 1ns/1ps

module pisolite_npu_tb #(
  // Must equal SLICE_WIDTH in npu_pkg. The bench names nothing inside the
  // design, so that the same bench also runs on a netlist.
  parameter int SLICE_WIDTH = 2
);

  // Ring protocol
  localparam logic [7:0] NODE = 8'h4E;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;

  // Register map
  localparam logic [7:0] REG_CIN = 8'h00;
  localparam logic [7:0] REG_CEXP = 8'h01;
  localparam logic [7:0] REG_COUT = 8'h02;
  localparam logic [7:0] REG_WIDTH = 8'h03;
  localparam logic [7:0] REG_HEIGHT = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_TABLES = 8'h11;
  localparam logic [7:0] REG_TILES_LO = 8'h12;
  localparam logic [7:0] REG_TILES_HI = 8'h13;
  localparam logic [7:0] REG_LAYERS = 8'h14;

  // STATUS bits
  localparam logic [7:0] BUSY = 8'h01;
  localparam logic [7:0] STREAM_ERROR = 8'h02;
  localparam logic [7:0] COMMIT_PENDING = 8'h04;
  localparam logic [7:0] COMMIT_OVERRUN = 8'h08;
  localparam logic [7:0] LAYER_VALID = 8'h10;

  // TABLES bits other than the expansion bit
  localparam logic [7:0] DEPTHWISE_LOADED = 8'h02;
  localparam logic [7:0] ALL_LOADED = 8'h07;

  // Stream packets
  localparam logic [31:0] MARKER = 32'h5049_534C;
  localparam int DEST_TILE = 0;
  localparam int DEST_EXPAND = 1;
  localparam int DEST_DEPTHWISE = 2;
  localparam int DEST_PROJECT = 3;

  // Case storage
  localparam int MAX_LAYERS = 4;
  localparam int MAX_PACKETS = 64;
  localparam int IN_DEPTH = 4096;
  localparam int OUT_DEPTH = 2048;

  // Status run traffic
  localparam int CHEAP_WIDTH = 4;
  localparam int CHEAP_HEIGHT = 256;
  localparam int CHEAP_LAYERS = 9;
  localparam int CHEAP_TILES = 32;
  localparam int CHEAP_TILE_BEATS = 60;
  localparam int CHEAP_OUT_BEATS = 32;

  localparam int ERRORS_SHOWN = 8;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [127:0] cam_in_data = '0;
  logic [15:0]  cam_in_strb = '0;
  logic [31:0]  cam_in_addr = '0;
  wire  [127:0] cam_out_data;
  wire  [15:0]  cam_out_strb;
  wire  [31:0]  cam_out_addr;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  pisolite_npu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .cam_in_data(cam_in_data),
    .cam_in_strb(cam_in_strb),
    .cam_in_addr(cam_in_addr),
    .cam_out_data(cam_out_data),
    .cam_out_strb(cam_out_strb),
    .cam_out_addr(cam_out_addr),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;
  bit trace = 1'b0;
  real period_ns = 0.943;
  real run_limit_ns = 100000.0;
  int in_gap_percent = 0;
  int out_ready_percent = 100;
  logic out_hold = 1'b0;
  int hold_after_tiles = -1;

  // Checkers start once the power-up reset has surely acted
  logic checks_on = 1'b0;
  logic ring_checks_on = 1'b0;

  longint clk_cycles = 0;
  longint ring_cycles = 0;
  int error_count = 0;

  // Random numbers (xorshift, the same in every simulator)
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Messages
  string phase = "start-up";

  function automatic void note(string message);
    phase = message;
    $display("%11.3f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("%11.3f ns  MISMATCH %s", $realtime, message);
    else if (error_count == ERRORS_SHOWN + 1)
      $display("%11.3f ns  further mismatches are only counted", $realtime);
  endfunction

  task automatic finish_run();
    $display("%0d clk cycles, %0d ring cycles, %0.3f us simulated", clk_cycles, ring_cycles, $realtime / 1000.0);
    if (error_count > ERRORS_SHOWN)
      $display("%0d mismatches in total", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // Clocks
  task automatic drive_clk();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // Start the ring clock at an odd time so that its edges drift against clk
  task automatic drive_ring_clk();
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  endtask

  // Every process below that samples a port does so at a rising edge, before
  // the edge's updates. The bench's own drivers change inputs at falling edges.
  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge ring_clk)
    ring_cycles <= ring_cycles + 1;

  // Camera bus traffic and its two-cycle check
  wire [175:0] cam_in_all = {cam_in_data, cam_in_strb, cam_in_addr};
  wire [175:0] cam_out_all = {cam_out_data, cam_out_strb, cam_out_addr};
  logic [175:0] cam_in_before [2];
  int cam_edges = 0;

  always @(posedge clk) begin
    if (cam_edges >= 2)
      camera_bus_two_cycles: assert (cam_out_all === cam_in_before[1])
        else fail($sformatf("camera bus: cam_out is %h, cam_in two cycles earlier was %h", cam_out_all, cam_in_before[1]));
    cam_in_before[0] <= cam_in_all;
    cam_in_before[1] <= cam_in_before[0];
    if (cam_edges < 2)
      cam_edges <= cam_edges + 1;
    cam_in_data <= random128();
    cam_in_strb <= 16'(random32());
    cam_in_addr <= random32();
  end

  // Reset pins as sampled at past edges: bit i holds the pin i + 1 edges
  // before the current one. Without delays the internal reset asserts at the
  // second edge after the pin falls and releases at the fourth after it rises,
  // so an edge sees it asserted exactly when one of bits 1 to 3 is low. The
  // history starts high, so the power-up reset counts from the first edge.
  logic [7:0] rst_history = '1;
  logic [7:0] ring_rst_history = '1;
  wire core_reset_on = rst_history[3:1] != 3'b111;
  wire ring_reset_on = ring_rst_history[3:1] != 3'b111;
  wire core_reset_near = rst_history[4:0] != 5'h1F || !rst_n;
  wire ring_reset_near = ring_rst_history[6:0] != 7'h7F || !ring_rst_n;

  always @(posedge clk)
    rst_history <= {rst_history[6:0], rst_n};

  always @(posedge ring_clk)
    ring_rst_history <= {ring_rst_history[6:0], ring_rst_n};

  // Stream input driver. A test queues beats; the driver presents one at each
  // falling edge and keeps it until it moves. s_axis_tready comes from a
  // register, so its value at the falling edge is the one of the next rising edge.
  logic [129:0] stream_queue [$];
  logic stream_holding = 1'b0;
  logic stream_moves = 1'b0;
  int beats_queued = 0;
  int beats_sent = 0;
  int tiles_sent = 0;

  function automatic void queue_beat(logic last, logic [127:0] data, bit tile_end = 1'b0);
    stream_queue.push_back({tile_end, last, data});
    beats_queued++;
  endfunction

  task automatic drive_stream();
    logic [129:0] beat;
    forever begin
      @(negedge clk);
      if (stream_moves) begin
        stream_holding = 1'b0;
        beats_sent++;
        if (stream_queue.size() != 0) begin
          beat = stream_queue.pop_front();
          if (beat[129])
            tiles_sent++;
        end
      end
      if (!stream_holding) begin
        if (stream_queue.size() != 0 && !(in_gap_percent > 0 && random_below(100) < in_gap_percent)) begin
          beat = stream_queue[0];
          s_axis_tvalid = 1'b1;
          s_axis_tlast = beat[128];
          s_axis_tdata = beat[127:0];
          stream_holding = 1'b1;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = random32() % 2 == 1;
          s_axis_tdata = random128();
        end
      end
      stream_moves = stream_holding && s_axis_tready === 1'b1;
    end
  endtask

  // Drop what is queued and present the flush beat; only while s_axis_tready is surely 0
  function automatic void stream_flush();
    beats_queued -= stream_queue.size();
    stream_queue.delete();
    stream_holding = 1'b0;
    stream_moves = 1'b0;
    queue_beat(1'b1, random128());
  endfunction

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && !stream_holding;
  endfunction

  task automatic wait_stream(string phase, int limit);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("%s: input stream still blocked after %0d cycles (%0d of %0d beats sent)",
                            phase, limit, beats_sent, beats_queued));
    end
  endtask

  // Stream input monitor
  longint last_transfer_cycle = 0;
  int transfers = 0;
  int beat_in_packet = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (checks_on)
        no_s_axis_transfer_in_reset: assert (!core_reset_on)
          else fail("s_axis: a beat moved while the core reset was asserted");
      last_transfer_cycle = clk_cycles;
      transfers++;
      if (trace && beat_in_packet == 0)
        $display("%11.3f ns  s_axis header %h dest %0d length %0d%s", $realtime, s_axis_tdata[127:96],
                 s_axis_tdata[17:16], s_axis_tdata[15:0], s_axis_tlast ? " tlast" : "");
      beat_in_packet = s_axis_tlast ? 0 : beat_in_packet + 1;
    end
  end

  // Output stream checker and m_axis_tready
  logic [64:0] expected_beats [$];
  longint tile_end_cycle [$];
  realtime tile_end_time [$];
  int beats_received = 0;
  int tiles_received = 0;
  int beat_in_tile = 0;
  longint tile_start_cycle = 0;
  logic m_stalled = 1'b0;
  logic [64:0] m_stalled_beat = '0;

  always @(posedge clk) begin
    if (checks_on && !core_reset_near && m_stalled)
      m_axis_holds_while_stalled: assert (m_axis_tvalid === 1'b1 && {m_axis_tlast, m_axis_tdata} === m_stalled_beat)
        else fail($sformatf("m_axis: beat %h changed to valid %b beat %h while m_axis_tready was 0",
                            m_stalled_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
    if (checks_on && core_reset_on)
      handshakes_low_in_reset: assert (s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0)
        else fail($sformatf("s_axis_tready %b, m_axis_tvalid %b while the core reset is asserted", s_axis_tready, m_axis_tvalid));
    if (checks_on)
      stream_controls_known: assert (!$isunknown({s_axis_tready, m_axis_tvalid}) && (m_axis_tvalid !== 1'b1 || !$isunknown(m_axis_tlast)))
        else fail("s_axis_tready, m_axis_tvalid or m_axis_tlast is unknown");
    m_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    m_stalled_beat = {m_axis_tlast, m_axis_tdata};

    if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      no_m_axis_transfer_in_reset: assert (!core_reset_on)
        else fail("m_axis: a beat moved while the core reset was asserted");
      if (expected_beats.size() == 0)
        fail($sformatf("unexpected output beat: tlast %b data %h", m_axis_tlast, m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tdata} !== expected_beats[0])
        fail($sformatf("output tile %0d beat %0d: got tlast %b data %h, expected tlast %b data %h",
                       tiles_received, beat_in_tile, m_axis_tlast, m_axis_tdata,
                       expected_beats[0][64], expected_beats[0][63:0]));
      if (expected_beats.size() != 0)
        void'(expected_beats.pop_front());
      if (beat_in_tile == 0)
        tile_start_cycle = clk_cycles;
      beats_received++;
      beat_in_tile++;
      if (m_axis_tlast === 1'b1) begin
        if (trace)
          $display("%11.3f ns  m_axis tile %0d ends after %0d beats", $realtime, tiles_received, beat_in_tile);
        tiles_received++;
        beat_in_tile = 0;
        tile_end_cycle.push_back(clk_cycles);
        tile_end_time.push_back($realtime);
        if (tiles_received == hold_after_tiles)
          out_hold = 1'b1;
      end
    end
    m_axis_tready <= checks_on && !out_hold && (out_ready_percent >= 100 || random_below(100) < out_ready_percent);
  end

  // Ring input decoder, two ring cycles of input, and read data as it comes back
  int ring_next_byte = 4;
  logic [7:0] ring_packet_node = '0;
  logic [7:0] ring_packet_op = '0;
  wire ring_read_byte = ring_in_valid && !ring_in_frame && ring_next_byte == 3
                        && ring_packet_node == NODE && ring_packet_op == OP_READ;
  wire [10:0] ring_in_all = {ring_read_byte, ring_in_valid, ring_in_frame, ring_in_data};
  logic [10:0] ring_in_before [2] = '{11'h0, 11'h0};
  wire [10:0] ring_in_sent = ring_in_before[1];
  logic [7:0] ring_read_value = '0;
  int ring_read_count = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid) begin
      if (ring_in_frame) begin
        ring_packet_node <= ring_in_data;
        ring_next_byte <= 1;
      end else if (ring_next_byte == 1) begin
        ring_packet_op <= ring_in_data;
        ring_next_byte <= 2;
      end else if (ring_next_byte < 4) begin
        ring_next_byte <= ring_next_byte + 1;
      end
    end
    ring_in_before[0] <= ring_in_all;
    ring_in_before[1] <= ring_in_before[0];
    if (ring_in_sent[10] && ring_out_valid === 1'b1) begin
      ring_read_value <= ring_out_data;
      ring_read_count <= ring_read_count + 1;
    end
  end

  // Ring port checks
  always @(posedge ring_clk) begin
    if (ring_checks_on && ring_reset_on)
      no_ring_output_in_reset: assert (ring_out_valid === 1'b0)
        else fail("ring_out_valid is not 0 while the ring reset is asserted");
    if (ring_checks_on && !ring_reset_near)
      ring_forwards_two_cycles: assert (ring_out_valid === ring_in_sent[9]
          && (!ring_in_sent[9]
              || (ring_out_frame === ring_in_sent[8]
                  && (ring_in_sent[10] ? !$isunknown(ring_out_data) : ring_out_data === ring_in_sent[7:0]))))
        else fail($sformatf("ring: out valid %b frame %b data %h, in two cycles earlier valid %b frame %b data %h",
                            ring_out_valid, ring_out_frame, ring_out_data,
                            ring_in_sent[9], ring_in_sent[8], ring_in_sent[7:0]));
  end

  // Case files
  logic [31:0] meta [0:4 * MAX_LAYERS];
  logic [7:0] cfg [0:6 * MAX_LAYERS - 1];
  logic [131:0] in_mem [0:IN_DEPTH - 1];
  logic [67:0] out_mem [0:OUT_DEPTH - 1];

  int layer_count = 0;
  int layer_table_beats [MAX_LAYERS];
  int layer_tile_beats [MAX_LAYERS];
  int layer_tiles [MAX_LAYERS];
  int layer_out_beats [MAX_LAYERS];
  int layer_in_first [MAX_LAYERS];
  int layer_out_first [MAX_LAYERS];
  int packet_first [MAX_LAYERS][MAX_PACKETS];
  int packet_count [MAX_LAYERS];

  function automatic int layer_width(int layer);
    return int'(cfg[6 * layer + 3]) + 1;
  endfunction

  function automatic int layer_height(int layer);
    return int'(cfg[6 * layer + 4]) + 1;
  endfunction

  function automatic int layer_cin(int layer);
    return 8 * (int'(cfg[6 * layer][1:0]) + 1);
  endfunction

  function automatic int layer_cout(int layer);
    return cfg[6 * layer + 2][0] ? 16 : 8;
  endfunction

  function automatic int packet_length(int layer, int packet);
    return int'(in_mem[packet_first[layer][packet]][15:0]);
  endfunction

  task automatic load_case(string name);
    string folder;
    int in_at;
    int out_at;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[i])
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "cfg.hex"}, cfg);
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_LAYERS)
      abort_run($sformatf("case %s: meta.hex is missing or gives %0d layers", name, meta[0]));
    layer_count = int'(meta[0]);
    in_at = 0;
    out_at = 0;
    /* verilator unroll_disable */
    for (int layer = 0; layer < layer_count; layer++) begin
      layer_table_beats[layer] = int'(meta[1 + 4 * layer]);
      layer_tile_beats[layer] = int'(meta[2 + 4 * layer]);
      layer_tiles[layer] = int'(meta[3 + 4 * layer]);
      layer_out_beats[layer] = int'(meta[4 + 4 * layer]);
      layer_in_first[layer] = in_at;
      layer_out_first[layer] = out_at;
      in_at += layer_table_beats[layer] + layer_tile_beats[layer];
      out_at += layer_out_beats[layer];
      if (in_at > IN_DEPTH || out_at > OUT_DEPTH)
        abort_run($sformatf("case %s is larger than the bench's storage", name));
      index_packets(name, layer);
    end
    note($sformatf("case %s: %0d layer(s), %0d input beats, %0d output beats", name, layer_count, in_at, out_at));
  endtask

  // Find the packets of a layer and hold the case files to the interface
  task automatic index_packets(string name, int layer);
    int at;
    int stop;
    int packet;
    int length;
    int width;
    int height;
    int beats_per_pixel;
    int tile_beats;
    at = layer_in_first[layer];
    stop = at + layer_table_beats[layer] + layer_tile_beats[layer];
    packet = 0;
    while (at < stop && packet < MAX_PACKETS) begin
      length = int'(in_mem[at][15:0]);
      if (in_mem[at][127:96] !== MARKER || in_mem[at][128] !== 1'b0 || length == 0 || length > 256
          || at + length >= stop || in_mem[at + length][128] !== 1'b1)
        abort_run($sformatf("case %s: beat %0d is not a good packet header", name, at));
      packet_first[layer][packet] = at;
      packet++;
      at += length + 1;
    end
    packet_count[layer] = packet;
    for (int p = 0; p < packet; p++) begin
      if (int'(in_mem[packet_first[layer][p]][17:16]) != (p < 3 ? p + 1 : DEST_TILE))
        abort_run($sformatf("case %s: packet %0d of layer %0d has the wrong destination", name, p, layer));
    end
    width = layer_width(layer);
    height = layer_height(layer);
    beats_per_pixel = (layer_cin(layer) + 15) / 16;
    tile_beats = 0;
    for (int y = 0; y < height; y += 8)
      for (int x = 0; x < width; x += 8)
        tile_beats += 1 + ((width - x > 8 ? 8 : width - x) + 2) * ((height - y > 8 ? 8 : height - y) + 2) * beats_per_pixel;
    if (packet != 3 + layer_tiles[layer] || layer_tiles[layer] != ((width + 7) / 8) * ((height + 7) / 8)
        || layer_tile_beats[layer] != tile_beats
        || layer_table_beats[layer] != packet_first[layer][3] - layer_in_first[layer]
        || layer_out_beats[layer] != width * height * layer_cout(layer) / 8)
      abort_run($sformatf("case %s: layer %0d disagrees with its configuration (%0d packets, %0d tiles, %0d tile beats, %0d output beats)",
                          name, layer, packet, layer_tiles[layer], layer_tile_beats[layer], layer_out_beats[layer]));
  endtask

  // Queue packets of the case. Loops that queue beats or repeat ring accesses
  // carry unroll_disable, because Verilator otherwise copies every iteration
  // into the test sequence and the bench then takes minutes to compile.
  function automatic void queue_beats(int first, int count, bit tile = 1'b0);
    /* verilator unroll_disable */
    for (int i = first; i < first + count; i++)
      queue_beat(in_mem[i][128], in_mem[i][127:0], tile && i == first + count - 1);
  endfunction

  function automatic void queue_packet(int layer, int packet);
    queue_beats(packet_first[layer][packet], packet_length(layer, packet) + 1, packet >= 3);
  endfunction

  function automatic void queue_packets(int layer, int first_packet, int last_packet);
    /* verilator unroll_disable */
    for (int p = first_packet; p <= last_packet; p++)
      queue_packet(layer, p);
  endfunction

  function automatic void queue_layer(int layer);
    queue_packets(layer, 0, packet_count[layer] - 1);
  endfunction

  function automatic logic [127:0] header(int dest, int length);
    return {MARKER, random32(), random32(), 14'(random32()), 2'(dest), 16'(length)};
  endfunction

  function automatic void queue_junk(int count, bit last_tlast);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      queue_beat(last_tlast && i == count - 1, random128());
  endfunction

  function automatic void queue_generated(int dest, int length, bit zero);
    queue_beat(1'b0, header(dest, length));
    /* verilator unroll_disable */
    for (int i = 0; i < length; i++)
      queue_beat(i == length - 1, zero ? 128'h0 : random128(), dest == DEST_TILE && i == length - 1);
  endfunction

  // Output expectations
  function automatic void expect_layer(int layer);
    /* verilator unroll_disable */
    for (int i = layer_out_first[layer]; i < layer_out_first[layer] + layer_out_beats[layer]; i++)
      expected_beats.push_back(out_mem[i][64:0]);
  endfunction

  task automatic wait_outputs(string phase, int limit);
    int waited;
    waited = 0;
    while (expected_beats.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("%s: %0d expected output beats still missing after %0d cycles", phase, expected_beats.size(), limit));
    end
    note($sformatf("%s: all output beats received (%0d tiles so far)", phase, tiles_received));
  endtask

  task automatic expect_no_output(string phase, int cycles);
    int earlier;
    earlier = beats_received;
    repeat (cycles) @(posedge clk);
    if (beats_received != earlier)
      fail($sformatf("%s: %0d output beats appeared", phase, beats_received - earlier));
  endtask

  // Ring controller. Bytes change at falling edges of ring_clk.
  logic ring_taken = 1'b0;

  task automatic ring_acquire();
    while (ring_taken)
      @(posedge ring_clk);
    ring_taken = 1'b1;
  endtask

  task automatic ring_release();
    ring_taken = 1'b0;
  endtask

  task automatic ring_cycle(logic valid, logic frame, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_frame = valid ? frame : 1'b0;
    ring_in_data = valid ? data : 8'(random32());
  endtask

  // Ring requests are served by one process, which sends each as a packet
  // with random gaps between its bytes and now and then a packet for another
  // node first, which must pass unchanged.
  logic ring_request = 1'b0;
  logic [7:0] request_op = '0;
  logic [7:0] request_addr = '0;
  logic [7:0] request_data = '0;
  logic [7:0] request_value = '0;

  task automatic serve_ring();
    logic [7:0] bytes [4];
    int count;
    forever begin
      @(negedge ring_clk);
      if (ring_request) begin
        for (int packet = random_below(4) == 0 ? 0 : 1; packet < 2; packet++) begin
          if (packet == 0) begin
            bytes = '{8'(random32()), 8'(1 + random_below(4)), 8'(random32()), 8'(random32())};
            if (bytes[0] == NODE)
              bytes[0] = 8'h21;
          end else begin
            bytes = '{NODE, request_op, request_addr, request_data};
          end
          count = ring_read_count;
          for (int i = 0; i < 4; i++) begin
            if (random_below(4) == 0)
              repeat (1 + random_below(2))
                ring_cycle(1'b0, 1'b0, 8'h00);
            ring_cycle(1'b1, i == 0, bytes[i]);
          end
          ring_cycle(1'b0, 1'b0, 8'h00);
        end
        request_value = '0;
        if (request_op == OP_READ) begin
          repeat (2) @(negedge ring_clk);
          if (ring_read_count != count + 1)
            fail($sformatf("ring read of 0x%02h did not come back", request_addr));
          request_value = ring_read_value;
          if ($isunknown(request_value))
            fail($sformatf("ring read of 0x%02h returned %b", request_addr, request_value));
        end
        if (trace)
          $display("%11.3f ns  ring op 0x%02h addr 0x%02h data 0x%02h, read 0x%02h", $realtime,
                   request_op, request_addr, request_data, request_value);
        ring_request = 1'b0;
      end
    end
  endtask

  task automatic ring_access(logic [7:0] op, logic [7:0] addr, logic [7:0] data, output logic [7:0] value);
    ring_acquire();
    request_op = op;
    request_addr = addr;
    request_data = data;
    ring_request = 1'b1;
    while (ring_request)
      @(posedge ring_clk);
    value = request_value;
    ring_release();
  endtask

  task automatic ring_write(logic [7:0] addr, logic [7:0] data);
    logic [7:0] unused;
    ring_access(OP_WRITE, addr, data, unused);
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [7:0] value);
    ring_access(OP_READ, addr, 8'(random32()), value);
  endtask

  task automatic ring_commit();
    logic [7:0] unused;
    ring_access(OP_COMMIT, 8'(random32()), 8'(random32()), unused);
  endtask

  task automatic configure(int layer);
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++)
      ring_write(8'(r), cfg[6 * layer + r]);
  endtask

  task automatic check_configuration(int layer, string phase);
    logic [7:0] value;
    logic [7:0] masks [6];
    masks = '{8'h03, 8'h7F, 8'h01, 8'hFF, 8'hFF, 8'h01};
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++) begin
      ring_read(8'(r), value);
      if (value !== (cfg[6 * layer + r] & masks[r]))
        fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", phase, r, value, cfg[6 * layer + r] & masks[r]));
    end
  endtask

  // Read a register until it shows the value, because status arrives as a snapshot
  task automatic expect_register(string phase, logic [7:0] addr, logic [7:0] expected, int attempts = 8);
    logic [7:0] value;
    /* verilator unroll_disable */
    for (int i = 0; i < attempts; i++) begin
      ring_read(addr, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", phase, addr, value, expected));
  endtask

  task automatic wait_status(string phase, logic [7:0] mask, logic [7:0] expected, int attempts);
    logic [7:0] value;
    /* verilator unroll_disable */
    for (int i = 0; i < attempts; i++) begin
      ring_read(REG_STATUS, value);
      if ((value & mask) === expected)
        return;
    end
    abort_run($sformatf("%s: STATUS stayed 0x%02h, waiting for 0x%02h under mask 0x%02h", phase, value, expected, mask));
  endtask

  // The interface lists the TABLES bits as expansion, depthwise, projection
  // without saying which end is bit 0. The first read with the expansion
  // table loaded decides, and every later check holds to it.
  logic [7:0] expand_loaded = 8'h00;

  task automatic learn_expand_bit(string phase, logic [7:0] others);
    logic [7:0] value;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      ring_read(REG_TABLES, value);
      if (value === (8'h01 | others) || value === (8'h04 | others))
        break;
    end
    if (value !== (8'h01 | others) && value !== (8'h04 | others))
      fail($sformatf("%s: TABLES reads 0x%02h, expected the expansion bit with 0x%02h", phase, value, others));
    else if (expand_loaded != 8'h00 && (value & 8'h05) != expand_loaded)
      fail($sformatf("%s: TABLES reads 0x%02h, but the expansion bit was 0x%02h before", phase, value, expand_loaded));
    else
      expand_loaded = value & 8'h05;
  endtask

  task automatic read_tile_count(output int count);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(REG_TILES_LO, low);
    if (random_below(2) == 1)
      repeat (random_below(12)) @(posedge ring_clk);
    ring_read(REG_TILES_HI, high);
    count = int'({high, low});
  endtask

  task automatic expect_counts(string phase, int tiles, int layers);
    int count;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      read_tile_count(count);
      if (count == tiles)
        break;
    end
    if (count != tiles)
      fail($sformatf("%s: TILES_HI/LO read %0d, expected %0d", phase, count, tiles));
    expect_register({phase, ": LAYERS"}, REG_LAYERS, 8'(layers));
  endtask

  // Core reset with the pin changing in mid-cycle. Edge 0 is the first rising
  // edge after the pin rises, and the reset releases at edge 3, so the flush
  // beat must move at edge 4.
  task automatic take_flush(longint rise_cycle);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      @(posedge clk);
      waited++;
      if (waited == 1000)
        abort_run("the flush beat did not move within 1000 cycles of the core reset's release");
    end
    if (last_transfer_cycle - rise_cycle != 4)
      fail($sformatf("the flush beat moved at edge %0d after rst_n rose, not in the first cycle out of reset (edge 4)",
                     last_transfer_cycle - rise_cycle));
  endtask

  task automatic core_reset(int low_cycles, string phase);
    longint rise_cycle;
    note($sformatf("%s: rst_n low for %0d cycles", phase, low_cycles));
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    fork
      begin
        // drop the stream and the expected beats once both ports are surely blocked
        repeat (3) @(posedge clk);
        #(period_ns * 0.6);
        stream_flush();
        expected_beats.delete();
        beat_in_tile = 0;
      end
      begin
        repeat (low_cycles) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        rise_cycle = clk_cycles;
      end
    join
    take_flush(rise_cycle);
    note($sformatf("%s: flush beat taken after the reset", phase));
  endtask

  // Power-up: both resets low from time 0, the flush beat waiting
  task automatic start_up();
    longint rise_cycle;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    stream_flush();
    repeat (4) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    #3.1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    rise_cycle = clk_cycles;
    take_flush(rise_cycle);
    note("out of reset, flush beat taken");
  endtask

  task automatic final_checks(string phase, int tiles, int layers, logic [7:0] status, logic [7:0] tables);
    wait_stream(phase, 20000);
    expect_no_output({phase, ": after the last tile"}, 300);
    expect_register({phase, ": STATUS"}, REG_STATUS, status);
    expect_register({phase, ": TABLES"}, REG_TABLES, tables);
    expect_counts(phase, tiles, layers);
  endtask

  // Single layers, both streams free or stalled
  task automatic test_plain(string name);
    int tiles;
    load_case(name);
    start_up();
    expect_register("STATUS after reset", REG_STATUS, 8'h00, 1);
    tiles = 0;
    /* verilator unroll_disable */
    for (int layer = 0; layer < layer_count; layer++) begin
      expect_layer(layer);
      queue_layer(layer);
      tiles += layer_tiles[layer];
    end
    note("configure and commit over the ring; tables and tiles on s_axis");
    /* verilator unroll_disable */
    for (int layer = 0; layer < layer_count; layer++) begin
      configure(layer);
      ring_commit();
      if (layer + 1 < layer_count)
        wait_status("layer switch", COMMIT_PENDING, 8'h00, 2000);
    end
    wait_outputs(name, 400000);
    final_checks(name, tiles, layer_count, LAYER_VALID, 8'h00);
  endtask

  task automatic test_workload();
    longint longest;
    test_plain("workload");
    if (tile_end_cycle.size() != 6)
      fail($sformatf("workload: %0d tiles ended, expected 6", tile_end_cycle.size()));
    longest = 0;
    for (int t = 1; t < tile_end_cycle.size(); t++) begin
      note($sformatf("tile %0d ended %0d cycles after tile %0d", t, tile_end_cycle[t] - tile_end_cycle[t - 1], t - 1));
      if (tile_end_cycle[t] - tile_end_cycle[t - 1] > longest)
        longest = tile_end_cycle[t] - tile_end_cycle[t - 1];
    end
    $display("FIGURE tile_cycles %0d", longest);
    $display("FIGURE slice_width %0d", SLICE_WIDTH);
  endtask

  // Two layers: both layers' tables back to back, the second commit during the first layer
  task automatic test_partial();
    load_case("partial");
    if (layer_count != 2)
      abort_run("partial: the case must have two layers");
    start_up();
    expect_layer(0);
    expect_layer(1);
    note("layer 0 and layer 1 tables back to back; layer 0 configured and committed");
    queue_packets(0, 0, 2);
    queue_packets(1, 0, 2);
    configure(0);
    ring_commit();
    note("layer 1 configuration written to the staging registers");
    configure(1);
    wait_status("layer 0 switch", BUSY | COMMIT_PENDING, BUSY, 2000);
    note("layer 0 running without tiles; commit layer 1");
    ring_commit();
    expect_register("second commit while layer 0 runs", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING, 4);
    wait_stream("layer 1 tables", 20000);
    note("layer 1 tables loaded; layer 0 has not finished, so no switch");
    expect_register("layer 1 tables loaded", REG_TABLES, ALL_LOADED);
    expect_no_output("layer 0 without tiles", 500);
    expect_register("layer 0 still running", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING, 2);
    note("tiles of both layers back to back");
    queue_packets(0, 3, packet_count[0] - 1);
    queue_packets(1, 3, packet_count[1] - 1);
    wait_outputs("partial", 400000);
    final_checks("partial", layer_tiles[0] + layer_tiles[1], 2, LAYER_VALID, 8'h00);
  endtask

  // Bad packets among good ones
  task automatic test_stream_errors();
    int first;
    int length;
    logic [127:0] bad;
    load_case("small");
    start_up();
    expect_register("STATUS after the flush beat", REG_STATUS, 8'h00, 2);

    note("error on a tlast beat: length 10 with tlast on payload beat 8, the expansion table right after");
    queue_beat(1'b0, header(DEST_EXPAND, 10));
    queue_junk(9, 1'b1);
    queue_packet(0, 0);
    wait_stream("tlast error", 2000);
    learn_expand_bit("expansion table after the tlast error", 8'h00);
    expect_register("stream_error after the tlast error", REG_STATUS, STREAM_ERROR);

    note("bad marker, then a truncated depthwise table, then the table in full");
    bad = header(DEST_DEPTHWISE, 3);
    bad[127:96] = MARKER ^ 32'h0000_0100;
    queue_beat(1'b0, bad);
    queue_beat(1'b0, header(DEST_TILE, 2));
    queue_junk(2, 1'b1);
    first = packet_first[0][1];
    length = packet_length(0, 1);
    queue_beats(first, length / 2);
    queue_beat(1'b1, in_mem[first + length / 2][127:0]);
    wait_stream("truncated depthwise table", 2000);
    expect_register("truncated depthwise table is not loaded", REG_TABLES, expand_loaded);
    queue_packet(0, 1);
    wait_stream("depthwise table", 2000);
    expect_register("depthwise table", REG_TABLES, expand_loaded | DEPTHWISE_LOADED);

    note("header with tlast, tlast missing on the last beat, lengths 0 and 257, then the projection table");
    queue_beat(1'b1, header(DEST_PROJECT, packet_length(0, 2)));
    first = packet_first[0][2];
    length = packet_length(0, 2);
    queue_beat(1'b0, {in_mem[first][127:16], 16'(length - 3)});
    queue_beats(first + 1, length);
    queue_beat(1'b0, header(DEST_PROJECT, 0));
    queue_junk(2, 1'b1);
    queue_beat(1'b0, header(DEST_TILE, 257));
    queue_junk(3, 1'b1);
    wait_stream("bad projection packets", 2000);
    expect_register("projection table after errors", REG_TABLES, expand_loaded | DEPTHWISE_LOADED);
    queue_packet(0, 2);
    wait_stream("projection table", 2000);
    expect_register("all tables", REG_TABLES, ALL_LOADED);
    expect_register("no layer before the commit", REG_STATUS, STREAM_ERROR, 2);

    note("commit; tiles among bad packets");
    expect_layer(0);
    configure(0);
    ring_commit();

    // tile 0 without tlast on its last beat, a bad marker, tile 0 in full
    first = packet_first[0][3];
    length = packet_length(0, 3);
    queue_beats(first, length);
    queue_beat(1'b0, in_mem[first + length][127:0]);
    queue_junk(2, 1'b1);
    queue_beat(1'b0, bad);
    queue_junk(3, 1'b1);
    queue_packet(0, 3);

    // tile 1 truncated, then in full
    first = packet_first[0][4];
    queue_beats(first, 41);
    queue_beat(1'b1, in_mem[first + 41][127:0]);
    queue_packet(0, 4);

    wait_outputs("stream_errors", 200000);
    final_checks("stream_errors", layer_tiles[0], 1, LAYER_VALID | STREAM_ERROR, 8'h00);
  endtask

  // Core reset alone
  task automatic reset_state_checks(string phase);
    expect_register({phase, ": STATUS"}, REG_STATUS, 8'h00);
    expect_register({phase, ": TABLES"}, REG_TABLES, 8'h00);
    expect_counts(phase, 0, 0);
    check_configuration(0, {phase, ": staging registers"});
  endtask

  task automatic test_core_reset();
    logic [7:0] value;
    int half;
    load_case("small");
    start_up();

    // mid-packet with a commit pending, one commit so far
    configure(0);
    ring_commit();
    expect_register("first commit", REG_STATUS, COMMIT_PENDING, 2);
    queue_packets(0, 0, 2);
    half = beats_sent + packet_length(0, 0) + packet_length(0, 1) + 2 + packet_length(0, 2) / 2;
    while (beats_sent < half)
      @(posedge clk);
    fork
      core_reset(150, "reset in the projection table, commit pending");
      begin
        repeat (3) @(posedge ring_clk);
        ring_read(REG_STATUS, value);
        ring_read(REG_TABLES, value);
      end
    join
    reset_state_checks("after the first reset");

    // the flush beat was dropped without error and the packet after it is kept
    queue_packet(0, 0);
    wait_stream("expansion table after the first reset", 2000);
    learn_expand_bit("first packet after the flush beat", 8'h00);
    expect_register("no error from the flush beat", REG_STATUS, 8'h00, 2);

    // tables alone must not start a layer on the cancelled commit
    queue_packets(0, 1, 2);
    wait_stream("tables after the first reset", 20000);
    expect_register("tables loaded, no commit", REG_TABLES, ALL_LOADED);
    expect_no_output("no commit after the first reset", 2500);
    expect_register("no commit after the first reset", REG_STATUS, 8'h00, 2);

    // mid-layer, two commits so far
    note("second commit, then a reset while the first tile leaves");
    expect_layer(0);
    ring_commit();
    queue_packets(0, 3, 4);
    while (beats_received < 40)
      @(posedge clk);
    core_reset(60, "reset in mid-layer after two commits");
    reset_state_checks("after the second reset");

    // short pulse while a commit is pending, three commits so far
    ring_commit();
    expect_register("third commit", REG_STATUS, COMMIT_PENDING, 2);
    core_reset(5, "short reset with the third commit pending");
    expect_register("after the short reset", REG_STATUS, 8'h00);
    queue_packets(0, 0, 2);
    wait_stream("tables after the short reset", 20000);
    expect_no_output("no commit after the short reset", 2500);
    expect_register("no commit after the short reset", REG_STATUS, 8'h00, 2);
    expect_register("tables after the short reset", REG_TABLES, ALL_LOADED);

    // the fourth commit runs the layer
    note("fourth commit and the tiles; the layer must come out right");
    expect_layer(0);
    ring_commit();
    queue_packets(0, 3, 4);
    wait_outputs("after the resets", 200000);
    final_checks("core_reset", layer_tiles[0], 1, LAYER_VALID, 8'h00);

    // commit_overrun outlives a core reset, the pending commit does not
    ring_commit();
    ring_commit();
    expect_register("two commits after the layer", REG_STATUS, LAYER_VALID | COMMIT_PENDING | COMMIT_OVERRUN, 2);
    core_reset(20, "reset with a commit pending and commit_overrun set");
    expect_register("after the last reset", REG_STATUS, COMMIT_OVERRUN);

    resets_before_tile_output();
  endtask

  // Core resets in each of the cycles before the first output beat of a tile,
  // while its last words pass through the output stage. The reset drops the
  // tile, so no beat of it may leave afterwards and the tile count stays 0.
  localparam int TILE_END_OFFSETS = 24;

  task automatic start_first_tile(string phase, output longint last_beat_cycle);
    int count;
    queue_packets(0, 0, 2);
    wait_stream({phase, ": tables"}, 2000);
    ring_commit();
    wait_status({phase, ": layer switch"}, BUSY, BUSY, 200);
    count = layer_width(0) < 8 ? layer_width(0) : 8;
    count *= layer_height(0) < 8 ? layer_height(0) : 8;
    count *= layer_cout(0) / 8;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      expected_beats.push_back(out_mem[layer_out_first[0] + i][64:0]);
    queue_packet(0, 3);
    wait_stream({phase, ": first tile"}, 2000);
    last_beat_cycle = last_transfer_cycle;
  endtask

  task automatic resets_before_tile_output();
    longint last_beat_cycle;
    longint latency;

    note("first tile alone, to time its output");
    start_first_tile("tile timing", last_beat_cycle);
    while (tile_start_cycle <= last_beat_cycle)
      @(posedge clk);
    latency = tile_start_cycle - last_beat_cycle;
    note($sformatf("the first output beat moved %0d cycles after the last input beat", latency));
    wait_outputs("first tile alone", 5000);
    core_reset(5, "reset after the first tile");

    /* verilator unroll_disable */
    for (int offset = 1; offset <= TILE_END_OFFSETS; offset++) begin
      start_first_tile("tile end", last_beat_cycle);
      while (clk_cycles < last_beat_cycle + latency - offset)
        @(posedge clk);
      core_reset(5, $sformatf("reset %0d cycles before the first output beat", offset));
      expect_no_output($sformatf("reset %0d cycles before the first output beat", offset), 200);
    end
    expect_counts("after the resets at the end of a tile", 0, 0);
  endtask

  // Ring reset with the pin changing 3.1 ns after a ring_clk edge. Edge 0 is
  // the first rising edge after the pin rises. sent[j] is the byte sampled at
  // edge j, and the output read after edge j carries the byte of edge j - 1.
  function automatic logic ring_output_matches(logic [9:0] expected);
    return ring_out_valid === expected[9] && (!expected[9] || {ring_out_frame, ring_out_data} === expected[8:0]);
  endfunction

  function automatic logic [9:0] filler_byte(int index);
    return {1'b1, index % 4 == 0, index % 4 == 0 ? 8'h21 : 8'(random32())};
  endfunction

  task automatic ring_reset_pin(int low_cycles, bit filler);
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    /* verilator unroll_disable */
    for (int c = 0; c < low_cycles; c++) begin
      if (filler)
        ring_cycle(1'b1, c % 4 == 0, c % 4 == 0 ? 8'h21 : 8'(random32()));
      else
        ring_cycle(1'b0, 1'b0, 8'h00);
    end
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int low_cycles, output int first_edge);
    logic [9:0] sent [0:15];
    int out_edge;
    ring_acquire();
    ring_reset_pin(low_cycles, 1'b1);
    sent[0] = filler_byte(low_cycles);
    ring_cycle(sent[0][9], sent[0][8], sent[0][7:0]);
    out_edge = -1;
    /* verilator unroll_disable */
    for (int j = 0; j < 14; j++) begin
      sent[j + 1] = j < 11 ? filler_byte(low_cycles + j + 1) : 10'b0;
      ring_cycle(sent[j + 1][9], sent[j + 1][8], sent[j + 1][7:0]);
      if (ring_out_valid === 1'b1 && out_edge < 0)
        out_edge = j;
      if (out_edge >= 0 && j >= 1 && !ring_output_matches(sent[j - 1]))
        fail($sformatf("ring: after the ring reset the byte of edge %0d came out as %b, sent %b", j - 1,
                       {ring_out_valid, ring_out_frame, ring_out_data}, sent[j - 1]));
    end
    first_edge = out_edge - 1;
    ring_release();
  endtask

  // Ring reset, then a write packet whose first byte arrives in the first cycle out of reset
  task automatic ring_reset_then_write(int low_cycles, int first_edge, logic [7:0] addr, logic [7:0] data);
    logic [9:0] sent [0:15];
    ring_acquire();
    ring_reset_pin(low_cycles, 1'b0);
    /* verilator unroll_disable */
    for (int j = 0; j < 16; j++)
      sent[j] = 10'b0;
    sent[first_edge] = {2'b11, NODE};
    sent[first_edge + 1] = {2'b10, OP_WRITE};
    sent[first_edge + 2] = {2'b10, addr};
    sent[first_edge + 3] = {2'b10, data};
    ring_cycle(sent[0][9], sent[0][8], sent[0][7:0]);
    /* verilator unroll_disable */
    for (int j = 0; j < 14; j++) begin
      ring_cycle(sent[j + 1][9], sent[j + 1][8], sent[j + 1][7:0]);
      if (j >= 1 && !ring_output_matches(sent[j - 1]))
        fail($sformatf("ring: the packet sent in the first cycle out of reset came out as %b after edge %0d, sent %b",
                       {ring_out_valid, ring_out_frame, ring_out_data}, j, sent[j - 1]));
    end
    ring_release();
  endtask

  // Ring reset alone
  task automatic check_ring_protocol();
    logic [7:0] value;
    logic [7:0] unused;

    // unmapped addresses read 0, read-only registers ignore writes
    expect_register("unmapped 0x06", 8'h06, 8'h00, 1);
    expect_register("unmapped 0x15", 8'h15, 8'h00, 1);
    expect_register("unmapped 0xFF", 8'hFF, 8'h00, 1);
    ring_write(8'h06, 8'h5A);
    expect_register("unmapped 0x06 after a write", 8'h06, 8'h00, 1);
    ring_read(REG_LAYERS, value);
    ring_write(REG_LAYERS, value + 8'h33);
    expect_register("LAYERS after a write", REG_LAYERS, value, 1);

    // other ops do nothing
    ring_access(8'h00, REG_CIN, 8'h02, unused);
    ring_access(8'h04, REG_CIN, 8'h02, unused);
    ring_access(8'hFF, REG_CIN, 8'h02, unused);
    expect_register("CIN after unknown ops", REG_CIN, 8'h00, 1);

    // writes land in order
    ring_write(REG_WIDTH, 8'h5A);
    ring_write(REG_WIDTH, 8'hA5);
    expect_register("WIDTH after two writes", REG_WIDTH, 8'hA5, 1);
    ring_write(REG_WIDTH, 8'h00);

    // a packet cut short by a new frame is dropped
    ring_acquire();
    ring_cycle(1'b1, 1'b1, NODE);
    ring_cycle(1'b1, 1'b0, OP_WRITE);
    ring_cycle(1'b1, 1'b0, REG_WIDTH);
    ring_cycle(1'b1, 1'b1, NODE);
    ring_cycle(1'b1, 1'b0, OP_WRITE);
    ring_cycle(1'b1, 1'b0, REG_HEIGHT);
    ring_cycle(1'b0, 1'b0, 8'h00);
    ring_cycle(1'b1, 1'b1, NODE);
    ring_cycle(1'b1, 1'b0, OP_READ);
    ring_cycle(1'b0, 1'b0, 8'h00);
    ring_release();
    expect_register("WIDTH after a cut packet", REG_WIDTH, 8'h00, 1);
    expect_register("HEIGHT after a cut packet", REG_HEIGHT, 8'h00, 1);
  endtask

  task automatic test_ring_reset();
    int first_edge;
    int unused_edge;
    load_case("small");
    start_up();
    expect_layer(0);

    // a second commit while the first is pending sets commit_overrun
    configure(0);
    ring_commit();
    ring_commit();
    expect_register("two commits", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 2);

    // hold the second tile back so that the layer still runs at the ring reset
    note("layer running on its first tile; staging registers overwritten and committed");
    queue_packets(0, 0, 3);
    wait_status("layer switch", BUSY | COMMIT_PENDING, BUSY, 2000);
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++)
      ring_write(8'(r), 8'hFF);
    ring_commit();
    expect_register("CIN read back", REG_CIN, 8'h03, 1);
    expect_register("CEXP read back", REG_CEXP, 8'h7F, 1);
    expect_register("COUT read back", REG_COUT, 8'h01, 1);
    expect_register("WIDTH read back", REG_WIDTH, 8'hFF, 1);
    expect_register("HEIGHT read back", REG_HEIGHT, 8'hFF, 1);
    expect_register("CONTROL read back", REG_CONTROL, 8'h01, 1);
    expect_register("commit during the layer", REG_STATUS, LAYER_VALID | BUSY | COMMIT_PENDING | COMMIT_OVERRUN, 4);

    note("ring reset in mid-layer, bytes arriving in every cycle");
    ring_reset(6, first_edge);
    if (first_edge != 4)
      fail($sformatf("ring: the first byte forwarded after the ring reset arrived at edge %0d after the rise, expected 4", first_edge));
    note($sformatf("ring forwards again from the byte of edge %0d after the rise", first_edge));
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++)
      expect_register("register after the ring reset", 8'(r), 8'h00, 1);
    expect_register("after the ring reset", REG_STATUS, LAYER_VALID | BUSY);
    check_ring_protocol();

    note("second tile; the layer must finish on its own configuration");
    wait_stream("first tile", 20000);
    queue_packet(0, 4);
    wait_outputs("layer across the ring reset", 200000);

    // the cancelled commit must not start a layer
    note("tables and tiles again without a commit");
    expect_layer(0);
    queue_layer(0);
    wait_stream("tables and tiles without a commit", 20000);
    expect_no_output("commit cancelled by the ring reset", 2500);
    expect_register("commit cancelled by the ring reset", REG_STATUS, LAYER_VALID);
    expect_register("tables waiting", REG_TABLES, ALL_LOADED);

    note("second ring reset; a write arrives in the first cycle out of reset");
    if (first_edge == 4)
      ring_reset_then_write(6, first_edge, REG_CIN, cfg[0]);
    else
      ring_reset(6, unused_edge);
    expect_register("write in the first cycle after the ring reset", REG_CIN, cfg[0], 1);
    configure(0);
    ring_commit();
    wait_outputs("layer after the second ring reset", 200000);
    final_checks("ring_reset", 2 * layer_tiles[0], 2, LAYER_VALID, 8'h00);
  endtask

  // Ring reset close to a layer switch. The last table beat completes the
  // switch condition while a commit waits, and the ring reset pin falls at a
  // set offset from that beat. The switch is decided at the edge where all
  // three conditions hold and takes place at the next edge. A ring reset that
  // reaches the core before the decision cancels the commit, and a decided
  // switch completes with the whole new configuration even when the ring reset
  // reaches the core in the cycle between the two edges. Either way the layer
  // that follows must come out right.
  int race_taken = 0;
  int race_cancelled = 0;

  // The pin falls at a falling edge of clk. Offset 0 puts it half a cycle
  // after the edge at which the last beat moves, offset n puts it n cycles later.
  task automatic race_once(int layer, int offset, output bit taken, output int distance);
    int last;
    int moved;
    longint beat_edge;
    longint fall_edge;
    logic [7:0] status;
    logic [7:0] tables;

    configure(layer);
    ring_commit();
    last = packet_first[layer][2] + packet_length(layer, 2);
    queue_beats(packet_first[layer][0], last - packet_first[layer][0]);
    wait_stream("tables but the last beat", 20000);
    expect_register("commit waits for the last table beat", REG_STATUS, LAYER_VALID | COMMIT_PENDING, 2);

    ring_acquire();
    moved = transfers;
    if (offset >= 0) begin
      queue_beat(in_mem[last][128], in_mem[last][127:0]);
      while (transfers == moved)
        @(negedge clk);
      repeat (offset) @(negedge clk);
      ring_rst_n = 1'b0;
      fall_edge = clk_cycles;
    end else begin
      // the beat is queued at a rising edge and moves one cycle later
      if (offset == -1) begin
        @(posedge clk);
        queue_beat(in_mem[last][128], in_mem[last][127:0]);
        @(negedge clk);
        ring_rst_n = 1'b0;
        fall_edge = clk_cycles;
      end else begin
        @(negedge clk);
        ring_rst_n = 1'b0;
        fall_edge = clk_cycles;
        repeat (-offset - 1) @(posedge clk);
        queue_beat(in_mem[last][128], in_mem[last][127:0]);
      end
      while (transfers == moved)
        @(negedge clk);
    end
    beat_edge = last_transfer_cycle + 1;
    repeat (4) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_release();

    // taken: the layer runs; cancelled: the core is unchanged and the tables wait
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      ring_read(REG_STATUS, status);
      if (status[4])
        break;
    end
    ring_read(REG_TABLES, tables);
    if (status === (LAYER_VALID | BUSY) && tables === 8'h00) begin
      taken = 1'b1;
      race_taken++;
    end else if (status === LAYER_VALID && tables === ALL_LOADED) begin
      taken = 1'b0;
      race_cancelled++;
      expect_no_output("cancelled switch", 200);
      configure(layer);
      ring_commit();
      wait_status("switch after the cancelled one", BUSY | COMMIT_PENDING, BUSY, 2000);
    end else begin
      abort_run($sformatf("switch race: STATUS 0x%02h and TABLES 0x%02h are neither the old layer nor the new one",
                          status, tables));
    end
    distance = int'(fall_edge - beat_edge);
    note($sformatf("layer %0d, offset %0d: the pin fell %0d cycles after the edge of the last table beat; switch %s",
                   layer, offset, distance, taken ? "taken" : "cancelled"));

    expect_layer(layer);
    queue_packets(layer, 3, packet_count[layer] - 1);
    wait_outputs("layer after the race", 200000);
  endtask

  // Run an offset whose outcome is known: late offsets switch, early ones cancel
  task automatic race_side(inout int layer, input int offset, input bit late, output int distance);
    bit taken;
    race_once(layer, offset, taken, distance);
    layer = 1 - layer;
    if (taken != late)
      fail($sformatf("switch race: the switch was %s at offset %0d, on the %s side of the change",
                     taken ? "taken" : "cancelled", offset, late ? "late" : "early"));
  endtask

  task automatic test_switch_race();
    int low;
    int high;
    int offset;
    int layer;
    int distance;
    int low_distance;
    int high_distance;
    bit taken;
    load_case("partial");
    if (layer_count != 2)
      abort_run("switch_race: the case must have two layers");
    start_up();

    note("first layer, so that the core holds a configuration");
    configure(0);
    ring_commit();
    expect_layer(0);
    queue_layer(0);
    wait_outputs("first layer", 200000);

    // Try both ends, halve the interval down to the offset at which the
    // outcome changes, then run both sides of it again. Across the change the
    // pin falls one cycle later on the taken side, so its ring reset reaches
    // the core at the decision edge itself and the switch must still complete.
    low = -12;
    high = 60;
    layer = 1;
    race_side(layer, low, 1'b0, distance);
    race_side(layer, high, 1'b1, distance);
    while (high - low > 1) begin
      offset = (low + high) / 2;
      race_once(layer, offset, taken, distance);
      layer = 1 - layer;
      if (taken)
        high = offset;
      else
        low = offset;
    end
    race_side(layer, low, 1'b0, low_distance);
    race_side(layer, high, 1'b1, high_distance);
    note($sformatf("switch race: the outcome changes between offsets %0d and %0d; %0d taken, %0d cancelled",
                   low, high, race_taken, race_cancelled));
    if (high_distance - low_distance != 1)
      fail($sformatf("switch race: the pin fell %0d and %0d cycles after the last table beat on the two sides of the change",
                     low_distance, high_distance));
    expect_register("after the races", REG_STATUS, LAYER_VALID);
  endtask

  // Commit rules
  task automatic test_commit_rules();
    int earlier;
    load_case("small");
    start_up();

    note("commit, then staging writes and a second commit while it is pending");
    configure(0);
    ring_commit();
    expect_register("first commit", REG_STATUS, COMMIT_PENDING, 2);
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++)
      ring_write(8'(r), 8'(random32()) | 8'h80);
    ring_commit();
    expect_register("second commit while pending", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 2);

    note("two tables and a pending commit: no switch");
    queue_packets(0, 0, 1);
    wait_stream("two tables", 2000);
    learn_expand_bit("two tables", DEPTHWISE_LOADED);
    expect_no_output("two tables", 300);
    expect_register("two tables, commit pending", REG_STATUS, COMMIT_PENDING | COMMIT_OVERRUN, 2);

    note("third table and the tiles: first layer on the committed values");
    expect_layer(0);
    queue_packets(0, 2, packet_count[0] - 1);
    wait_outputs("first layer", 200000);
    expect_register("after the first layer", REG_STATUS, LAYER_VALID | COMMIT_OVERRUN);

    // same configuration again, and a fourth table header that must wait
    note("same layer again without a commit");
    configure(0);
    expect_layer(0);
    queue_layer(0);
    queue_packet(0, 0);
    while (tiles_sent < 2 * layer_tiles[0])
      @(posedge clk);
    earlier = beats_sent;
    repeat (40) @(posedge clk);
    if (beats_sent != earlier + 1)
      fail($sformatf("fourth table packet: %0d beats taken after the tiles, expected its header alone", beats_sent - earlier));
    earlier = beats_sent;
    expect_no_output("layer without a commit", 3000);
    if (beats_sent != earlier)
      fail("fourth table packet: payload taken before the layer switch");
    expect_register("layer without a commit", REG_STATUS, LAYER_VALID | COMMIT_OVERRUN, 2);
    expect_register("tables waiting", REG_TABLES, ALL_LOADED);
    expect_register("layers so far", REG_LAYERS, 8'h01);

    note("commit; the second layer runs and the fourth table is taken");
    ring_commit();
    wait_outputs("second layer", 200000);
    wait_stream("fourth table packet", 20000);
    final_checks("commit_rules", 2 * layer_tiles[0], 2, LAYER_VALID | COMMIT_OVERRUN, expand_loaded);
  endtask

  // Status polling over 288 tiles with all-zero tables
  int layers_committed = 0;
  int last_tile_count = 0;
  int last_layer_count = 0;

  function automatic void queue_cheap_layer(bit tables);
    if (tables) begin
      queue_generated(DEST_EXPAND, 1, 1'b1);
      queue_generated(DEST_DEPTHWISE, 2, 1'b1);
      queue_generated(DEST_PROJECT, 144, 1'b1);
    end
    /* verilator unroll_disable */
    for (int t = 0; t < CHEAP_TILES; t++)
      queue_generated(DEST_TILE, CHEAP_TILE_BEATS, 1'b0);
  endfunction

  function automatic int tiles_received_before(realtime limit);
    int count;
    count = 0;
    foreach (tile_end_time[i])
      if (tile_end_time[i] < limit)
        count++;
    return count;
  endfunction

  task automatic poll_status_once();
    logic [7:0] status;
    logic [7:0] value;
    int count;
    realtime started;
    started = $realtime;
    ring_read(REG_STATUS, status);
    if ((status & (STREAM_ERROR | COMMIT_OVERRUN | LAYER_VALID | 8'hE0)) !== LAYER_VALID)
      fail($sformatf("status polling: STATUS reads 0x%02h", status));
    if ((status & COMMIT_PENDING) == 0 && layers_committed < CHEAP_LAYERS) begin
      ring_commit();
      layers_committed++;
    end
    read_tile_count(count);
    if (count < last_tile_count || count > tiles_sent || count < tiles_received_before(started - 200.0))
      fail($sformatf("status polling: tile count %0d (last read %0d, %0d tiles sent, %0d received)",
                     count, last_tile_count, tiles_sent, tiles_received));
    last_tile_count = count;
    ring_read(REG_LAYERS, value);
    if (int'(value) < last_layer_count || int'(value) > layers_committed
        || int'(value) < tiles_received_before(started - 200.0) / CHEAP_TILES)
      fail($sformatf("status polling: LAYERS reads %0d (last read %0d, %0d committed)", value, last_layer_count, layers_committed));
    last_layer_count = int'(value);
    ring_read(REG_TABLES, value);
    if (value[7:3] != 0)
      fail($sformatf("status polling: TABLES reads 0x%02h", value));
  endtask

  task automatic read_settled_count(output int count);
    int previous;
    previous = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      read_tile_count(count);
      if (count == previous)
        return;
      previous = count;
      repeat (20) @(posedge ring_clk);
    end
    fail("status polling: the tile count did not settle while the output was held");
  endtask

  task automatic test_status();
    int held;
    int slack;
    int count;
    int total;
    total = CHEAP_LAYERS * CHEAP_TILES;
    start_up();

    note("registers at their reset values");
    expect_register("STATUS after reset", REG_STATUS, 8'h00, 1);
    expect_register("TABLES after reset", REG_TABLES, 8'h00, 1);
    expect_counts("after reset", 0, 0);
    /* verilator unroll_disable */
    for (int r = 0; r < 6; r++)
      expect_register("staging register after reset", 8'(r), 8'h00, 1);

    // Cin 8, Cexp 1, Cout 8, residual off: all-zero tables give all-zero outputs
    ring_write(REG_WIDTH, 8'(CHEAP_WIDTH - 1));
    ring_write(REG_HEIGHT, 8'(CHEAP_HEIGHT - 1));
    /* verilator unroll_disable */
    for (int t = 0; t < total; t++)
      for (int b = 0; b < CHEAP_OUT_BEATS; b++)
        expected_beats.push_back({b == CHEAP_OUT_BEATS - 1, 64'h0});

    note("TABLES as each table arrives");
    queue_generated(DEST_EXPAND, 1, 1'b1);
    wait_stream("expansion table", 2000);
    learn_expand_bit("expansion table alone", 8'h00);
    queue_generated(DEST_DEPTHWISE, 2, 1'b1);
    wait_stream("depthwise table", 2000);
    expect_register("TABLES with two tables", REG_TABLES, expand_loaded | DEPTHWISE_LOADED);
    queue_generated(DEST_PROJECT, 144, 1'b1);
    wait_stream("projection table", 2000);
    expect_register("TABLES with three tables", REG_TABLES, ALL_LOADED);
    expect_register("STATUS before the commit", REG_STATUS, 8'h00, 2);

    note("commit; polling STATUS, TILES and LAYERS through nine layers");
    ring_commit();
    layers_committed = 1;
    wait_status("first layer switch", BUSY | COMMIT_PENDING | LAYER_VALID, BUSY | LAYER_VALID, 100);
    expect_register("TABLES after the switch", REG_TABLES, 8'h00);
    queue_cheap_layer(1'b0);
    /* verilator unroll_disable */
    for (int layer = 1; layer < CHEAP_LAYERS; layer++)
      queue_cheap_layer(1'b1);

    // hold the output to learn how many tiles finish beyond those sent out
    hold_after_tiles = 100;
    while (!out_hold)
      poll_status_once();
    repeat (3000) @(posedge clk);
    read_settled_count(held);
    slack = held - 100;
    note($sformatf("output held after 100 tiles; the core finished %0d", held));
    if (slack < 0 || slack > 8)
      fail($sformatf("status polling: %0d tiles finished with 100 sent out", held));

    // hold again so that the count stops at 0x0FF, then read it low byte first across the carry
    hold_after_tiles = 255 - slack;
    out_hold = 1'b0;
    while (!out_hold)
      poll_status_once();
    repeat (3000) @(posedge clk);
    read_settled_count(held);
    note($sformatf("output held again; the count stands at 0x%03h", held));
    if (held != 255)
      fail($sformatf("status polling: the count stopped at %0d, not at 255", held));
    out_hold = 1'b0;
    while (tiles_received < 258)
      @(posedge clk);
    repeat (30) @(posedge ring_clk);
    expect_register("TILES_HI after the carry, before a new TILES_LO read", REG_TILES_HI, 8'h00, 1);
    read_tile_count(count);
    note($sformatf("count read low byte first after the carry: 0x%03h", count));
    if (count < 258 || count > tiles_sent)
      fail($sformatf("status polling: count 0x%03h after the carry", count));
    last_tile_count = count;

    while (tiles_received < total)
      poll_status_once();
    wait_outputs("status", 100000);
    final_checks("status", total, CHEAP_LAYERS, LAYER_VALID, 8'h00);
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "small";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, clk period %0.3f ns, slice width %0d", test_name, seed, period_ns, SLICE_WIDTH);

    case (test_name)
      "workload": run_limit_ns = 200000.0;
      "no_residual": run_limit_ns = 250000.0;
      "status": run_limit_ns = 300000.0;
      default: run_limit_ns = 150000.0;
    endcase

    fork
      drive_clk();
      drive_ring_clk();
      drive_stream();
      serve_ring();
      begin
        #(run_limit_ns);
        abort_run($sformatf("watchdog: the run did not end within %0.0f ns; stuck after \"%s\" with %0d beats sent, %0d received",
                            run_limit_ns, phase, beats_sent, beats_received));
      end
      begin
        case (test_name)
          "workload": test_workload();
          "no_residual": test_plain("no_residual");
          "edges": test_plain("edges");
          "partial": test_partial();
          "stalls": begin
            in_gap_percent = 30;
            out_ready_percent = 40;
            test_plain(case_name);
          end
          "stream_errors": test_stream_errors();
          "core_reset": test_core_reset();
          "ring_reset": test_ring_reset();
          "switch_race": test_switch_race();
          "status": test_status();
          "commit_rules": test_commit_rules();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      end
    join_none
  end

endmodule
