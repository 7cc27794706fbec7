// Lane-0 weight mutant against the projection array

module project_lane0_weight_proof
  import npu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          cfg_pending,
  input  logic [1:0]    committed_cin_groups,
  input  logic [6:0]    committed_cexp_m1,
  input  logic          committed_cout16,
  input  logic [7:0]    committed_width_m1,
  input  logic [7:0]    committed_height_m1,
  input  logic [2:0]    tables_loaded,
  input  logic          tile_ready,
  input  logic          obuf_free,
  input  logic          tile_written,
  input  logic          table_wr_en,
  input  logic [7:0]    table_wr_addr,
  input  logic [127:0]  table_wr_data,
  input  logic [127:0]  exp_table_data,
  input  logic [127:0]  dw_table_data,
  input  logic [63:0]   ibuf_data,
  input  logic [127:0]  sram_read_data
);

  logic [2:0] edges = 3'd0;

  logic [1:0] cfg_cin_groups;
  logic [6:0] cfg_cexp_m1;
  logic cfg_cout16;
  logic [7:0] cfg_width_m1;
  logic [7:0] cfg_height_m1;
  logic layer_switch;
  logic proj_table_rd_en;
  logic [7:0] proj_table_rd_addr;
  logic [127:0] proj_table_data;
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
  logic e_valid;
  logic [13:0] e_data;
  logic [3:0] e_row;
  logic [3:0] e_col;
  logic e_slice_first;
  logic e_slice_last;
  logic d_valid;
  logic [13:0] d_data;
  logic [5:0] d_pixel;
  logic d_slice_first;
  logic d_slice_last;
  logic expand_busy;
  logic depthwise_busy;
  logic project_busy;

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

  // Take the committed configuration at a layer switch, as the core's copy does
  // A free configuration would change the channel count between the two parts of
  // a load, which the block never does.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_cin_groups <= '0;
      cfg_cexp_m1 <= '0;
      cfg_cout16 <= 1'b0;
      cfg_width_m1 <= '0;
      cfg_height_m1 <= '0;
    end else if (layer_switch) begin
      cfg_cin_groups <= committed_cin_groups;
      cfg_cexp_m1 <= committed_cexp_m1;
      cfg_cout16 <= committed_cout16;
      cfg_width_m1 <= committed_width_m1;
      cfg_height_m1 <= committed_height_m1;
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
    .layer_switch(layer_switch),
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
    .proj_table_rd_en(proj_table_rd_en),
    .proj_table_rd_addr(proj_table_rd_addr),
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

  npu_expand u_expand (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .exp_table_data(exp_table_data),
    .exp_record(dw_table_data[63:0]),
    .step_valid(step_valid),
    .step_group(step_group),
    .step_group_last(step_group_last),
    .step_in_image(step_in_image),
    .step_row(step_row),
    .step_col(step_col),
    .step_slice_first(step_slice_first),
    .step_slice_last(step_slice_last),
    .ibuf_data(ibuf_data),
    .e_valid(e_valid),
    .e_data(e_data),
    .e_row(e_row),
    .e_col(e_col),
    .e_slice_first(e_slice_first),
    .e_slice_last(e_slice_last),
    .busy(expand_busy)
  );

  npu_depthwise u_depthwise (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .dw_table_data(dw_table_data),
    .e_valid(e_valid),
    .e_data(e_data),
    .e_row(e_row),
    .e_col(e_col),
    .e_slice_first(e_slice_first),
    .e_slice_last(e_slice_last),
    .d_valid(d_valid),
    .d_data(d_data),
    .d_pixel(d_pixel),
    .d_slice_first(d_slice_first),
    .d_slice_last(d_slice_last),
    .busy(depthwise_busy)
  );

  npu_table_pair u_proj_tables (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .layer_switch(layer_switch),
    .wr_en(table_wr_en),
    .wr_addr(table_wr_addr),
    .wr_data(table_wr_data),
    .rd_en(proj_table_rd_en),
    .rd_addr(proj_table_rd_addr),
    .rd_data(proj_table_data)
  );

  npu_project u_original (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .cout16(cfg_cout16),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .proj_table_data(proj_table_data),
    .d_valid(d_valid),
    .d_data(d_data),
    .d_pixel(d_pixel),
    .d_slice_first(d_slice_first),
    .d_slice_last(d_slice_last),
    .request_valid(),
    .request_pixel(),
    .request_half(),
    .request_first(),
    .request_last(),
    .product_sum(),
    .busy(project_busy)
  );

  npu_project_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .cout16(cfg_cout16),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .proj_table_data(proj_table_data),
    .d_valid(d_valid),
    .d_data(d_data),
    .d_pixel(d_pixel),
    .d_slice_first(d_slice_first),
    .d_slice_last(d_slice_last),
    .request_valid(),
    .request_pixel(),
    .request_half(),
    .request_first(),
    .request_last(),
    .product_sum(),
    .busy()
  );

  // Compare the two arrays once out of the first reset
  always_comb begin
    if (edges >= 3'd3) begin
      assert (u_mutant.busy == u_original.busy);
      assert (u_mutant.request_valid == u_original.request_valid);
      assert (u_mutant.request_pixel == u_original.request_pixel);
      assert (u_mutant.request_half == u_original.request_half);
      assert (u_mutant.request_first == u_original.request_first);
      assert (u_mutant.request_last == u_original.request_last);
      // The multipliers read the weights for the pixel in request
      if (u_original.request.valid) begin
        assert (u_mutant.weight[0] == u_original.weight[0]);
      end
    end
  end

endmodule
