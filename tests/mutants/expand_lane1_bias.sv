// Lane-1 bias mutant against the expansion array

module expand_lane1_bias_proof
  import npu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          cfg_pending,
  input  logic [1:0]    cfg_cin_groups,
  input  logic [6:0]    cfg_cexp_m1,
  input  logic          cfg_cout16,
  input  logic [7:0]    cfg_width_m1,
  input  logic [7:0]    cfg_height_m1,
  input  logic [2:0]    tables_loaded,
  input  logic          tile_ready,
  input  logic          obuf_free,
  input  logic          depthwise_busy,
  input  logic          project_busy,
  input  logic          tile_written,
  input  logic [127:0]  exp_table_data,
  input  logic [63:0]   exp_record,
  input  logic [63:0]   ibuf_data
);

  logic [2:0] edges = 3'd0;

  logic load_valid;
  logic [2:0] load_row;
  logic load_part;
  logic load_row_on;
  logic step_valid;
  logic [1:0] step_group;
  logic step_group_last;
  logic step_in_image;
  logic [3:0] step_row;
  logic [3:0] step_col;
  logic step_slice_first;
  logic step_slice_last;
  logic expand_busy;
  logic second_part_pending;
  logic bias_differs;
  logic early_tokens;
  logic late_tokens;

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

  npu_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .cfg_pending(cfg_pending),
    .cfg_cin_groups(cfg_cin_groups),
    .cfg_cexp_m1(cfg_cexp_m1),
    .cfg_cout16(cfg_cout16),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .tables_loaded(tables_loaded),
    .layer_switch(),
    .stat_busy(),
    .stat_tile_count(),
    .stat_layer_count(),
    .tile_ready(tile_ready),
    .obuf_free(obuf_free),
    .expand_busy(expand_busy),
    .depthwise_busy(depthwise_busy),
    .project_busy(project_busy),
    .tile_written(tile_written),
    .exp_table_rd_en(),
    .exp_table_rd_addr(),
    .dw_table_rd_en(),
    .dw_table_rd_addr(),
    .proj_table_rd_en(),
    .proj_table_rd_addr(),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .record_valid(),
    .record_index(),
    .step_valid(step_valid),
    .step_group(step_group),
    .step_group_last(step_group_last),
    .step_in_image(step_in_image),
    .step_row(step_row),
    .step_col(step_col),
    .step_slice_first(step_slice_first),
    .step_slice_last(step_slice_last),
    .exp_rd_en(),
    .exp_rd_addr(),
    .exp_rd_bank(),
    .exp_release(),
    .tile_width_m1(),
    .tile_height_m1()
  );

  npu_expand u_original (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .exp_table_data(exp_table_data),
    .exp_record(exp_record),
    .step_valid(step_valid),
    .step_group(step_group),
    .step_group_last(step_group_last),
    .step_in_image(step_in_image),
    .step_row(step_row),
    .step_col(step_col),
    .step_slice_first(step_slice_first),
    .step_slice_last(step_slice_last),
    .ibuf_data(ibuf_data),
    .e_valid(),
    .e_data(),
    .e_row(),
    .e_col(),
    .e_slice_first(),
    .e_slice_last(),
    .busy(expand_busy)
  );

  npu_expand_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .exp_table_data(exp_table_data),
    .exp_record(exp_record),
    .step_valid(step_valid),
    .step_group(step_group),
    .step_group_last(step_group_last),
    .step_in_image(step_in_image),
    .step_row(step_row),
    .step_col(step_col),
    .step_slice_first(step_slice_first),
    .step_slice_last(step_slice_last),
    .ibuf_data(ibuf_data),
    .e_valid(),
    .e_data(),
    .e_row(),
    .e_col(),
    .e_slice_first(),
    .e_slice_last(),
    .busy()
  );

  // Lane-1 loads of the second part still on their way to the arrays
  always_comb begin
    second_part_pending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (u_sequencer.load_delay_valid[i] && u_sequencer.load_delay_row[i] == 3'd1
          && u_sequencer.load_delay_part[i]) begin
        second_part_pending = 1'b1;
      end
    end
  end

  assign bias_differs = u_mutant.exp_bias[1] != u_original.exp_bias[1];
  assign early_tokens = step_valid | u_original.delay_token[0].valid | u_original.delay_token[1].valid;
  assign late_tokens = u_original.delay_token[2].valid | u_original.product_token.valid
                       | u_original.sum_token.valid | u_original.acc_token.valid;

  // Compare the two arrays once out of the first reset
  always_comb begin
    if (edges >= 3'd3) begin
      assert (u_mutant.busy == u_original.busy);
      assert (u_mutant.e_valid == u_original.e_valid);
      assert (u_mutant.e_row == u_original.e_row && u_mutant.e_col == u_original.e_col);
      assert (u_mutant.e_slice_first == u_original.e_slice_first);
      assert (u_mutant.e_slice_last == u_original.e_slice_last);
      // The bias adder reads the bias for the pixel in acc_token
      if (u_original.acc_token.valid) begin
        assert (u_mutant.exp_bias[1] == u_original.exp_bias[1]);
      end
      // The state names do not resolve through the hierarchy, so RUN and DRAIN are given by value.
      if (bias_differs) begin
        assert (!late_tokens);
        if (!second_part_pending) begin
          assert (u_sequencer.state != 3'd6 && u_sequencer.state != 3'd7);
          assert (!early_tokens);
        end
      end
    end
  end

endmodule
