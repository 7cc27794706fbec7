// Requantization lane
module npu_requant
  import npu_pkg::*;
#(
  parameter bit RELU = 1'b1
) (
  input  logic                            clk,
  input  logic signed [REQUANT_WIDTH-1:0] sum,
  input  logic [23:0]                     bias,
  input  logic [15:0]                     mult,
  input  logic [4:0]                      shift,
  input  logic [ACT_WIDTH-1:0]            act_max,
  input  logic                            zero,
  output logic signed [9:0]               result
);

  // Every sum that reaches a lane (expansion, depthwise or projection, each
  // below 2^21) plus a 24-bit bias stays below 2^24 in magnitude, so the
  // 25-bit stage 1 never wraps and a 25 x 16 product is exact.
  // bias enters in stage 1, mult in stage 2, shift in stage 3, act_max and
  // zero in stage 4.

  logic signed [REQUANT_WIDTH-1:0] offset_sum;
  logic signed [33:0] product_low;
  logic signed [33:0] product_high;
  logic signed [41:0] rounded;
  logic [4:0] rounded_shift;
  logic signed [41:0] round_term;
  logic signed [41:0] shifted;
  logic signed [9:0] limited;

  // Stage 1: add bias
  always_ff @(posedge clk) begin
    offset_sum <= sum + REQUANT_WIDTH'(signed'(bias));
  end

  // Stage 2: two 25 x 8 products
  always_ff @(posedge clk) begin
    product_low <= offset_sum * $signed({1'b0, mult[7:0]});
    product_high <= offset_sum * $signed({1'b0, mult[15:8]});
  end

  // Stage 3: combine and add the rounding half
  always_comb begin
    round_term = '0;
    if (shift != 5'd0) begin
      round_term[6'(shift) - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rounded <= (42'(product_high) <<< 8) + 42'(product_low) + round_term;
    rounded_shift <= shift;
  end

  // Stage 4: shift and clamp
  assign shifted = rounded >>> rounded_shift;

  always_comb begin
    if (RELU) begin
      if (shifted < 0) begin
        limited = '0;
      end else if (shifted > $signed(42'(act_max))) begin
        limited = 10'(act_max);
      end else begin
        limited = 10'(shifted);
      end
    end else begin
      if (shifted > 42'sd511) begin
        limited = 10'sd511;
      end else if (shifted < -42'sd512) begin
        limited = -10'sd512;
      end else begin
        limited = 10'(shifted);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero) begin
      result <= '0;
    end else begin
      result <= limited;
    end
  end

endmodule
