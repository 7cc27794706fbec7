// Expansion array
module npu_expand
  import npu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Weight load, aligned with the table read data
  input  logic                                load_valid,
  input  logic [2:0]                          load_row,
  input  logic                                load_part,
  input  logic                                load_row_on,
  input  logic [127:0]                        exp_table_data,
  input  logic [63:0]                         exp_record,

  // Steps, three cycles ahead of their input buffer word
  input  logic                                step_valid,
  input  logic [1:0]                          step_group,
  input  logic                                step_group_last,
  input  logic                                step_in_image,
  input  logic [3:0]                          step_row,
  input  logic [3:0]                          step_col,
  input  logic                                step_slice_first,
  input  logic                                step_slice_last,
  input  logic [63:0]                         ibuf_data,

  // Expanded pixel
  output logic                                e_valid,
  output logic [SLICE_WIDTH*ACT_WIDTH-1:0]    e_data,
  output logic [3:0]                          e_row,
  output logic [3:0]                          e_col,
  output logic                                e_slice_first,
  output logic                                e_slice_last,
  output logic                                busy
);

  localparam int S = SLICE_WIDTH;

  // Pixel token carried down the pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] group;
    logic       group_last;
    logic       in_image;
    logic [3:0] row;
    logic [3:0] col;
    logic       slice_first;
    logic       slice_last;
  } token_t;

  logic gated_clk;
  logic gate_enable;

  token_t step_token;
  token_t delay_token [3];
  token_t product_token;
  token_t sum_token;
  token_t acc_token;
  token_t requant_token [4];

  logic signed [7:0] weight [S][32];
  logic [23:0] exp_bias [S];
  logic [15:0] exp_mult [S];
  logic [4:0] exp_shift [S];
  logic [ACT_WIDTH-1:0] exp_act_max [S];

  logic signed [15:0] product [S][8];
  logic signed [18:0] group_sum [S];
  logic signed [20:0] acc [S];
  logic signed [9:0] requant_result [S];

  // Clock gate
  assign gate_enable = reset | load_valid | busy;

  npu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Load weights and expansion records
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      if (load_valid && load_row == 3'(j)) begin
        for (int k = 0; k < 16; k++) begin
          if (load_part) begin
            weight[j][16 + k] <= load_row_on ? exp_table_data[8*k +: 8] : 8'sd0;
          end else begin
            weight[j][k] <= load_row_on ? exp_table_data[8*k +: 8] : 8'sd0;
          end
        end
        if (load_part) begin
          exp_bias[j] <= load_row_on ? exp_record[23:0] : 24'd0;
          exp_mult[j] <= load_row_on ? exp_record[47:32] : 16'd0;
          exp_shift[j] <= load_row_on ? exp_record[52:48] : 5'd0;
          exp_act_max[j] <= load_row_on ? exp_record[62:56] : 7'd0;
        end
      end
    end
  end

  // Align steps with the input buffer word
  always_comb begin
    step_token.valid = step_valid;
    step_token.group = step_group;
    step_token.group_last = step_group_last;
    step_token.in_image = step_in_image;
    step_token.row = step_row;
    step_token.col = step_col;
    step_token.slice_first = step_slice_first;
    step_token.slice_last = step_slice_last;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        delay_token[i] <= '0;
      end
      product_token <= '0;
      sum_token <= '0;
      acc_token <= '0;
      for (int i = 0; i < 4; i++) begin
        requant_token[i] <= '0;
      end
    end else begin
      delay_token[0] <= step_token;
      delay_token[1] <= delay_token[0];
      delay_token[2] <= delay_token[1];
      product_token <= delay_token[2];
      sum_token <= product_token;
      acc_token <= sum_token;
      acc_token.valid <= sum_token.valid & sum_token.group_last;
      requant_token[0] <= acc_token;
      requant_token[1] <= requant_token[0];
      requant_token[2] <= requant_token[1];
      requant_token[3] <= requant_token[2];
    end
  end

  // Multiply one channel group
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      for (int k = 0; k < 8; k++) begin
        product[j][k] <= $signed(ibuf_data[8*k +: 8]) * weight[j][{delay_token[2].group, 3'(k)}];
      end
    end
  end

  // Sum the eight products
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      group_sum[j] <= 19'(product[j][0]) + 19'(product[j][1]) + 19'(product[j][2])
                    + 19'(product[j][3]) + 19'(product[j][4]) + 19'(product[j][5])
                    + 19'(product[j][6]) + 19'(product[j][7]);
    end
  end

  // Accumulate over the channel groups
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < S; j++) begin
      if (sum_token.valid) begin
        if (sum_token.group == 2'd0) begin
          acc[j] <= 21'(group_sum[j]);
        end else begin
          acc[j] <= acc[j] + 21'(group_sum[j]);
        end
      end
    end
  end

  // Requantize, ReLU6, zero outside the image
  for (genvar j = 0; j < S; j++) begin : g_lane
    npu_requant #(
      .RELU(1'b1)
    ) u_requant (
      .clk(gated_clk),
      .sum(REQUANT_WIDTH'(acc[j])),
      .bias(exp_bias[j]),
      .mult(exp_mult[j]),
      .shift(exp_shift[j]),
      .act_max(exp_act_max[j]),
      .zero(~requant_token[2].in_image),
      .result(requant_result[j])
    );

    assign e_data[ACT_WIDTH*j +: ACT_WIDTH] = requant_result[j][ACT_WIDTH-1:0];
  end

  // Expanded pixel out
  assign e_valid = requant_token[3].valid;
  assign e_row = requant_token[3].row;
  assign e_col = requant_token[3].col;
  assign e_slice_first = requant_token[3].slice_first;
  assign e_slice_last = requant_token[3].slice_last;

  // Work in flight
  always_comb begin
    busy = step_valid;
    for (int i = 0; i < 3; i++) begin
      busy = busy | delay_token[i].valid;
    end
    busy = busy | product_token.valid | sum_token.valid | acc_token.valid;
    for (int i = 0; i < 4; i++) begin
      busy = busy | requant_token[i].valid;
    end
  end

endmodule
