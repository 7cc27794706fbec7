// Input tile buffer
module npu_ibuf (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          residual_on,

  // Tile writes from the stream input
  input  logic          tile_wr_en,
  input  logic [7:0]    tile_wr_addr,
  input  logic [127:0]  tile_wr_data,
  input  logic          tile_done,
  output logic          ibuf_free,

  // Expansion reads from the sequencer
  output logic          tile_ready,
  input  logic          exp_rd_en,
  input  logic [7:0]    exp_rd_addr,
  input  logic          exp_rd_bank,
  input  logic          exp_release,
  output logic [63:0]   exp_rd_data,

  // Residual reads from the output stage
  input  logic          res_rd_en,
  input  logic          res_rd_half,
  input  logic [7:0]    res_rd_addr,
  input  logic          res_rd_last,
  output logic [63:0]   res_data0,
  output logic [63:0]   res_data1
);

  // Macro index = 2 x buffer + bank: a0, a1, b0, b1
  logic [1:0] full;
  logic write_buffer;
  logic read_buffer;
  logic expansion_done;
  logic residual_done;
  logic release_now;

  logic [1:0] pending_valid;
  logic [7:0] pending_addr [2];
  logic [1:0] pending_last;
  logic [1:0] wanted;
  logic [7:0] wanted_addr [2];
  logic [1:0] wanted_last;
  logic [1:0] serve;

  logic [3:0] ram_ce;
  logic [3:0] ram_we;
  logic [7:0] ram_addr [4];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [4];

  logic exp_fetch;
  logic [1:0] exp_fetch_ram;
  logic exp_capture;
  logic [1:0] exp_capture_ram;
  logic [1:0] res_fetch;
  logic [1:0] res_capture;
  logic res_fetch_buffer;
  logic res_capture_buffer;

  // Buffer states
  assign ibuf_free = ~full[write_buffer];
  assign tile_ready = full[read_buffer];
  assign release_now = expansion_done & (residual_done | ~residual_on);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      expansion_done <= 1'b0;
      residual_done <= 1'b0;
    end else begin
      if (tile_done) begin
        full[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
      end
      if (release_now) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
        expansion_done <= 1'b0;
        residual_done <= 1'b0;
      end else begin
        if (exp_release) begin
          expansion_done <= 1'b1;
        end
        if (|(serve & wanted_last)) begin
          residual_done <= 1'b1;
        end
      end
    end
  end

  // Residual requests wait while the expansion holds their bank.
  // Half h always reads bank h of the tile being computed.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      wanted[h] = pending_valid[h] | (res_rd_en & res_rd_half == 1'(h));
      wanted_addr[h] = pending_valid[h] ? pending_addr[h] : res_rd_addr;
      wanted_last[h] = pending_valid[h] ? pending_last[h] : res_rd_last;
      serve[h] = wanted[h] & ~(exp_rd_en & exp_rd_bank == 1'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 2'b00;
    end else begin
      pending_valid <= wanted & ~serve;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pending_addr[h] <= wanted_addr[h];
      pending_last[h] <= wanted_last[h];
    end
  end

  // Macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 4'b0000;
      ram_we <= 4'b0000;
    end else begin
      for (int m = 0; m < 4; m++) begin
        ram_ce[m] <= 1'b0;
        ram_we[m] <= 1'b0;
        if (tile_wr_en && write_buffer == 1'(m / 2)) begin
          ram_ce[m] <= 1'b1;
          ram_we[m] <= 1'b1;
        end else if (read_buffer == 1'(m / 2)) begin
          if (exp_rd_en && exp_rd_bank == 1'(m % 2)) begin
            ram_ce[m] <= 1'b1;
          end else if (serve[m % 2]) begin
            ram_ce[m] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (tile_wr_en && write_buffer == 1'(m / 2)) begin
        ram_addr[m] <= tile_wr_addr;
      end else if (exp_rd_en && exp_rd_bank == 1'(m % 2)) begin
        ram_addr[m] <= exp_rd_addr;
      end else begin
        ram_addr[m] <= wanted_addr[m % 2];
      end
    end
    ram_wdata[0] <= tile_wr_data[63:0];
    ram_wdata[1] <= tile_wr_data[127:64];
  end

  // Input macros
  npu_sram_sp_256x64 u_ram_a0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[0] & ~scan_en),
    .write_enable(ram_we[0]),
    .addr(ram_addr[0]),
    .write_data(ram_wdata[0]),
    .read_data(ram_rdata[0])
  );

  npu_sram_sp_256x64 u_ram_a1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[1] & ~scan_en),
    .write_enable(ram_we[1]),
    .addr(ram_addr[1]),
    .write_data(ram_wdata[1]),
    .read_data(ram_rdata[1])
  );

  npu_sram_sp_256x64 u_ram_b0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[2] & ~scan_en),
    .write_enable(ram_we[2]),
    .addr(ram_addr[2]),
    .write_data(ram_wdata[0]),
    .read_data(ram_rdata[2])
  );

  npu_sram_sp_256x64 u_ram_b1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[3] & ~scan_en),
    .write_enable(ram_we[3]),
    .addr(ram_addr[3]),
    .write_data(ram_wdata[1]),
    .read_data(ram_rdata[3])
  );

  // Track reads to their data
  always_ff @(posedge clk) begin
    if (reset) begin
      exp_fetch <= 1'b0;
      exp_capture <= 1'b0;
      res_fetch <= 2'b00;
      res_capture <= 2'b00;
    end else begin
      exp_fetch <= exp_rd_en;
      exp_capture <= exp_fetch;
      res_fetch <= serve;
      res_capture <= res_fetch;
    end
  end

  always_ff @(posedge clk) begin
    exp_fetch_ram <= {read_buffer, exp_rd_bank};
    exp_capture_ram <= exp_fetch_ram;
    res_fetch_buffer <= read_buffer;
    res_capture_buffer <= res_fetch_buffer;
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (exp_capture) begin
      exp_rd_data <= ram_rdata[exp_capture_ram];
    end
    if (res_capture[0]) begin
      res_data0 <= ram_rdata[{res_capture_buffer, 1'b0}];
    end
    if (res_capture[1]) begin
      res_data1 <= ram_rdata[{res_capture_buffer, 1'b1}];
    end
  end

`ifndef SYNTHESIS
  // Start the checks once the reset has held for three cycles, because the
  // state before the first reset is unknown
  logic [1:0] reset_cycles;
  logic checks_on;

  initial begin
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset === 1'b1 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  assign checks_on = reset_cycles == 2'd3;

  // The stream input only writes a free buffer, which is never read
  property write_only_free_buffer;
    @(posedge clk) disable iff (reset || !checks_on)
      tile_wr_en |-> !full[write_buffer];
  endproperty

  assert property (write_only_free_buffer);

`endif

endmodule
