// Pisolite-NPU top
module pisolite_npu
  import npu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Input stream
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  // Output stream
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  // Camera bus
  input  logic [127:0]  cam_in_data,
  input  logic [15:0]   cam_in_strb,
  input  logic [31:0]   cam_in_addr,
  output logic [127:0]  cam_out_data,
  output logic [15:0]   cam_out_strb,
  output logic [31:0]   cam_out_addr,

  // Configuration ring
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,
  output logic          ring_out_frame,

  // Scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int S = SLICE_WIDTH;

  // Resets
  logic core_reset;
  logic ring_reset;
  logic ring_reset_in_core;
  logic core_reset_in_ring;

  // Configuration and status
  logic cfg_pending;
  logic cfg_take;
  logic [1:0] cfg_cin_groups;
  logic [6:0] cfg_cexp_m1;
  logic cfg_cout16;
  logic [7:0] cfg_width_m1;
  logic [7:0] cfg_height_m1;
  logic cfg_residual;
  logic stat_busy;
  logic stream_error;
  logic [2:0] tables_loaded;
  logic [15:0] stat_tile_count;
  logic [7:0] stat_layer_count;

  // Stream input writes
  logic tile_wr_en;
  logic [7:0] tile_wr_addr;
  logic [127:0] tile_wr_data;
  logic tile_done;
  logic ibuf_free;
  logic [2:0] table_wr_en;
  logic [7:0] table_wr_addr;
  logic [127:0] table_wr_data;

  // Input buffer
  logic tile_ready;
  logic exp_rd_en;
  logic [7:0] exp_rd_addr;
  logic exp_rd_bank;
  logic exp_release;
  logic [63:0] exp_rd_data;
  logic res_rd_en;
  logic res_rd_half;
  logic [7:0] res_rd_addr;
  logic res_rd_last;
  logic [63:0] res_data0;
  logic [63:0] res_data1;

  // Tables
  logic exp_table_rd_en;
  logic [7:0] exp_table_rd_addr;
  logic [127:0] exp_table_data;
  logic dw_table_rd_en;
  logic [7:0] dw_table_rd_addr;
  logic [127:0] dw_table_data;
  logic proj_table_rd_en;
  logic [7:0] proj_table_rd_addr;
  logic [127:0] proj_table_data;
  logic load_valid;
  logic [2:0] load_row;
  logic load_part;
  logic load_row_on;
  logic record_valid;
  logic [3:0] record_index;

  // Arrays
  logic step_valid;
  logic [1:0] step_group;
  logic step_group_last;
  logic step_in_image;
  logic [3:0] step_row;
  logic [3:0] step_col;
  logic step_slice_first;
  logic step_slice_last;
  logic expand_busy;
  logic e_valid;
  logic [S*ACT_WIDTH-1:0] e_data;
  logic [3:0] e_row;
  logic [3:0] e_col;
  logic e_slice_first;
  logic e_slice_last;
  logic depthwise_busy;
  logic d_valid;
  logic [S*ACT_WIDTH-1:0] d_data;
  logic [5:0] d_pixel;
  logic d_slice_first;
  logic d_slice_last;
  logic project_busy;
  logic request_valid;
  logic [5:0] request_pixel;
  logic request_half;
  logic request_first;
  logic request_last;
  logic [8*PROJECT_SUM_WIDTH-1:0] product_sum;

  // Partial sums and output
  logic final_valid;
  logic [5:0] final_pixel;
  logic final_half;
  logic [8*PSUM_WIDTH-1:0] final_sum;
  logic [2:0] tile_width_m1;
  logic [2:0] tile_height_m1;
  logic obuf_wr_en;
  logic [6:0] obuf_wr_addr;
  logic [63:0] obuf_wr_data;
  logic tile_end;
  logic obuf_free;
  logic read_ready;
  logic [2:0] read_width_m1;
  logic [2:0] read_height_m1;
  logic read_cout16;
  logic obuf_rd_en;
  logic [6:0] obuf_rd_addr;
  logic [63:0] obuf_rd_data;
  logic tile_sent;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  npu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(core_reset)
  );

  npu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset)
  );

  npu_reset_sync u_ring_reset_in_core (
    .clk(clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset_in_core)
  );

  npu_reset_sync u_core_reset_in_ring (
    .clk(ring_clk),
    .reset_n_in(rst_n),
    .reset(core_reset_in_ring)
  );

  // Camera bus
  npu_cam_pipe u_cam_pipe (
    .clk(clk),
    .cam_in_data(cam_in_data),
    .cam_in_strb(cam_in_strb),
    .cam_in_addr(cam_in_addr),
    .cam_out_data(cam_out_data),
    .cam_out_strb(cam_out_strb),
    .cam_out_addr(cam_out_addr)
  );

  // Configuration ring
  npu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_in_ring(core_reset_in_ring),
    .clk(clk),
    .reset(core_reset),
    .ring_reset_in_core(ring_reset_in_core),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .cfg_take(cfg_take),
    .stat_busy(stat_busy),
    .stat_stream_error(stream_error),
    .stat_tables_loaded(tables_loaded),
    .stat_tile_count(stat_tile_count),
    .stat_layer_count(stat_layer_count),
    .cfg_pending(cfg_pending),
    .cfg_cin_groups(cfg_cin_groups),
    .cfg_cexp_m1(cfg_cexp_m1),
    .cfg_cout16(cfg_cout16),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_residual(cfg_residual)
  );

  // Input stream
  npu_stream_in u_stream_in (
    .clk(clk),
    .reset(core_reset),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .ibuf_free(ibuf_free),
    .layer_switch(cfg_take),
    .tile_wr_en(tile_wr_en),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .tile_done(tile_done),
    .table_wr_en(table_wr_en),
    .table_wr_addr(table_wr_addr),
    .table_wr_data(table_wr_data),
    .tables_loaded(tables_loaded),
    .stream_error(stream_error)
  );

  // Sequencer
  npu_sequencer u_sequencer (
    .clk(clk),
    .reset(core_reset),
    .cfg_pending(cfg_pending),
    .cfg_cin_groups(cfg_cin_groups),
    .cfg_cexp_m1(cfg_cexp_m1),
    .cfg_cout16(cfg_cout16),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .tables_loaded(tables_loaded),
    .layer_switch(cfg_take),
    .stat_busy(stat_busy),
    .stat_tile_count(stat_tile_count),
    .stat_layer_count(stat_layer_count),
    .tile_ready(tile_ready),
    .obuf_free(obuf_free),
    .expand_busy(expand_busy),
    .depthwise_busy(depthwise_busy),
    .project_busy(project_busy),
    .tile_written(tile_end),
    .exp_table_rd_en(exp_table_rd_en),
    .exp_table_rd_addr(exp_table_rd_addr),
    .dw_table_rd_en(dw_table_rd_en),
    .dw_table_rd_addr(dw_table_rd_addr),
    .proj_table_rd_en(proj_table_rd_en),
    .proj_table_rd_addr(proj_table_rd_addr),
    .load_valid(load_valid),
    .load_row(load_row),
    .load_part(load_part),
    .load_row_on(load_row_on),
    .record_valid(record_valid),
    .record_index(record_index),
    .step_valid(step_valid),
    .step_group(step_group),
    .step_group_last(step_group_last),
    .step_in_image(step_in_image),
    .step_row(step_row),
    .step_col(step_col),
    .step_slice_first(step_slice_first),
    .step_slice_last(step_slice_last),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_bank(exp_rd_bank),
    .exp_release(exp_release),
    .tile_width_m1(tile_width_m1),
    .tile_height_m1(tile_height_m1)
  );

  // Input buffer
  npu_ibuf u_ibuf (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .residual_on(cfg_residual),
    .tile_wr_en(tile_wr_en),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .tile_done(tile_done),
    .ibuf_free(ibuf_free),
    .tile_ready(tile_ready),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_bank(exp_rd_bank),
    .exp_release(exp_release),
    .exp_rd_data(exp_rd_data),
    .res_rd_en(res_rd_en),
    .res_rd_half(res_rd_half),
    .res_rd_addr(res_rd_addr),
    .res_rd_last(res_rd_last),
    .res_data0(res_data0),
    .res_data1(res_data1)
  );

  // Weight tables
  npu_table_pair u_exp_tables (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .layer_switch(cfg_take),
    .wr_en(table_wr_en[0]),
    .wr_addr(table_wr_addr),
    .wr_data(table_wr_data),
    .rd_en(exp_table_rd_en),
    .rd_addr(exp_table_rd_addr),
    .rd_data(exp_table_data)
  );

  npu_table_pair u_dw_tables (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .layer_switch(cfg_take),
    .wr_en(table_wr_en[1]),
    .wr_addr(table_wr_addr),
    .wr_data(table_wr_data),
    .rd_en(dw_table_rd_en),
    .rd_addr(dw_table_rd_addr),
    .rd_data(dw_table_data)
  );

  npu_table_pair u_proj_tables (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .layer_switch(cfg_take),
    .wr_en(table_wr_en[2]),
    .wr_addr(table_wr_addr),
    .wr_data(table_wr_data),
    .rd_en(proj_table_rd_en),
    .rd_addr(proj_table_rd_addr),
    .rd_data(proj_table_data)
  );

  // Expansion array
  npu_expand u_expand (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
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
    .ibuf_data(exp_rd_data),
    .e_valid(e_valid),
    .e_data(e_data),
    .e_row(e_row),
    .e_col(e_col),
    .e_slice_first(e_slice_first),
    .e_slice_last(e_slice_last),
    .busy(expand_busy)
  );

  // Depthwise unit
  npu_depthwise u_depthwise (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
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

  // Projection array
  npu_project u_project (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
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
    .request_valid(request_valid),
    .request_pixel(request_pixel),
    .request_half(request_half),
    .request_first(request_first),
    .request_last(request_last),
    .product_sum(product_sum),
    .busy(project_busy)
  );

  // Partial-sum store
  npu_psum u_psum (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_pixel(request_pixel),
    .request_half(request_half),
    .request_first(request_first),
    .request_last(request_last),
    .product_sum(product_sum),
    .final_valid(final_valid),
    .final_pixel(final_pixel),
    .final_half(final_half),
    .final_sum(final_sum)
  );

  // Output stage
  npu_output u_output (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cin_groups(cfg_cin_groups),
    .cout16(cfg_cout16),
    .residual_on(cfg_residual),
    .tile_width_m1(tile_width_m1),
    .tile_height_m1(tile_height_m1),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_data(proj_table_data[63:0]),
    .final_valid(final_valid),
    .final_pixel(final_pixel),
    .final_half(final_half),
    .final_sum(final_sum),
    .res_rd_en(res_rd_en),
    .res_rd_half(res_rd_half),
    .res_rd_addr(res_rd_addr),
    .res_rd_last(res_rd_last),
    .res_data0(res_data0),
    .res_data1(res_data1),
    .wr_en(obuf_wr_en),
    .wr_addr(obuf_wr_addr),
    .wr_data(obuf_wr_data),
    .tile_end(tile_end)
  );

  // Output buffer
  npu_obuf u_obuf (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .wr_en(obuf_wr_en),
    .wr_addr(obuf_wr_addr),
    .wr_data(obuf_wr_data),
    .tile_end(tile_end),
    .tile_width_m1(tile_width_m1),
    .tile_height_m1(tile_height_m1),
    .tile_cout16(cfg_cout16),
    .write_free(obuf_free),
    .read_ready(read_ready),
    .read_width_m1(read_width_m1),
    .read_height_m1(read_height_m1),
    .read_cout16(read_cout16),
    .rd_en(obuf_rd_en),
    .rd_addr(obuf_rd_addr),
    .rd_data(obuf_rd_data),
    .tile_sent(tile_sent)
  );

  // Output stream
  npu_stream_out u_stream_out (
    .clk(clk),
    .reset(core_reset),
    .read_ready(read_ready),
    .read_width_m1(read_width_m1),
    .read_height_m1(read_height_m1),
    .read_cout16(read_cout16),
    .rd_en(obuf_rd_en),
    .rd_addr(obuf_rd_addr),
    .rd_data(obuf_rd_data),
    .tile_sent(tile_sent),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
