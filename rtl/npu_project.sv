// Projection array
module npu_project
  import npu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   cout16,

  // Projection weights, aligned with the table read data
  input  logic                                   load_valid,
  input  logic [2:0]                             load_row,
  input  logic                                   load_part,
  input  logic                                   load_row_on,
  input  logic [127:0]                           proj_table_data,

  // Filtered pixel
  input  logic                                   d_valid,
  input  logic [SLICE_WIDTH*ACT_WIDTH-1:0]       d_data,
  input  logic [5:0]                             d_pixel,
  input  logic                                   d_slice_first,
  input  logic                                   d_slice_last,

  // Partial-sum request, then its product sums two cycles later
  output logic                                   request_valid,
  output logic [5:0]                             request_pixel,
  output logic                                   request_half,
  output logic                                   request_first,
  output logic                                   request_last,
  output logic [8*PROJECT_SUM_WIDTH-1:0]         product_sum,
  output logic                                   busy
);

  localparam int S = SLICE_WIDTH;

  typedef struct packed {
    logic       valid;
    logic [5:0] pixel;
    logic       half;
    logic       slice_first;
    logic       slice_last;
  } token_t;

  logic gated_clk;
  logic gate_enable;

  logic signed [7:0] weight [S][16];
  logic [ACT_WIDTH-1:0] pixel_data [S];

  token_t first_half;
  token_t second_half;
  token_t request;
  logic product_valid;
  logic product_half;
  logic sum_valid;

  logic signed [14:0] product [8][S];
  logic signed [PROJECT_SUM_WIDTH-1:0] lane_total [8];
  logic signed [PROJECT_SUM_WIDTH-1:0] lane_sum [8];

  // Clock gate
  assign gate_enable = reset | load_valid | busy;

  npu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Load weights
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      if (load_valid && load_row == 3'(j) && !load_part) begin
        for (int o = 0; o < 16; o++) begin
          weight[j][o] <= load_row_on ? proj_table_data[8*o +: 8] : 8'sd0;
        end
      end
    end
  end

  // Hold the pixel for both halves
  always_ff @(posedge gated_clk) begin
    if (d_valid) begin
      for (int j = 0; j < S; j++) begin
        pixel_data[j] <= d_data[ACT_WIDTH*j +: ACT_WIDTH];
      end
    end
  end

  // Sequence channels 0 to 7, then 8 to 15
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      first_half <= '0;
      second_half <= '0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      first_half.valid <= d_valid;
      first_half.pixel <= d_pixel;
      first_half.half <= 1'b0;
      first_half.slice_first <= d_slice_first;
      first_half.slice_last <= d_slice_last;
      second_half <= first_half;
      second_half.valid <= first_half.valid & cout16;
      second_half.half <= 1'b1;
      product_valid <= request.valid;
      sum_valid <= product_valid;
    end
  end

  assign request = second_half.valid ? second_half : first_half;

  // Multiply by the weights of the current half
  assign product_half = request.half;

  always_ff @(posedge gated_clk) begin
    for (int o = 0; o < 8; o++) begin
      for (int j = 0; j < S; j++) begin
        product[o][j] <= $signed({1'b0, pixel_data[j]}) * weight[j][{product_half, 3'(o)}];
      end
    end
  end

  // Sum the slice per output lane
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      lane_total[o] = '0;
      for (int j = 0; j < S; j++) begin
        lane_total[o] = lane_total[o] + PROJECT_SUM_WIDTH'(product[o][j]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int o = 0; o < 8; o++) begin
      lane_sum[o] <= lane_total[o];
    end
  end

  for (genvar o = 0; o < 8; o++) begin : g_lane
    assign product_sum[PROJECT_SUM_WIDTH*o +: PROJECT_SUM_WIDTH] = lane_sum[o];
  end

  // Partial-sum request
  assign request_valid = request.valid;
  assign request_pixel = request.pixel;
  assign request_half = request.half;
  assign request_first = request.slice_first;
  assign request_last = request.slice_last;

  // Work in flight
  assign busy = d_valid | first_half.valid | second_half.valid | product_valid | sum_valid;

endmodule
