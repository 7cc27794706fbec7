// Projection table read data over a load's two parts

module project_table_hold_proof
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
  input  logic          expand_busy,
  input  logic          depthwise_busy,
  input  logic          project_busy,
  input  logic          tile_written,
  input  logic          table_wr_en,
  input  logic [7:0]    table_wr_addr,
  input  logic [127:0]  table_wr_data
);

  logic [2:0] edges = 3'd0;

  logic layer_switch;
  logic proj_table_rd_en;
  logic [7:0] proj_table_rd_addr;
  logic [127:0] proj_table_data;
  logic load_valid;
  logic load_part;
  logic first_part_seen;
  logic [127:0] first_part_data;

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
    .load_row(),
    .load_part(load_part),
    .load_row_on(),
    .record_valid(),
    .record_index(),
    .step_valid(),
    .step_group(),
    .step_group_last(),
    .step_in_image(),
    .step_row(),
    .step_col(),
    .step_slice_first(),
    .step_slice_last(),
    .exp_rd_en(),
    .exp_rd_addr(),
    .exp_rd_bank(),
    .exp_release(),
    .tile_width_m1(),
    .tile_height_m1()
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

  // Keep the read data of each first-part load
  always_ff @(posedge clk) begin
    first_part_seen <= load_valid && !load_part;
    first_part_data <= proj_table_data;
  end

  // Same read data on the second part
  always_comb begin
    if (edges >= 3'd3 && first_part_seen && load_valid && load_part) begin
      assert (proj_table_data == first_part_data);
    end
  end

endmodule
