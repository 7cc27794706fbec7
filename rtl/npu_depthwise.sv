// Depthwise unit
module npu_depthwise
  import npu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Taps and depthwise records, aligned with the table read data
  input  logic                                load_valid,
  input  logic [2:0]                          load_row,
  input  logic                                load_part,
  input  logic                                load_row_on,
  input  logic [127:0]                        dw_table_data,

  // Expanded pixel
  input  logic                                e_valid,
  input  logic [SLICE_WIDTH*ACT_WIDTH-1:0]    e_data,
  input  logic [3:0]                          e_row,
  input  logic [3:0]                          e_col,
  input  logic                                e_slice_first,
  input  logic                                e_slice_last,

  // Filtered output pixel
  output logic                                d_valid,
  output logic [SLICE_WIDTH*ACT_WIDTH-1:0]    d_data,
  output logic [5:0]                          d_pixel,
  output logic                                d_slice_first,
  output logic                                d_slice_last,
  output logic                                busy
);

  localparam int S = SLICE_WIDTH;
  localparam int WINDOW_COLUMNS = 10;

  typedef struct packed {
    logic       valid;
    logic [5:0] pixel;
    logic       slice_first;
    logic       slice_last;
  } token_t;

  logic gated_clk;
  logic gate_enable;

  logic signed [7:0] tap [S][9];
  logic [23:0] dw_bias [S];
  logic [15:0] dw_mult [S];
  logic [4:0] dw_shift [S];
  logic [ACT_WIDTH-1:0] dw_act_max [S];

  logic [ACT_WIDTH-1:0] line_upper [WINDOW_COLUMNS][S];
  logic [ACT_WIDTH-1:0] line_lower [WINDOW_COLUMNS][S];
  logic [ACT_WIDTH-1:0] column_upper [S];
  logic [ACT_WIDTH-1:0] column_lower [S];
  logic [ACT_WIDTH-1:0] window [S][9];

  token_t window_token;
  logic second_valid;
  token_t product_token;
  token_t partial_token;
  token_t total_token;
  token_t requant_token [4];
  logic product_second;

  logic signed [15:0] product [S][5];
  logic signed [18:0] partial [S];
  logic signed [18:0] total [S];
  logic signed [9:0] requant_result [S];

  // Clock gate
  assign gate_enable = reset | load_valid | busy;

  npu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Load taps and depthwise records
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      if (load_valid && load_row == 3'(j)) begin
        if (load_part) begin
          dw_bias[j] <= load_row_on ? dw_table_data[87:64] : 24'd0;
          dw_mult[j] <= load_row_on ? dw_table_data[111:96] : 16'd0;
          dw_shift[j] <= load_row_on ? dw_table_data[116:112] : 5'd0;
          dw_act_max[j] <= load_row_on ? dw_table_data[126:120] : 7'd0;
        end else begin
          for (int k = 0; k < 9; k++) begin
            tap[j][k] <= load_row_on ? dw_table_data[8*k +: 8] : 8'sd0;
          end
        end
      end
    end
  end

  // Select the line buffer column of the incoming pixel
  always_comb begin
    for (int j = 0; j < S; j++) begin
      column_upper[j] = '0;
      column_lower[j] = '0;
      for (int c = 0; c < WINDOW_COLUMNS; c++) begin
        if (e_col == 4'(c)) begin
          column_upper[j] = line_upper[c][j];
          column_lower[j] = line_lower[c][j];
        end
      end
    end
  end

  // Shift the line buffers and the 3x3 window
  // Window tap k = 3 dy + dx, with dx = 2 the newest column.
  always_ff @(posedge gated_clk) begin
    if (e_valid) begin
      for (int j = 0; j < S; j++) begin
        line_upper[e_col][j] <= column_lower[j];
        line_lower[e_col][j] <= e_data[ACT_WIDTH*j +: ACT_WIDTH];
        for (int dy = 0; dy < 3; dy++) begin
          window[j][3*dy] <= window[j][3*dy + 1];
          window[j][3*dy + 1] <= window[j][3*dy + 2];
        end
        window[j][2] <= column_upper[j];
        window[j][5] <= column_lower[j];
        window[j][8] <= e_data[ACT_WIDTH*j +: ACT_WIDTH];
      end
    end
  end

  // Track the window pixel through two multiply cycles
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window_token <= '0;
      second_valid <= 1'b0;
      product_token <= '0;
      product_second <= 1'b0;
      partial_token <= '0;
      total_token <= '0;
      for (int i = 0; i < 4; i++) begin
        requant_token[i] <= '0;
      end
    end else begin
      window_token.valid <= e_valid && e_row >= 4'd2 && e_col >= 4'd2;
      window_token.pixel <= {3'(e_row - 4'd2), 3'(e_col - 4'd2)};
      window_token.slice_first <= e_slice_first;
      window_token.slice_last <= e_slice_last;
      second_valid <= window_token.valid;
      product_token <= window_token;
      product_second <= second_valid;
      partial_token <= product_token;
      total_token <= partial_token;
      requant_token[0] <= total_token;
      requant_token[1] <= requant_token[0];
      requant_token[2] <= requant_token[1];
      requant_token[3] <= requant_token[2];
    end
  end

  // Multiply taps 0 to 4, then taps 5 to 8
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      for (int k = 0; k < 5; k++) begin
        if (second_valid) begin
          if (k < 4) begin
            product[j][k] <= $signed({1'b0, window[j][5 + k]}) * tap[j][5 + k];
          end else begin
            product[j][k] <= '0;
          end
        end else begin
          product[j][k] <= $signed({1'b0, window[j][k]}) * tap[j][k];
        end
      end
    end
  end

  // Sum the two halves of the 3x3 window
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      partial[j] <= 19'(product[j][0]) + 19'(product[j][1]) + 19'(product[j][2])
                  + 19'(product[j][3]) + 19'(product[j][4]);
      if (product_second) begin
        total[j] <= partial[j] + 19'(product[j][0]) + 19'(product[j][1])
                  + 19'(product[j][2]) + 19'(product[j][3]);
      end
    end
  end

  // Requantize and ReLU6
  for (genvar j = 0; j < S; j++) begin : g_lane
    npu_requant #(
      .RELU(1'b1)
    ) u_requant (
      .clk(gated_clk),
      .sum(REQUANT_WIDTH'(total[j])),
      .bias(dw_bias[j]),
      .mult(dw_mult[j]),
      .shift(dw_shift[j]),
      .act_max(dw_act_max[j]),
      .zero(1'b0),
      .result(requant_result[j])
    );

    assign d_data[ACT_WIDTH*j +: ACT_WIDTH] = requant_result[j][ACT_WIDTH-1:0];
  end

  // Filtered pixel out
  assign d_valid = requant_token[3].valid;
  assign d_pixel = requant_token[3].pixel;
  assign d_slice_first = requant_token[3].slice_first;
  assign d_slice_last = requant_token[3].slice_last;

  // Work in flight
  always_comb begin
    busy = e_valid | window_token.valid | second_valid | product_token.valid;
    busy = busy | partial_token.valid | total_token.valid;
    for (int i = 0; i < 4; i++) begin
      busy = busy | requant_token[i].valid;
    end
  end

endmodule
