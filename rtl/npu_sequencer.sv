// Tile and slice sequencer
module npu_sequencer
  import npu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // Committed configuration and layer switch
  input  logic          cfg_pending,
  input  logic [1:0]    cfg_cin_groups,
  input  logic [6:0]    cfg_cexp_m1,
  input  logic          cfg_cout16,
  input  logic [7:0]    cfg_width_m1,
  input  logic [7:0]    cfg_height_m1,
  input  logic [2:0]    tables_loaded,
  output logic          layer_switch,

  // Status
  output logic          stat_busy,
  output logic [15:0]   stat_tile_count,
  output logic [7:0]    stat_layer_count,

  // Buffers and array activity
  input  logic          tile_ready,
  input  logic          obuf_free,
  input  logic          expand_busy,
  input  logic          depthwise_busy,
  input  logic          project_busy,
  input  logic          tile_written,

  // Table reads
  output logic          exp_table_rd_en,
  output logic [7:0]    exp_table_rd_addr,
  output logic          dw_table_rd_en,
  output logic [7:0]    dw_table_rd_addr,
  output logic          proj_table_rd_en,
  output logic [7:0]    proj_table_rd_addr,

  // Weight and record loads, aligned with the table read data
  output logic          load_valid,
  output logic [2:0]    load_row,
  output logic          load_part,
  output logic          load_row_on,
  output logic          record_valid,
  output logic [3:0]    record_index,

  // Expansion steps and input buffer reads
  output logic          step_valid,
  output logic [1:0]    step_group,
  output logic          step_group_last,
  output logic          step_in_image,
  output logic [3:0]    step_row,
  output logic [3:0]    step_col,
  output logic          step_slice_first,
  output logic          step_slice_last,
  output logic          exp_rd_en,
  output logic [7:0]    exp_rd_addr,
  output logic          exp_rd_bank,
  output logic          exp_release,

  // Current tile
  output logic [2:0]    tile_width_m1,
  output logic [2:0]    tile_height_m1
);

  localparam int S = SLICE_WIDTH;

  typedef enum logic [2:0] {
    IDLE,
    SWITCH,
    RECORDS,
    TILE,
    SLICE,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic [3:0] step;
  logic [4:0] tile_x;
  logic [4:0] tile_y;
  logic last_col;
  logic last_row;
  logic [7:0] base;
  logic slice_first;
  logic slice_last;
  logic [1:0] phase;
  logic [1:0] phase_last;
  logic [3:0] row;
  logic [3:0] col;
  logic [7:0] word_base;
  logic last_window_col;
  logic last_window_row;
  logic pixel_end;
  logic in_image;
  logic group_issue;
  logic tile_written_seen;
  logic arrays_idle;

  logic [3:0] load_delay_valid;
  logic [2:0] load_delay_row [4];
  logic [3:0] load_delay_part;
  logic [3:0] load_delay_on;
  logic [3:0] record_delay_valid;
  logic [3:0] record_delay_index [4];

  logic [2:0] load_step_row;
  logic load_step_part;
  logic [7:0] load_channel;
  logic load_channel_on;

  // Pixel interval I = max(2, Cin/8), as its last phase
  assign phase_last = cfg_cin_groups == 2'd0 ? 2'd1 : cfg_cin_groups;

  // Slice position
  assign slice_first = base == 8'd0;
  assign slice_last = 9'(base) + 9'(S) > 9'(cfg_cexp_m1);

  // Window position
  assign last_window_col = col == 4'(tile_width_m1) + 4'd2;
  assign last_window_row = row == 4'(tile_height_m1) + 4'd2;
  assign pixel_end = phase == phase_last;
  assign group_issue = state == RUN && phase <= cfg_cin_groups;

  always_comb begin
    in_image = 1'b1;
    if (col == 4'd0 && tile_x == 5'd0) begin
      in_image = 1'b0;
    end
    if (last_window_col && last_col) begin
      in_image = 1'b0;
    end
    if (row == 4'd0 && tile_y == 5'd0) begin
      in_image = 1'b0;
    end
    if (last_window_row && last_row) begin
      in_image = 1'b0;
    end
  end

  assign arrays_idle = ~(expand_busy | depthwise_busy | project_busy);

  // Load step: two table words per expanded channel
  assign load_step_row = step[3:1];
  assign load_step_part = step[0];
  assign load_channel = base + 8'(load_step_row);
  assign load_channel_on = load_channel <= 8'(cfg_cexp_m1);

  // Walk layers, tiles, slices and pixels
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      layer_switch <= 1'b0;
      step <= 4'd0;
      tile_x <= 5'd0;
      tile_y <= 5'd0;
      base <= 8'd0;
      phase <= 2'd0;
      row <= 4'd0;
      col <= 4'd0;
      word_base <= 8'd0;
      stat_busy <= 1'b0;
      stat_layer_count <= 8'd0;
    end else begin
      layer_switch <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_pending && tables_loaded == 3'b111) begin
            layer_switch <= 1'b1;
            state <= SWITCH;
          end
        end

        SWITCH: begin
          stat_busy <= 1'b1;
          step <= 4'd0;
          state <= RECORDS;
        end

        RECORDS: begin
          step <= step + 4'd1;
          if (step == {cfg_cout16, 3'd7}) begin
            tile_x <= 5'd0;
            tile_y <= 5'd0;
            state <= TILE;
          end
        end

        TILE: begin
          base <= 8'd0;
          if (tile_ready) begin
            state <= SLICE;
          end
        end

        SLICE: begin
          step <= 4'd0;
          if (!slice_last || obuf_free) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          step <= step + 4'd1;
          phase <= 2'd0;
          row <= 4'd0;
          col <= 4'd0;
          word_base <= 8'd0;
          if (step == 4'(2 * S - 1)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (pixel_end) begin
            phase <= 2'd0;
            word_base <= word_base + (cfg_cin_groups[1] ? 8'd2 : 8'd1);
            if (last_window_col) begin
              col <= 4'd0;
              row <= row + 4'd1;
              if (last_window_row) begin
                state <= DRAIN;
              end
            end else begin
              col <= col + 4'd1;
            end
          end else begin
            phase <= phase + 2'd1;
          end
        end

        DRAIN: begin
          if (arrays_idle && (!slice_last || tile_written_seen)) begin
            if (!slice_last) begin
              base <= base + 8'(S);
              state <= SLICE;
            end else if (last_col && last_row) begin
              stat_busy <= 1'b0;
              stat_layer_count <= stat_layer_count + 8'd1;
              state <= IDLE;
            end else begin
              if (last_col) begin
                tile_x <= 5'd0;
                tile_y <= tile_y + 5'd1;
              end else begin
                tile_x <= tile_x + 5'd1;
              end
              state <= TILE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tile size from its position
  assign last_col = tile_x == cfg_width_m1[7:3];
  assign last_row = tile_y == cfg_height_m1[7:3];

  always_ff @(posedge clk) begin
    if (state == TILE) begin
      tile_width_m1 <= last_col ? cfg_width_m1[2:0] : 3'd7;
      tile_height_m1 <= last_row ? cfg_height_m1[2:0] : 3'd7;
    end
  end

  // Count finished tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_tile_count <= 16'd0;
      tile_written_seen <= 1'b0;
    end else begin
      if (tile_written) begin
        stat_tile_count <= stat_tile_count + 16'd1;
      end
      if (state == TILE) begin
        tile_written_seen <= 1'b0;
      end else if (tile_written) begin
        tile_written_seen <= 1'b1;
      end
    end
  end

  // Table reads
  always_ff @(posedge clk) begin
    if (reset) begin
      exp_table_rd_en <= 1'b0;
      dw_table_rd_en <= 1'b0;
      proj_table_rd_en <= 1'b0;
    end else begin
      exp_table_rd_en <= state == LOAD && load_channel_on && (!load_step_part || cfg_cin_groups[1]);
      dw_table_rd_en <= state == LOAD && load_channel_on;
      proj_table_rd_en <= (state == LOAD && load_channel_on && !load_step_part) || state == RECORDS;
    end
  end

  always_ff @(posedge clk) begin
    exp_table_rd_addr <= {load_channel[6:0], load_step_part};
    dw_table_rd_addr <= {load_channel[6:0], load_step_part};
    proj_table_rd_addr <= state == RECORDS ? {4'b1000, step} : {1'b0, load_channel[6:0]};
  end

  // Delay the load strobes to the read data, four cycles on
  always_ff @(posedge clk) begin
    if (reset) begin
      load_delay_valid <= 4'b0000;
      record_delay_valid <= 4'b0000;
    end else begin
      load_delay_valid <= {load_delay_valid[2:0], state == LOAD};
      record_delay_valid <= {record_delay_valid[2:0], state == RECORDS};
    end
  end

  always_ff @(posedge clk) begin
    load_delay_row[0] <= load_step_row;
    record_delay_index[0] <= step;
    for (int i = 1; i < 4; i++) begin
      load_delay_row[i] <= load_delay_row[i - 1];
      record_delay_index[i] <= record_delay_index[i - 1];
    end
    load_delay_part <= {load_delay_part[2:0], load_step_part};
    load_delay_on <= {load_delay_on[2:0], load_channel_on};
  end

  assign load_valid = load_delay_valid[3];
  assign load_row = load_delay_row[3];
  assign load_part = load_delay_part[3];
  assign load_row_on = load_delay_on[3];
  assign record_valid = record_delay_valid[3];
  assign record_index = record_delay_index[3];

  // Expansion steps, one channel group per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      exp_rd_en <= 1'b0;
      exp_release <= 1'b0;
    end else begin
      step_valid <= group_issue;
      exp_rd_en <= group_issue;
      exp_release <= group_issue && slice_last && phase == cfg_cin_groups
                     && last_window_col && last_window_row;
    end
  end

  always_ff @(posedge clk) begin
    step_group <= phase;
    step_group_last <= phase == cfg_cin_groups;
    step_in_image <= in_image;
    step_row <= row;
    step_col <= col;
    step_slice_first <= slice_first;
    step_slice_last <= slice_last;
    exp_rd_addr <= word_base + 8'(phase[1]);
    exp_rd_bank <= phase[0];
  end

endmodule
