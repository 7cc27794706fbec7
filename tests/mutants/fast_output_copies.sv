// Token-copy mutant against the grade's output stage

module fast_output_copies_proof
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [1:0]              cin_groups,
  input  logic                    cout16,
  input  logic                    residual_on,
  input  logic [2:0]              tile_width_m1,
  input  logic [2:0]              tile_height_m1,
  input  logic                    record_valid,
  input  logic [3:0]              record_index,
  input  logic [63:0]             record_data,
  input  logic                    final_valid,
  input  logic [5:0]              final_pixel,
  input  logic                    final_half,
  input  logic [8*PSUM_WIDTH-1:0] final_sum,
  input  logic [63:0]             res_data0,
  input  logic [63:0]             res_data1
);

  logic [2:0] edges = 3'd0;
  logic checks_on;

  // Count the first edges of clk
  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  // Hold reset over the first three edges
  always_comb begin
    if (edges < 3'd3) begin
      assume (reset);
    end
  end

  assign checks_on = edges >= 3'd3;

  npu_output u_original (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cin_groups(cin_groups),
    .cout16(cout16),
    .residual_on(residual_on),
    .tile_width_m1(tile_width_m1),
    .tile_height_m1(tile_height_m1),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_data(record_data),
    .final_valid(final_valid),
    .final_pixel(final_pixel),
    .final_half(final_half),
    .final_sum(final_sum),
    .res_rd_en(),
    .res_rd_half(),
    .res_rd_addr(),
    .res_rd_last(),
    .res_data0(res_data0),
    .res_data1(res_data1),
    .wr_en(),
    .wr_addr(),
    .wr_data(),
    .tile_end()
  );

  npu_output_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cin_groups(cin_groups),
    .cout16(cout16),
    .residual_on(residual_on),
    .tile_width_m1(tile_width_m1),
    .tile_height_m1(tile_height_m1),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_data(record_data),
    .final_valid(final_valid),
    .final_pixel(final_pixel),
    .final_half(final_half),
    .final_sum(final_sum),
    .res_rd_en(),
    .res_rd_half(),
    .res_rd_addr(),
    .res_rd_last(),
    .res_data0(res_data0),
    .res_data1(res_data1),
    .wr_en(),
    .wr_addr(),
    .wr_data(),
    .tile_end()
  );

  // Start both stages with the same output records, as one block would hold them, and
  // keep them equal, because only the layer start loads them and no reset clears them
  for (genvar channel = 0; channel < 16; channel++) begin : g_record
    always_comb begin
      if (edges == 3'd0) begin
        assume (u_mutant.out_bias[channel] == u_original.out_bias[channel]);
        assume (u_mutant.out_mult[channel] == u_original.out_mult[channel]);
        assume (u_mutant.out_shift[channel] == u_original.out_shift[channel]);
      end else begin
        assert (u_mutant.out_bias[channel] == u_original.out_bias[channel]);
        assert (u_mutant.out_mult[channel] == u_original.out_mult[channel]);
        assert (u_mutant.out_shift[channel] == u_original.out_shift[channel]);
      end
    end
  end

  // Compare the outputs wherever the input and output buffers read them
  always_comb begin
    if (checks_on) begin
      assert (u_mutant.res_rd_en == u_original.res_rd_en);
      if (u_original.res_rd_en) begin
        assert (u_mutant.res_rd_half == u_original.res_rd_half);
        assert (u_mutant.res_rd_addr == u_original.res_rd_addr);
        assert (u_mutant.res_rd_last == u_original.res_rd_last);
      end
      assert (u_mutant.wr_en == u_original.wr_en);
      assert (u_mutant.tile_end == u_original.tile_end);
      if (u_original.wr_en) begin
        assert (u_mutant.wr_addr == u_original.wr_addr);
      end
    end
  end

  // Compare the clock gates and the token pipelines, which take the same inputs
  always_comb begin
    if (checks_on) begin
      assert (u_mutant.u_clock_gate.u_icg.enable_latched == u_original.u_clock_gate.u_icg.enable_latched);
      for (int k = 0; k < 6; k++) begin
        assert (u_mutant.stage_token[k] == u_original.stage_token[k]);
      end
    end
  end

  // Compare what each requantizer lane reads at each stage while that stage holds a token.
  // The lane and the registers after it are a pipeline clocked with the tokens, so a write
  // whose token read equal operands in both stages carries equal data.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    always_comb begin
      if (checks_on) begin
        if (u_original.stage_token[0].valid) begin
          assert (u_mutant.g_lane[i].u_requant.sum == u_original.g_lane[i].u_requant.sum);
          assert (u_mutant.g_lane[i].u_requant.bias == u_original.g_lane[i].u_requant.bias);
        end
        if (u_original.stage_token[1].valid) begin
          assert (u_mutant.g_lane[i].u_requant.mult == u_original.g_lane[i].u_requant.mult);
        end
        if (u_original.stage_token[2].valid) begin
          assert (u_mutant.g_lane[i].u_requant.shift == u_original.g_lane[i].u_requant.shift);
        end
      end
    end
  end

  // Note a write after the first reset. Every copy has been loaded since, so an operand
  // that differs from then on comes from the mutation alone.
  logic written = 1'b0;
  logic [7:0] operands_differ;

  always_ff @(posedge clk) begin
    if (checks_on && u_original.wr_en) begin
      written <= 1'b1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_differ
    assign operands_differ[i] = u_mutant.g_lane[i].u_requant.bias != u_original.g_lane[i].u_requant.bias
                                || u_mutant.g_lane[i].u_requant.mult != u_original.g_lane[i].u_requant.mult
                                || u_mutant.g_lane[i].u_requant.shift != u_original.g_lane[i].u_requant.shift;
  end

  // Reach an operand that differs after a write
  always_comb begin
    if (written) begin
      cover (operands_differ != 8'd0);
    end
  end

endmodule
