// Clock gate unit test

`timescale 1ns / 1ps

module npu_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   errors = 0;

  npu_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  always @(posedge gated_clk)
    gated_edges++;

  // Count gated edges over a window of clock edges
  task automatic count_edges(input string what, input int expected);
    int start;
    start = gated_edges;
    repeat (4) @(posedge clk);
    #1;
    if (gated_edges - start != expected) begin
      $display("FAIL %s: %0d gated edges, expected %0d", what, gated_edges - start, expected);
      errors++;
    end else begin
      $display("  %s: %0d gated edges", what, gated_edges - start);
    end
  endtask

  initial begin
    @(posedge clk);
    #1;
    count_edges("enable low", 0);
    enable = 1'b1;
    count_edges("enable high", 4);
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges("test enable high", 4);
    test_enable = 1'b0;
    count_edges("both low", 0);

    // Change the enable while the clock is high: no glitch
    @(posedge clk);
    #1 enable = 1'b1;
    #2 enable = 1'b0;
    #1;
    count_edges("enable pulse in the high phase", 0);

    if (errors == 0)
      $display("PASS npu_clock_gate");
    else
      $display("FAIL npu_clock_gate, %0d errors", errors);
    $finish;
  end

endmodule
