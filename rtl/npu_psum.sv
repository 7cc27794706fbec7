// Partial-sum store and accumulate
module npu_psum
  import npu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Request from the projection array, product sums two cycles later
  input  logic                              request_valid,
  input  logic [5:0]                        request_pixel,
  input  logic                              request_half,
  input  logic                              request_first,
  input  logic                              request_last,
  input  logic [8*PROJECT_SUM_WIDTH-1:0]    product_sum,

  // Finished sums of the last slice
  output logic                              final_valid,
  output logic [5:0]                        final_pixel,
  output logic                              final_half,
  output logic [8*PSUM_WIDTH-1:0]           final_sum
);

  logic [6:0] read_addr;
  logic read_en;
  logic fetch_valid;
  logic fetch_first;
  logic fetch_last;
  logic capture_valid;
  logic [6:0] capture_addr;
  logic capture_first;
  logic capture_last;
  logic [6:0] write_addr;
  logic write_en;
  logic sum_valid;

  logic [63:0] read_data [4];
  logic [PSUM_WIDTH-1:0] stored [8];
  logic [PSUM_WIDTH-1:0] operand [8];
  logic [PSUM_WIDTH-1:0] accumulated [8];

  // Read one word per request, except on the first slice
  always_ff @(posedge clk) begin
    if (reset) begin
      read_en <= 1'b0;
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
      write_en <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_en <= request_valid & ~request_first;
      fetch_valid <= request_valid;
      capture_valid <= fetch_valid;
      write_en <= capture_valid & ~capture_last;
      sum_valid <= capture_valid & capture_last;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {request_pixel, request_half};
    fetch_first <= request_first;
    fetch_last <= request_last;
    capture_addr <= read_addr;
    capture_first <= fetch_first;
    capture_last <= fetch_last;
    write_addr <= capture_addr;
  end

  // Register the read data, or clear it on the first slice
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int i = 0; i < 8; i++) begin
        stored[i] <= capture_first ? '0 : read_data[i / 2][32*(i % 2) +: 32];
        operand[i] <= PSUM_WIDTH'($signed(product_sum[PROJECT_SUM_WIDTH*i +: PROJECT_SUM_WIDTH]));
      end
    end
  end

  // Accumulate, straight into the write port
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      accumulated[i] = stored[i] + operand[i];
    end
  end

  // Partial-sum macros, two sums each
  for (genvar m = 0; m < 4; m++) begin : g_ram
    npu_sram_2p_128x64 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_en & ~scan_en),
      .read_addr(read_addr),
      .read_data(read_data[m]),
      .write_enable(write_en & ~scan_en),
      .write_addr(write_addr),
      .write_data({accumulated[2*m + 1], accumulated[2*m]})
    );
  end

  // Last slice out
  assign final_valid = sum_valid;
  assign final_pixel = write_addr[6:1];
  assign final_half = write_addr[0];

  for (genvar i = 0; i < 8; i++) begin : g_final
    assign final_sum[PSUM_WIDTH*i +: PSUM_WIDTH] = accumulated[i];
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

  // Every write lands within four cycles of the read of its word
  property write_follows_read;
    @(posedge clk) disable iff (reset || !checks_on)
      (write_en && !$past(request_first, 3)) |->
        ($past(read_en, 2) && $past(read_addr, 2) == write_addr)
        || ($past(read_en, 3) && $past(read_addr, 3) == write_addr)
        || ($past(read_en, 4) && $past(read_addr, 4) == write_addr);
  endproperty

  assert property (write_follows_read);

  // A word is never read and written in one cycle
  property no_read_write_collision;
    @(posedge clk) disable iff (reset || !checks_on)
      !(read_en && write_en && read_addr == write_addr);
  endproperty

  assert property (no_read_write_collision);

`endif

endmodule
