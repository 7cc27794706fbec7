// Configuration ring node

module npu_ring
  import npu_pkg::*;
(
  // Ring domain
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       core_reset_in_ring,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic       ring_out_frame,

  // Core domain
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_reset_in_core,
  input  logic        cfg_take,
  output logic        cfg_pending,
  output logic [1:0]  cfg_cin_groups,
  output logic [6:0]  cfg_cexp_m1,
  output logic        cfg_cout16,
  output logic [7:0]  cfg_width_m1,
  output logic [7:0]  cfg_height_m1,
  output logic        cfg_residual,

  // Core status
  input  logic        stat_busy,
  input  logic        stat_stream_error,
  input  logic [2:0]  stat_tables_loaded,
  input  logic [15:0] stat_tile_count,
  input  logic [7:0]  stat_layer_count
);

  // Configuration fields, as packed in the staging, committed and core copies
  typedef struct packed {
    logic [1:0] cin_groups;
    logic [6:0] cexp_m1;
    logic       cout16;
    logic [7:0] width_m1;
    logic [7:0] height_m1;
    logic       residual;
  } config_t;

  // Core values that reach the ring together
  typedef struct packed {
    logic        busy;
    logic        stream_error;
    logic        layer_valid;
    logic [2:0]  tables_loaded;
    logic [15:0] tile_count;
    logic [7:0]  layer_count;
  } status_t;

  // Ring domain registers
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_frame;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_frame;

  logic       packet_active;
  logic [1:0] byte_index;
  logic       node_match;
  logic       op_write;
  logic       op_read;
  logic       op_commit;
  logic [7:0] register_addr;
  logic       packet_end;
  logic [7:0] read_value;

  config_t    staging;
  config_t    committed;
  logic       commit_pending;
  logic       commit_overrun;
  logic       request;
  logic       acknowledge_in_ring;

  status_t    status_copy;
  logic [7:0] tiles_high_frozen;
  logic       status_request_in_ring;
  logic       status_acknowledge;

  // Core domain registers
  config_t    core_config;
  logic       core_config_valid;
  logic       acknowledge;
  logic       armed;
  logic       request_in_core;
  logic       ring_reset_seen;
  logic       ring_reset_seen_high;
  logic       ring_reset_outstanding;
  logic       core_reset_seen;
  logic       core_reset_seen_high;
  logic       core_reset_outstanding;

  status_t    snapshot;
  logic       status_request;
  logic       status_acknowledge_in_core;

  // Take every byte, then forward it one cycle later
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    if (ring_reset) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= (packet_end && node_match && op_read) ? read_value : in_data;
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_frame <= in_frame;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid & ~ring_reset;
  assign ring_out_frame = out_frame;

  // Follow the four bytes of a packet
  assign packet_end = in_valid && !in_frame && packet_active && byte_index == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_active <= 1'b0;
    end else if (in_valid && in_frame) begin
      packet_active <= 1'b1;
    end else if (packet_end) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && in_frame) begin
      byte_index <= 2'd1;
      node_match <= in_data == RING_NODE_ADDR;
    end else if (in_valid && packet_active) begin
      byte_index <= byte_index + 2'd1;
      if (byte_index == 2'd1) begin
        op_write <= in_data == RING_OP_WRITE;
        op_read <= in_data == RING_OP_READ;
        op_commit <= in_data == RING_OP_COMMIT;
      end
      if (byte_index == 2'd2)
        register_addr <= in_data;
    end
  end

  // Register reads
  always_comb begin
    read_value = 8'h00;
    case (register_addr)
      REG_CIN:      read_value[1:0] = staging.cin_groups;
      REG_CEXP:     read_value[6:0] = staging.cexp_m1;
      REG_COUT:     read_value[0] = staging.cout16;
      REG_WIDTH:    read_value = staging.width_m1;
      REG_HEIGHT:   read_value = staging.height_m1;
      REG_CONTROL:  read_value[0] = staging.residual;
      REG_STATUS:   read_value[4:0] = {status_copy.layer_valid, commit_overrun, commit_pending,
                                       status_copy.stream_error, status_copy.busy};
      REG_TABLES:   read_value[2:0] = status_copy.tables_loaded;
      REG_TILES_LO: read_value = status_copy.tile_count[7:0];
      REG_TILES_HI: read_value = tiles_high_frozen;
      REG_LAYERS:   read_value = status_copy.layer_count;
      default:      read_value = 8'h00;
    endcase
  end

  // Staging writes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      staging <= '0;
    end else if (packet_end && node_match && op_write) begin
      case (register_addr)
        REG_CIN:     staging.cin_groups <= in_data[1:0];
        REG_CEXP:    staging.cexp_m1 <= in_data[6:0];
        REG_COUT:    staging.cout16 <= in_data[0];
        REG_WIDTH:   staging.width_m1 <= in_data;
        REG_HEIGHT:  staging.height_m1 <= in_data;
        REG_CONTROL: staging.residual <= in_data[0];
        default:     ;
      endcase
    end
  end

  // Freeze the high tile byte on a low byte read
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tiles_high_frozen <= 8'h00;
    end else if (packet_end && node_match && op_read && register_addr == REG_TILES_LO) begin
      tiles_high_frozen <= status_copy.tile_count[15:8];
    end
  end

  // Commit, and request the core to take it. A reset of either domain
  // cancels the request. The committed copy itself has no reset, so that it
  // never changes while the core may still see an old request.
  always_ff @(posedge ring_clk) begin
    if (packet_end && node_match && op_commit && !commit_pending && !core_reset_in_ring)
      committed <= staging;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_overrun <= 1'b0;
    end else if (packet_end && node_match && op_commit && commit_pending) begin
      commit_overrun <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_reset_in_ring) begin
      commit_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (packet_end && node_match && op_commit)
        commit_pending <= 1'b1;
      if (request && acknowledge_in_ring) begin
        commit_pending <= 1'b0;
        request <= 1'b0;
      end else if (commit_pending && !request && !acknowledge_in_ring) begin
        request <= 1'b1;
      end
    end
  end

  npu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_in_core)
  );

  npu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_in_ring)
  );

  // Follow the ring's own reset, which asserts some ring cycles after the
  // core has seen the pin
  npu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  // Each reset of either domain leaves the core unarmed until the ring's own
  // copy of that reset has been seen asserted and then released. The ring
  // holds its request low throughout its copy, so a request that it raised
  // before cancelling has left the synchronizer by then, whereas at the first
  // sight of the copy a request raised at the same ring edge may still be a
  // cycle behind. This covers resets that end in the core before the ring has
  // acted on them, however short.
  always_ff @(posedge clk) begin
    if (ring_reset_in_core) begin
      ring_reset_outstanding <= 1'b1;
      ring_reset_seen_high <= ring_reset_seen;
    end else if (ring_reset_seen) begin
      ring_reset_seen_high <= 1'b1;
    end else if (ring_reset_seen_high) begin
      ring_reset_outstanding <= 1'b0;
      ring_reset_seen_high <= 1'b0;
    end
  end

  npu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_in_ring),
    .q   (core_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_outstanding <= 1'b1;
      core_reset_seen_high <= core_reset_seen;
    end else if (core_reset_seen) begin
      core_reset_seen_high <= 1'b1;
    end else if (core_reset_seen_high) begin
      core_reset_outstanding <= 1'b0;
      core_reset_seen_high <= 1'b0;
    end
  end

  // Arm the core side once it has seen the request low, so that a request
  // left over from before a reset of either domain, or raised for a commit
  // that the reset cancelled, is never taken.
  always_ff @(posedge clk) begin
    if (reset || ring_reset_in_core || ring_reset_outstanding || core_reset_outstanding) begin
      armed <= 1'b0;
    end else if (!request_in_core) begin
      armed <= 1'b1;
    end
  end

  assign cfg_pending = armed && request_in_core && !acknowledge && !ring_reset_in_core && !reset;

  // Act on cfg_take alone. It comes a cycle after the sequencer saw
  // cfg_pending, and a ring reset can drop cfg_pending in that cycle while the
  // tables switch anyway. The committed copy still holds then.
  always_ff @(posedge clk) begin
    if (reset || ring_reset_in_core) begin
      acknowledge <= 1'b0;
    end else if (cfg_take) begin
      acknowledge <= 1'b1;
    end else if (!request_in_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Core copy, taken at the layer switch while the committed copy is held
  always_ff @(posedge clk) begin
    if (reset) begin
      core_config <= '0;
      core_config_valid <= 1'b0;
    end else if (cfg_take) begin
      core_config <= committed;
      core_config_valid <= 1'b1;
    end
  end

  assign cfg_cin_groups = core_config.cin_groups;
  assign cfg_cexp_m1 = core_config.cexp_m1;
  assign cfg_cout16 = core_config.cout16;
  assign cfg_width_m1 = core_config.width_m1;
  assign cfg_height_m1 = core_config.height_m1;
  assign cfg_residual = core_config.residual;

  // Status snapshot, started again as soon as the last one is through. Only
  // the ring's own reset restarts this handshake, because dropping the
  // request earlier would let the snapshot change while the ring may still
  // copy it.
  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_in_core) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_in_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ring_reset_seen && !status_request && !status_acknowledge_in_core) begin
      snapshot.busy <= stat_busy;
      snapshot.stream_error <= stat_stream_error;
      snapshot.layer_valid <= core_config_valid;
      snapshot.tables_loaded <= stat_tables_loaded;
      snapshot.tile_count <= stat_tile_count;
      snapshot.layer_count <= stat_layer_count;
    end
  end

  npu_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_in_ring)
  );

  npu_sync #(
    .WIDTH (1)
  ) u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_in_core)
  );

  // Copy the snapshot in the ring, dropping one that comes during a core reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
    end else if (status_request_in_ring && !status_acknowledge) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_in_ring) begin
      status_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_copy <= '0;
    end else if (status_request_in_ring && !status_acknowledge && !core_reset_in_ring) begin
      status_copy <= snapshot;
    end
  end

`ifndef SYNTHESIS
  // Start the checks once each reset has held for three cycles, because the
  // state before the first reset is unknown
  logic [1:0] core_reset_cycles;
  logic [1:0] ring_seen_cycles;
  logic [1:0] ring_reset_cycles;
  logic core_checks_on;
  logic ring_checks_on;

  initial begin
    core_reset_cycles = 2'd0;
    ring_seen_cycles = 2'd0;
    ring_reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (core_reset_cycles != 2'd3) begin
      core_reset_cycles <= reset === 1'b1 ? core_reset_cycles + 2'd1 : 2'd0;
    end
    if (ring_seen_cycles != 2'd3) begin
      ring_seen_cycles <= ring_reset_seen === 1'b1 ? ring_seen_cycles + 2'd1 : 2'd0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_cycles != 2'd3) begin
      ring_reset_cycles <= ring_reset === 1'b1 ? ring_reset_cycles + 2'd1 : 2'd0;
    end
  end

  assign core_checks_on = core_reset_cycles == 2'd3 && ring_seen_cycles == 2'd3;
  assign ring_checks_on = ring_reset_cycles == 2'd3;

  // Forward every byte one cycle after the input register
  property forward_in_two_cycles;
    @(posedge ring_clk) disable iff (ring_reset || !ring_checks_on)
      !$past(ring_reset, 1)
      |-> ring_out_valid == $past(in_valid, 1)
          && ring_out_frame == $past(in_frame, 1)
          && (ring_out_data == $past(in_data, 1) || $past(packet_end && node_match && op_read, 1));
  endproperty

  assert property (forward_in_two_cycles);

  // The committed copy holds while it is requested
  property committed_held;
    @(posedge ring_clk) disable iff (!ring_checks_on)
      request |=> $stable(committed);
  endproperty

  assert property (committed_held);

  // The snapshot holds while it is requested
  property snapshot_held;
    @(posedge clk) disable iff (ring_reset_seen || !core_checks_on)
      status_request |=> $stable(snapshot);
  endproperty

  assert property (snapshot_held);

  // The sequencer switches a layer only with a commit to take
  property take_when_pending;
    @(posedge clk) disable iff (reset || !core_checks_on)
      cfg_take |-> $past(cfg_pending);
  endproperty

  assert property (take_when_pending);

  // No byte leaves while the ring is in reset
  property quiet_in_reset;
    @(posedge ring_clk) disable iff (!ring_checks_on)
      ring_reset |-> !ring_out_valid;
  endproperty

  assert property (quiet_in_reset);

`endif

endmodule
