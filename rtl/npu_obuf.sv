// Output tile buffer
module npu_obuf (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Writes from the output stage
  input  logic          wr_en,
  input  logic [6:0]    wr_addr,
  input  logic [63:0]   wr_data,
  input  logic          tile_end,
  input  logic [2:0]    tile_width_m1,
  input  logic [2:0]    tile_height_m1,
  input  logic          tile_cout16,
  output logic          write_free,

  // Reads from the stream output
  output logic          read_ready,
  output logic [2:0]    read_width_m1,
  output logic [2:0]    read_height_m1,
  output logic          read_cout16,
  input  logic          rd_en,
  input  logic [6:0]    rd_addr,
  output logic [63:0]   rd_data,
  input  logic          tile_sent
);

  logic [1:0] full;
  logic write_buffer;
  logic read_buffer;
  logic [2:0] stored_width_m1 [2];
  logic [2:0] stored_height_m1 [2];
  logic [1:0] stored_cout16;

  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [2];
  logic fetch;
  logic fetch_ram;
  logic capture;
  logic capture_ram;

  // Buffer states
  assign write_free = ~full[write_buffer];
  assign read_ready = full[read_buffer];
  assign read_width_m1 = stored_width_m1[read_buffer];
  assign read_height_m1 = stored_height_m1[read_buffer];
  assign read_cout16 = stored_cout16[read_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (wr_en && tile_end) begin
        full[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
      end
      if (tile_sent) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en && tile_end) begin
      stored_width_m1[write_buffer] <= tile_width_m1;
      stored_height_m1[write_buffer] <= tile_height_m1;
      stored_cout16[write_buffer] <= tile_cout16;
    end
  end

  // Macro inputs, one tile in the lower half of each macro
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 2'b00;
      ram_we <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ram_ce[m] <= (wr_en && write_buffer == 1'(m)) || (rd_en && read_buffer == 1'(m));
        ram_we[m] <= wr_en && write_buffer == 1'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      ram_addr[m] <= (wr_en && write_buffer == 1'(m)) ? {1'b0, wr_addr} : {1'b0, rd_addr};
    end
    ram_wdata <= wr_data;
  end

  npu_sram_sp_256x64 u_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[0] & ~scan_en),
    .write_enable(ram_we[0]),
    .addr(ram_addr[0]),
    .write_data(ram_wdata),
    .read_data(ram_rdata[0])
  );

  npu_sram_sp_256x64 u_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[1] & ~scan_en),
    .write_enable(ram_we[1]),
    .addr(ram_addr[1]),
    .write_data(ram_wdata),
    .read_data(ram_rdata[1])
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch <= 1'b0;
      capture <= 1'b0;
    end else begin
      fetch <= rd_en;
      capture <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_ram <= read_buffer;
    capture_ram <= fetch_ram;
    if (capture) begin
      rd_data <= ram_rdata[capture_ram];
    end
  end

endmodule
