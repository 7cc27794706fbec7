// Camera bus pipeline unit test

`timescale 1ns / 1ps

module npu_cam_pipe_tb;

  logic         clk = 1'b0;
  logic [127:0] cam_in_data;
  logic [15:0]  cam_in_strb;
  logic [31:0]  cam_in_addr;
  logic [127:0] cam_out_data;
  logic [15:0]  cam_out_strb;
  logic [31:0]  cam_out_addr;
  logic [175:0] sent [$];
  int           errors = 0;

  npu_cam_pipe dut (.*);

  always #5 clk = ~clk;

  initial begin
    logic [175:0] word;
    logic [175:0] expected;

    // Drive a word before each edge, expect it after the next edge
    for (int cycle = 0; cycle < 200; cycle++) begin
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      {cam_in_data, cam_in_strb, cam_in_addr} = word;
      sent.push_back(word);
      @(posedge clk);
      #1;
      if (sent.size() == 2) begin
        expected = sent.pop_front();
        if ({cam_out_data, cam_out_strb, cam_out_addr} !== expected) begin
          $display("FAIL cycle %0d: got %h, expected %h", cycle, {cam_out_data, cam_out_strb, cam_out_addr}, expected);
          errors++;
        end
      end
    end

    if (errors == 0)
      $display("PASS npu_cam_pipe");
    else
      $display("FAIL npu_cam_pipe, %0d errors", errors);
    $finish;
  end

endmodule
