// SRAM with free read data

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Take the read data from the harness, which leaves it free on every step
  assign rd_out = project_lane0_weight_proof.sram_read_data;

endmodule
