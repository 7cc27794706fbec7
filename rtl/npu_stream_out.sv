// Output stream
module npu_stream_out (
  input  logic          clk,
  input  logic          reset,

  // Output buffer
  input  logic          read_ready,
  input  logic [2:0]    read_width_m1,
  input  logic [2:0]    read_height_m1,
  input  logic          read_cout16,
  output logic          rd_en,
  output logic [6:0]    rd_addr,
  input  logic [63:0]   rd_data,
  output logic          tile_sent,

  // AXI4-Stream master
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready
);

  // Three reads in flight and one word waiting cover the read latency
  localparam int DEPTH = 5;

  logic active;
  logic draining;
  logic [2:0] row;
  logic [2:0] col;
  logic half;
  logic last_beat;
  logic issue;
  logic [2:0] fetch_last;
  logic [2:0] fetch_valid;

  logic [63:0] queue_data [DEPTH];
  logic [DEPTH-1:0] queue_last;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] in_flight;
  logic push;
  logic pop;
  logic [63:0] head_data;
  logic head_last;

  logic out_valid;
  logic out_last;
  logic [63:0] out_data;

  // Walk the tile's pixels in raster order
  assign last_beat = row == read_height_m1 && col == read_width_m1 && half == read_cout16;
  assign issue = active && (queue_count + in_flight) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      draining <= 1'b0;
      row <= 3'd0;
      col <= 3'd0;
      half <= 1'b0;
    end else if (!active) begin
      active <= read_ready & ~draining;
      if (tile_sent) begin
        draining <= 1'b0;
      end
      row <= 3'd0;
      col <= 3'd0;
      half <= 1'b0;
    end else if (issue) begin
      if (last_beat) begin
        active <= 1'b0;
        draining <= 1'b1;
      end
      if (half != read_cout16) begin
        half <= 1'b1;
      end else begin
        half <= 1'b0;
        if (col != read_width_m1) begin
          col <= col + 3'd1;
        end else begin
          col <= 3'd0;
          row <= row + 3'd1;
        end
      end
    end
  end

  assign rd_en = issue;
  assign rd_addr = {row, col, half};

  // Follow each read to its data, three cycles on
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= {fetch_last[1:0], last_beat};
  end

  assign push = fetch_valid[2];
  assign in_flight = 3'(fetch_valid[0]) + 3'(fetch_valid[1]) + 3'(fetch_valid[2]);

  // Release the buffer once its last word is queued
  assign tile_sent = push & fetch_last[2];

  // Queue in front of the port register
  assign pop = queue_count != 3'd0 && (!out_valid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail == 3'(DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head == 3'(DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail] <= rd_data;
      queue_last[queue_tail] <= fetch_last[2];
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!out_valid || m_axis_tready) begin
      out_valid <= queue_count != 3'd0;
    end
  end

  // Select the head entry
  always_comb begin
    head_data = queue_data[0];
    head_last = queue_last[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (queue_head == 3'(i)) begin
        head_data = queue_data[i];
        head_last = queue_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (pop) begin
      out_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head_data;
    end
  end

  assign m_axis_tvalid = out_valid & ~reset;
  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;

`ifndef SYNTHESIS
  // No beat leaves while the core is in reset
  property no_transfer_in_reset;
    @(posedge clk) reset |-> !(m_axis_tvalid && m_axis_tready);
  endproperty

  assert property (no_transfer_in_reset);

`endif

endmodule
