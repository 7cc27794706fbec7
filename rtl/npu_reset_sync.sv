// Reset synchronizer

module npu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic release1;
  logic release2;
  logic released;

  // Catch the pin asynchronously, release in two stages
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  // Retime so that the reset also asserts on a clock edge
  npu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (release2),
    .q   (released)
  );

  assign reset = ~released;

endmodule
