// Weight table pair
module npu_table_pair (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          layer_switch,

  // Writes to the next-layer copy
  input  logic          wr_en,
  input  logic [7:0]    wr_addr,
  input  logic [127:0]  wr_data,

  // Reads from the current copy
  input  logic          rd_en,
  input  logic [7:0]    rd_addr,
  output logic [127:0]  rd_data
);

  logic current;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata [2];
  logic fetch;
  logic fetch_ram;
  logic capture;
  logic capture_ram;

  // Exchange the copies at the layer switch
  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
    end else if (layer_switch) begin
      current <= ~current;
    end
  end

  // Macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 2'b00;
      ram_we <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (current == 1'(m)) begin
          ram_ce[m] <= rd_en;
          ram_we[m] <= 1'b0;
        end else begin
          ram_ce[m] <= wr_en;
          ram_we[m] <= wr_en;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      ram_addr[m] <= current == 1'(m) ? rd_addr : wr_addr;
    end
    ram_wdata <= wr_data;
  end

  npu_sram_sp_256x128 u_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_ce[0] & ~scan_en),
    .write_enable(ram_we[0]),
    .addr(ram_addr[0]),
    .write_data(ram_wdata),
    .read_data(ram_rdata[0])
  );

  npu_sram_sp_256x128 u_ram1 (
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
    fetch_ram <= current;
    capture_ram <= fetch_ram;
    if (capture) begin
      rd_data <= ram_rdata[capture_ram];
    end
  end

endmodule
