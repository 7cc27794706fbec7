// Pisolite-NPU constants
package npu_pkg;

  // Slice width, 2 to 6 expanded channels per pass
  localparam int SLICE_WIDTH = 2;

  // Stream header and ring protocol
  localparam logic [31:0] HEADER_MARKER = 32'h5049_534C;
  localparam logic [7:0] RING_NODE_ADDR = 8'h4E;
  localparam logic [7:0] RING_OP_WRITE = 8'h01;
  localparam logic [7:0] RING_OP_READ = 8'h02;
  localparam logic [7:0] RING_OP_COMMIT = 8'h03;

  // Ring register addresses
  localparam logic [7:0] REG_CIN = 8'h00;
  localparam logic [7:0] REG_CEXP = 8'h01;
  localparam logic [7:0] REG_COUT = 8'h02;
  localparam logic [7:0] REG_WIDTH = 8'h03;
  localparam logic [7:0] REG_HEIGHT = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_TABLES = 8'h11;
  localparam logic [7:0] REG_TILES_LO = 8'h12;
  localparam logic [7:0] REG_TILES_HI = 8'h13;
  localparam logic [7:0] REG_LAYERS = 8'h14;

  // Activations after ReLU6 are 0 to 127
  localparam int ACT_WIDTH = 7;

  // Requantization operand, wide enough for |acc + bias| < 2^24
  localparam int REQUANT_WIDTH = 25;

  // Partial sums
  localparam int PSUM_WIDTH = 32;
  localparam int PROJECT_SUM_WIDTH = 18;

endpackage
