// Camera bus pipeline

module npu_cam_pipe (
  input  logic         clk,
  input  logic [127:0] cam_in_data,
  input  logic [15:0]  cam_in_strb,
  input  logic [31:0]  cam_in_addr,
  output logic [127:0] cam_out_data,
  output logic [15:0]  cam_out_strb,
  output logic [31:0]  cam_out_addr
);

  logic [127:0] stage1_data;
  logic [15:0]  stage1_strb;
  logic [31:0]  stage1_addr;
  logic [127:0] stage2_data;
  logic [15:0]  stage2_strb;
  logic [31:0]  stage2_addr;

  // West stage
  always_ff @(posedge clk) begin
    stage1_data <= cam_in_data;
    stage1_strb <= cam_in_strb;
    stage1_addr <= cam_in_addr;
  end

  // East stage
  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_strb <= stage1_strb;
    stage2_addr <= stage1_addr;
  end

  assign cam_out_data = stage2_data;
  assign cam_out_strb = stage2_strb;
  assign cam_out_addr = stage2_addr;

endmodule
