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
  input  logic [63:0]   ibuf_data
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
  logic arrays_idle;
  logic first_part_seen;
  logic [2:0] first_part_row;
  logic first_part_on;
  logic [127:0] first_part_data;
  logic row0_first_part;
  logic row0_second_part;
  logic [7:0] row0_weight [16];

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

  // Keep each first-part load for the cycle after it
  always_ff @(posedge clk) begin
    first_part_seen <= load_valid && !load_part;
    first_part_row <= load_row;
    first_part_on <= load_row_on;
    first_part_data <= proj_table_data;
  end

  // Take the table read register's hold as proved by the project_table_hold job
  always_comb begin
    if (edges >= 3'd3 && first_part_seen && load_valid && load_part) begin
      assume (proj_table_data == first_part_data);
    end
  end

  assign arrays_idle = !expand_busy && !depthwise_busy && !project_busy;
  assign row0_first_part = load_valid && load_row == 3'd0 && !load_part;
  assign row0_second_part = load_valid && load_row == 3'd0 && load_part;

  for (genvar o = 0; o < 16; o++) begin : g_row0_weight
    assign row0_weight[o] = first_part_on ? first_part_data[8*o +: 8] : 8'd0;
  end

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

  // Strengthen the comparison to an inductive invariant
  // The state names do not resolve through the hierarchy, so LOAD is 5, RUN is 6 and
  // SWITCH is 1.
  always_comb begin
    if (edges >= 3'd3) begin
      // Equal pixel pipelines and clock gates
      assert (u_mutant.first_half == u_original.first_half);
      assert (u_mutant.second_half == u_original.second_half);
      assert (u_mutant.product_valid == u_original.product_valid);
      assert (u_mutant.sum_valid == u_original.sum_valid);
      assert (u_mutant.u_clock_gate.u_icg.enable_latched == u_original.u_clock_gate.u_icg.enable_latched);

      // Configuration changes only out of SWITCH
      if (layer_switch) begin
        assert (u_sequencer.state == 3'd1);
      end

      // Idle arrays until the sequencer runs
      if (u_sequencer.state <= 3'd5) begin
        assert (arrays_idle);
      end

      // Load steps in flight, four cycles from the table read
      if (u_sequencer.state == 3'd5) begin
        assert (u_sequencer.step <= 4'd3);
        for (int i = 0; i < 3; i++) begin
          if (u_sequencer.step > 4'(i)) begin
            assert (u_sequencer.load_delay_valid[i]);
            assert ({u_sequencer.load_delay_row[i], u_sequencer.load_delay_part[i]} == u_sequencer.step - 4'(i + 1));
          end
        end
      end

      // A first part is followed by the second part of its row
      if (u_sequencer.load_delay_valid[0] && !u_sequencer.load_delay_part[0]) begin
        assert (u_sequencer.state == 3'd5);
        assert (u_sequencer.step == {u_sequencer.load_delay_row[0], 1'b1});
        assert (u_sequencer.load_channel_on == u_sequencer.load_delay_on[0]);
      end
      for (int i = 1; i < 4; i++) begin
        if (u_sequencer.load_delay_valid[i] && !u_sequencer.load_delay_part[i]) begin
          assert (u_sequencer.load_delay_valid[i - 1] && u_sequencer.load_delay_part[i - 1]);
          assert (u_sequencer.load_delay_row[i - 1] == u_sequencer.load_delay_row[i]);
          assert (u_sequencer.load_delay_on[i - 1] == u_sequencer.load_delay_on[i]);
        end
      end

      // A second part follows the first part of its row
      for (int i = 0; i < 3; i++) begin
        if (u_sequencer.load_delay_valid[i] && u_sequencer.load_delay_part[i]) begin
          assert (u_sequencer.load_delay_valid[i + 1] && !u_sequencer.load_delay_part[i + 1]);
          assert (u_sequencer.load_delay_row[i + 1] == u_sequencer.load_delay_row[i]);
        end
      end
      if (row0_second_part) begin
        assert (first_part_seen && first_part_row == 3'd0 && first_part_on == load_row_on);
        assert (!depthwise_busy && !project_busy);
      end

      // The row-0 load comes out of LOAD into the first cycle of RUN
      for (int i = 0; i < 3; i++) begin
        if (u_sequencer.load_delay_valid[i] && u_sequencer.load_delay_row[i] == 3'd0
            && !u_sequencer.load_delay_part[i]) begin
          assert (u_sequencer.state == 3'd5 && u_sequencer.step == 4'(i + 1));
        end
      end
      if (row0_first_part) begin
        assert (u_sequencer.state == 3'd6 && arrays_idle);
      end

      // The original holds the word of its last row-0 load
      if (first_part_seen && first_part_row == 3'd0) begin
        for (int o = 0; o < 16; o++) begin
          assert (u_original.weight[0][o] == row0_weight[o]);
        end
      end

      // The weights differ only until the second part of a row-0 load
      if (u_mutant.weight[0] != u_original.weight[0]) begin
        assert (u_sequencer.state <= 3'd5 || row0_first_part || row0_second_part);
      end
    end
  end

endmodule
