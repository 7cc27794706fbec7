// Output stage
module npu_output
  import npu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Layer and tile
  input  logic [1:0]                    cin_groups,
  input  logic                          cout16,
  input  logic                          residual_on,
  input  logic [2:0]                    tile_width_m1,
  input  logic [2:0]                    tile_height_m1,

  // Output records, aligned with the table read data
  input  logic                          record_valid,
  input  logic [3:0]                    record_index,
  input  logic [63:0]                   record_data,

  // Finished sums from the partial-sum store
  input  logic                          final_valid,
  input  logic [5:0]                    final_pixel,
  input  logic                          final_half,
  input  logic [8*PSUM_WIDTH-1:0]       final_sum,

  // Residual reads of the input buffer
  output logic                          res_rd_en,
  output logic                          res_rd_half,
  output logic [7:0]                    res_rd_addr,
  output logic                          res_rd_last,
  input  logic [63:0]                   res_data0,
  input  logic [63:0]                   res_data1,

  // Output buffer writes
  output logic                          wr_en,
  output logic [6:0]                    wr_addr,
  output logic [63:0]                   wr_data,
  output logic                          tile_end
);

  typedef struct packed {
    logic       valid;
    logic [5:0] pixel;
    logic       half;
  } token_t;

  logic gated_clk;
  logic gate_enable;
  logic busy;

  logic [23:0] out_bias [16];
  logic [15:0] out_mult [16];
  logic [4:0] out_shift [16];

  token_t final_token;
  token_t stage_token [6];
  token_t residual_token;
  logic [REQUANT_WIDTH-1:0] sum_in [8];
  logic signed [9:0] scaled [8];
  logic signed [9:0] scaled_hold [8];
  logic signed [7:0] residual [8];
  logic signed [10:0] biased [8];
  logic [63:0] result;
  logic [3:0] window_row;
  logic [3:0] window_col;
  logic [3:0] window_width;
  logic [7:0] window_pixel;
  logic last_pixel;

  // Clock gate
  assign gate_enable = reset | record_valid | busy;

  npu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Load output records at the layer start
  always_ff @(posedge gated_clk) begin
    if (record_valid) begin
      out_bias[record_index] <= record_data[23:0];
      out_mult[record_index] <= record_data[47:32];
      out_shift[record_index] <= record_data[52:48];
    end
  end

  // Token pipeline
  assign final_token.valid = final_valid;
  assign final_token.pixel = final_pixel;
  assign final_token.half = final_half;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 6; i++) begin
        stage_token[i] <= '0;
      end
      wr_en <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      stage_token[0] <= final_token;
      for (int i = 1; i < 6; i++) begin
        stage_token[i] <= stage_token[i - 1];
      end
      wr_en <= stage_token[5].valid;
      tile_end <= stage_token[5].valid && stage_token[5].pixel == {tile_height_m1, tile_width_m1}
                  && stage_token[5].half == cout16;
    end
  end

  // Take the sums, which stay below 2^21
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      sum_in[i] <= final_sum[PSUM_WIDTH*i +: REQUANT_WIDTH];
    end
  end

  // Requantize eight lanes with the records of their half
  for (genvar i = 0; i < 8; i++) begin : g_lane
    npu_requant #(
      .RELU(1'b0)
    ) u_requant (
      .clk(gated_clk),
      .sum(sum_in[i]),
      .bias(out_bias[{stage_token[0].half, 3'(i)}]),
      .mult(out_mult[{stage_token[1].half, 3'(i)}]),
      .shift(out_shift[{stage_token[2].half, 3'(i)}]),
      .act_max(7'd0),
      .zero(1'b0),
      .result(scaled[i])
    );
  end

  // Hold the scaled value until the residual arrives
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      scaled_hold[i] <= scaled[i];
    end
  end

  // Request the residual so that it lands while the value is held.
  // The input buffer serves a request within I - 1 cycles, where
  // I = max(2, Cin/8), and holds each half until the next request,
  // so the request must leave I + 2 cycles before its use.
  always_comb begin
    case (cin_groups)
      2'd3: residual_token = final_token;
      2'd2: residual_token = stage_token[0];
      default: residual_token = stage_token[1];
    endcase
  end

  assign window_row = 4'(residual_token.pixel[5:3]) + 4'd1;
  assign window_col = 4'(residual_token.pixel[2:0]) + 4'd1;
  assign window_width = 4'(tile_width_m1) + 4'd3;
  assign window_pixel = window_row * window_width + 8'(window_col);

  assign last_pixel = residual_token.pixel == {tile_height_m1, tile_width_m1}
                      && residual_token.half == cout16;

  assign res_rd_en = residual_token.valid & residual_on;
  assign res_rd_half = residual_token.half;
  assign res_rd_addr = cin_groups[1] ? {window_pixel[6:0], 1'b0} : window_pixel;
  assign res_rd_last = last_pixel;

  // Add the residual and clamp to INT8
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!residual_on) begin
        residual[i] = '0;
      end else if (stage_token[5].half) begin
        residual[i] = cin_groups == 2'd0 ? 8'sd0 : $signed(res_data1[8*i +: 8]);
      end else begin
        residual[i] = $signed(res_data0[8*i +: 8]);
      end
      biased[i] = 11'(scaled_hold[i]) + 11'(residual[i]);
      if (biased[i] > 11'sd127) begin
        result[8*i +: 8] = 8'h7F;
      end else if (biased[i] < -11'sd128) begin
        result[8*i +: 8] = 8'h80;
      end else begin
        result[8*i +: 8] = biased[i][7:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    wr_addr <= {stage_token[5].pixel, stage_token[5].half};
    wr_data <= result;
  end

  // Work in flight
  always_comb begin
    busy = final_valid | wr_en;
    for (int i = 0; i < 6; i++) begin
      busy = busy | stage_token[i].valid;
    end
  end

endmodule
