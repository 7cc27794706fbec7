// Reset synchronizer unit test

`timescale 1ns / 1ps

module npu_reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n_in = 1'b0;
  logic reset;
  int   errors = 0;

  npu_reset_sync dut (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .reset      (reset)
  );

  always #5 clk = ~clk;

  // Count rising edges until the output reaches a level
  task automatic edges_until(input logic level, output int count);
    count = 0;
    while (reset !== level && count < 20) begin
      @(posedge clk);
      #0.1;
      count++;
    end
  endtask

  task automatic check(input string what, input int got, input int low, input int high);
    if (got < low || got > high) begin
      $display("FAIL %s: %0d edges, expected %0d to %0d", what, got, low, high);
      errors++;
    end else begin
      $display("  %s: %0d edges", what, got);
    end
  endtask

  initial begin
    int count;
    int pulse_seen;

    // Power up and release
    repeat (6) @(posedge clk);
    #3 reset_n_in = 1'b1;
    edges_until(1'b0, count);
    check("release after power-up", count, 4, 5);

    // Assert and release at several phases of the clock
    for (int phase = 1; phase < 10; phase += 2) begin
      repeat (3) @(posedge clk);
      #(phase) reset_n_in = 1'b0;
      edges_until(1'b1, count);
      check($sformatf("assertion, pin falls %0d ns after an edge", phase), count, 2, 3);
      repeat (4) @(posedge clk);
      #(phase) reset_n_in = 1'b1;
      edges_until(1'b0, count);
      check($sformatf("release, pin rises %0d ns after an edge", phase), count, 4, 5);
    end

    // Catch a pulse shorter than a clock period
    repeat (3) @(posedge clk);
    #2 reset_n_in = 1'b0;
    #0.5 reset_n_in = 1'b1;
    pulse_seen = 0;
    repeat (8) begin
      @(posedge clk);
      #0.1;
      if (reset === 1'b1)
        pulse_seen++;
    end
    if (pulse_seen == 0) begin
      $display("FAIL short pulse not caught");
      errors++;
    end else begin
      $display("  short pulse: reset held for %0d cycles", pulse_seen);
    end

    if (errors == 0)
      $display("PASS npu_reset_sync");
    else
      $display("FAIL npu_reset_sync, %0d errors", errors);
    $finish;
  end

endmodule
