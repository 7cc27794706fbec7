// Input stream decoder

module npu_stream_in
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // AXI4-Stream slave
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Input tile writes
  input  logic         ibuf_free,
  output logic         tile_wr_en,
  output logic [7:0]   tile_wr_addr,
  output logic [127:0] tile_wr_data,
  output logic         tile_done,

  // Next-layer table writes
  input  logic         layer_switch,
  output logic [2:0]   table_wr_en,
  output logic [7:0]   table_wr_addr,
  output logic [127:0] table_wr_data,
  output logic [2:0]   tables_loaded,

  output logic         stream_error
);

  typedef enum logic [1:0] {
    FLUSH,
    HEADER,
    PAYLOAD
  } role_t;

  localparam logic [1:0] DEST_TILE = 2'd0;

  logic         ready;
  logic         transfer;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;

  role_t        role;
  role_t        role_next;
  logic [1:0]   dest;
  logic [1:0]   dest_next;
  logic [7:0]   last_index;
  logic [7:0]   next_index;
  logic [7:0]   write_addr;
  logic [1:0]   tile_holdoff;

  logic         marker_good;
  logic         length_good;
  logic         header_accept;
  logic         payload_end;
  logic         payload_good;
  logic         payload_error;
  logic         header_error;
  logic         destination_free;
  logic         ready_next;
  logic [2:0]   table_select;

  // Port handshake
  assign s_axis_tready = ready & ~reset;
  assign transfer = s_axis_tvalid & s_axis_tready;

  // Register every beat, with a valid bit for accepted ones
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  // Decode the header in the register
  assign marker_good = beat_data[127:96] == HEADER_MARKER;
  assign length_good = beat_data[15:0] != 16'd0 && beat_data[15:0] <= 16'd256;
  assign header_error = beat_valid && role == HEADER && (beat_last || !marker_good || !length_good);
  assign header_accept = beat_valid && role == HEADER && !beat_last && marker_good && length_good;

  // Check the payload end against tlast
  assign payload_end = write_addr == last_index;
  assign payload_good = beat_valid && role == PAYLOAD && beat_last && payload_end;
  assign payload_error = beat_valid && role == PAYLOAD && (beat_last != payload_end);

  // Role of the next accepted beat
  always_comb begin
    role_next = role;
    if (beat_valid) begin
      case (role)
        FLUSH: begin
          if (beat_last)
            role_next = HEADER;
        end
        HEADER: begin
          if (header_accept)
            role_next = PAYLOAD;
          else if (!beat_last)
            role_next = FLUSH;
        end
        default: begin
          if (beat_last)
            role_next = HEADER;
          else if (payload_end)
            role_next = FLUSH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      role <= FLUSH;
    end else begin
      role <= role_next;
    end
  end

  // Hold the packet fields
  assign dest_next = header_accept ? beat_data[17:16] : dest;

  always_ff @(posedge clk) begin
    if (header_accept) begin
      dest <= beat_data[17:16];
      last_index <= beat_data[7:0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || header_accept) begin
      next_index <= 8'd0;
    end else if (transfer && role_next == PAYLOAD) begin
      next_index <= next_index + 8'd1;
    end
  end

  // Ignore ibuf_free for a few cycles after a tile ends, so that the
  // input buffer has taken tile_done into it
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_holdoff <= 2'd0;
    end else if ((payload_good || payload_error) && dest == DEST_TILE) begin
      tile_holdoff <= 2'd3;
    end else if (tile_holdoff != 2'd0) begin
      tile_holdoff <= tile_holdoff - 2'd1;
    end
  end

  // Destination of the waiting payload
  assign table_select[0] = dest_next == 2'd1;
  assign table_select[1] = dest_next == 2'd2;
  assign table_select[2] = dest_next == 2'd3;

  assign destination_free = dest_next == DEST_TILE
                          ? (next_index != 8'd0 && !header_accept) || (ibuf_free && tile_holdoff == 2'd0)
                          : (tables_loaded & table_select) == 3'b000;

  // Ready for the next cycle. A beat accepted as a header leaves one idle
  // cycle behind it, in which the header is decoded and its destination
  // checked, so that a payload beat is never taken before it can be written.
  always_comb begin
    if (transfer)
      ready_next = role_next != HEADER;
    else
      ready_next = role_next != PAYLOAD || destination_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  // Write each payload beat as it enters the register
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_wr_en <= 1'b0;
      table_wr_en <= 3'b000;
    end else begin
      tile_wr_en <= transfer && role_next == PAYLOAD && dest == DEST_TILE;
      table_wr_en <= (transfer && role_next == PAYLOAD) ? table_select : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && role_next == PAYLOAD) begin
      write_addr <= next_index;
    end
  end

  assign tile_wr_addr = write_addr;
  assign table_wr_addr = write_addr;
  assign tile_wr_data = beat_data;
  assign table_wr_data = beat_data;

  // Packet ends
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_done <= 1'b0;
      tables_loaded <= 3'b000;
      stream_error <= 1'b0;
    end else begin
      tile_done <= payload_good && dest == DEST_TILE;
      if (layer_switch)
        tables_loaded <= 3'b000;
      else if (payload_good)
        tables_loaded <= tables_loaded | table_select;
      if (header_error || payload_error)
        stream_error <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Start the checks once the reset has held for three cycles, because the
  // state before the first reset is unknown
  logic [1:0] reset_cycles;
  logic checks_on;

  initial begin
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset === 1'b1 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  assign checks_on = reset_cycles == 2'd3;

  // No handshake while the core is in reset
  property no_transfer_in_reset;
    @(posedge clk) disable iff (!checks_on)
      reset |-> !(s_axis_tvalid && s_axis_tready);
  endproperty

  assert property (no_transfer_in_reset);

  // Nothing is accepted while a header is decoded
  property idle_behind_header;
    @(posedge clk) disable iff (reset || !checks_on)
      beat_valid && role == HEADER |-> !transfer;
  endproperty

  assert property (idle_behind_header);

  // A layer switch finds all three tables loaded
  property switch_with_tables;
    @(posedge clk) disable iff (reset || !checks_on)
      layer_switch |-> tables_loaded == 3'b111;
  endproperty

  assert property (switch_with_tables);

`endif

endmodule
