// Weight table pair unit test

`timescale 1ns / 1ps

module npu_table_pair_tb;

  localparam int RANDOM_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         layer_switch = 1'b0;
  logic         wr_en = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [127:0] rd_data;

  npu_table_pair dut (.*);

  always #5 clk = ~clk;

  // Reference of the two copies and of each macro's read data
  logic [127:0] memory [2][256];
  logic [127:0] macro_data [2];
  bit           macro_data_known [2] = '{1'b0, 1'b0};

  // Macro operations issued at the last edge, one per copy
  bit           operation [2] = '{1'b0, 1'b0};
  bit           operation_write [2];
  logic [7:0]   operation_addr [2];
  logic [127:0] operation_data;

  // Read path: a read issued at one edge is fetched at the next and captured at the one after
  bit           current = 1'b0;
  bit           fetch = 1'b0;
  bit           fetch_copy;
  bit           capture = 1'b0;
  bit           capture_copy;
  bit           captured;
  logic [127:0] expected;
  bit           expected_known = 1'b0;
  logic [127:0] previous;

  // Edges at the macro clock pins
  int           edges [2] = '{0, 0};
  int           edges_before [2];
  bit           edge_expected [2];

  always @(posedge dut.u_ram0.u_macro.clk)
    edges[0]++;

  always @(posedge dut.u_ram1.u_macro.clk)
    edges[1]++;

  int           cycle = 0;
  int           errors = 0;
  int           captures = 0;
  int           holds = 0;
  int           holds_after_switch = 0;
  int           idle_cycles = 0;
  int           switches = 0;
  int           writes = 0;
  int           since_switch = 1000;
  int           random_start;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // Update the reference from the inputs at a rising edge
  task automatic sample_edge();
    captured = capture;
    if (capture) begin
      expected = macro_data[capture_copy];
      expected_known = macro_data_known[capture_copy];
    end

    // Perform the operations issued at the last edge
    // The scan enable is raised only with nothing in flight, and opens both gates.
    for (int m = 0; m < 2; m++) begin
      edge_expected[m] = operation[m] || scan_en;
      if (operation[m]) begin
        if (operation_write[m]) begin
          memory[m][operation_addr[m]] = operation_data;
        end else begin
          macro_data[m] = memory[m][operation_addr[m]];
          macro_data_known[m] = 1'b1;
        end
      end
    end

    // Advance the read path
    capture = fetch && !reset;
    capture_copy = fetch_copy;
    fetch = rd_en && !reset;
    fetch_copy = current;

    // Issue this edge's operations: reads to the current copy, writes to the other
    for (int m = 0; m < 2; m++) begin
      if (reset) begin
        operation[m] = 1'b0;
      end else if (current == 1'(m)) begin
        operation[m] = rd_en;
        operation_write[m] = 1'b0;
        operation_addr[m] = rd_addr;
      end else begin
        operation[m] = wr_en;
        operation_write[m] = 1'b1;
        operation_addr[m] = wr_addr;
      end
    end
    operation_data = wr_data;
    writes += int'(wr_en && !reset);

    if (reset) begin
      current = 1'b0;
    end else if (layer_switch) begin
      current = ~current;
      switches++;
      since_switch = 0;
    end
  endtask

  // Check the read register and the clock pins at the falling edge
  task automatic check_cycle();
    if (!captured) begin
      if (rd_data !== previous)
        fail($sformatf("rd_data changed without a capture, %h to %h", previous, rd_data));
      holds++;
      if (since_switch < 64)
        holds_after_switch++;
    end else if (expected_known) begin
      if (rd_data !== expected)
        fail($sformatf("rd_data %h, expected %h", rd_data, expected));
      captures++;
    end

    for (int m = 0; m < 2; m++) begin
      if (edges[m] - edges_before[m] != int'(edge_expected[m]))
        fail($sformatf("copy %0d macro clk: %0d edges, expected %0d",
                       m, edges[m] - edges_before[m], edge_expected[m]));
    end
    if (!edge_expected[0] && !edge_expected[1])
      idle_cycles++;
  endtask

  // Run one cycle from the inputs set in the low phase
  task automatic run_cycle();
    edges_before = edges;
    previous = rd_data;
    @(posedge clk);
    sample_edge();
    @(negedge clk);
    check_cycle();
    since_switch++;
    cycle++;
  endtask

  task automatic set_idle();
    layer_switch = 1'b0;
    wr_en = 1'b0;
    rd_en = 1'b0;
  endtask

  // Draw random inputs, with the given percentages for reads, writes and switches
  task automatic draw(input int read_percent, input int write_percent, input int switch_percent);
    rd_en = $urandom_range(99) < read_percent;
    rd_addr = 8'($urandom);
    wr_en = $urandom_range(99) < write_percent;
    wr_addr = 8'($urandom);
    wr_data = {$urandom, $urandom, $urandom, $urandom};
    layer_switch = $urandom_range(99) < switch_percent;
  endtask

  // Write every word of the next copy, then switch
  task automatic fill_next_copy();
    for (int i = 0; i < 256; i++) begin
      draw(0, 100, 0);
      wr_addr = 8'(i);
      run_cycle();
    end
    set_idle();
    layer_switch = 1'b1;
    run_cycle();
    set_idle();
  endtask

  task automatic read_word(input logic [7:0] addr);
    set_idle();
    rd_en = 1'b1;
    rd_addr = addr;
    run_cycle();
    set_idle();
  endtask

  initial begin
    @(negedge clk);
    previous = rd_data;

    $display("  reset");
    repeat (4)
      run_cycle();
    reset = 1'b0;
    repeat (4)
      run_cycle();

    $display("  filling both copies");
    fill_next_copy();
    fill_next_copy();
    repeat (4)
      run_cycle();

    // Hold a part-0 word over a long wait with writes to the other copy, as the
    // projection weights' part-1 load needs
    $display("  holding one read over 500 cycles of writes to the other copy");
    read_word(8'd20);
    repeat (500) begin
      draw(0, 30, 0);
      run_cycle();
    end
    read_word(8'd21);
    repeat (8)
      run_cycle();

    // Switch while each macro holds a different word
    $display("  switching with both macros holding read data");
    read_word(8'd5);
    repeat (4)
      run_cycle();
    layer_switch = 1'b1;
    run_cycle();
    read_word(8'd6);
    repeat (4)
      run_cycle();
    for (int i = 0; i < 8; i++) begin
      layer_switch = 1'b1;
      run_cycle();
      set_idle();
      repeat (40)
        run_cycle();
    end

    // Idle with the scan enable high, every edge reaching the macros
    $display("  scan enable high while idle");
    scan_en = 1'b1;
    repeat (64)
      run_cycle();
    scan_en = 1'b0;
    repeat (4)
      run_cycle();

    // Reset in the middle, which must leave the read register alone
    $display("  reset while idle");
    reset = 1'b1;
    repeat (3)
      run_cycle();
    reset = 1'b0;
    repeat (4)
      run_cycle();

    // Random traffic in stretches, with long idle ones
    $display("  random traffic for %0d cycles", RANDOM_CYCLES);
    random_start = cycle;
    while (cycle < random_start + RANDOM_CYCLES) begin
      int kind;
      int length;
      kind = $urandom_range(4);
      length = kind == 0 ? $urandom_range(300, 50) : $urandom_range(120, 10);
      repeat (length) begin
        case (kind)
          0: draw(0, 0, 1);
          1: draw(50, 50, 2);
          2: draw(90, 10, 1);
          3: draw(0, 60, 1);
          default: draw(5, 5, 5);
        endcase
        run_cycle();
      end
    end
    set_idle();
    repeat (4)
      run_cycle();

    $display("  %0d cycles: %0d captures, %0d holds (%0d soon after a switch), %0d idle, %0d switches, %0d writes",
             cycle, captures, holds, holds_after_switch, idle_cycles, switches, writes);
    if (captures < 500 || holds < 2000 || holds_after_switch < 200 || idle_cycles < 1000 || switches < 20)
      fail("too few captures, holds, idle cycles or switches checked");

    if (errors == 0)
      $display("PASS npu_table_pair");
    else
      $display("FAIL npu_table_pair, %0d errors", errors);
    $finish;
  end

endmodule
