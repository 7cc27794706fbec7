// SRAM with free read data

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Let the read data take any value on every step
  // Read this file with read_verilog -formal. The SystemVerilog front end ties an
  // undriven wire to x even with the attribute, which would make the data constant.
  (* anyseq *) logic [127:0] free_data;

  assign rd_out = free_data;

endmodule
