// SRAM clock gating unit test

`timescale 1ns / 1ps

// Edges at one macro clock pin
// A cycle runs from just after one falling edge of clk to just after the next. It must hold
// exactly one full-width pulse at the pin when the enable or the scan enable was high at its
// rising edge, and none otherwise.
module npu_sram_gate_pin #(
  parameter string NAME = "clk"
) (
  input logic clk,
  input logic pin,
  input logic enable,
  input logic scan_en
);

  int rises = 0;
  int falls = 0;
  int pulses = 0;
  int cycles = 0;
  int errors = 0;

  always @(posedge pin)
    rises++;

  always @(negedge pin)
    falls++;

  task automatic fail(input string what);
    errors++;
    if (errors <= 5)
      $display("FAIL %s, cycle %0d: %s", NAME, cycles, what);
  endtask

  initial begin
    logic enable_at_edge;
    logic scan_at_edge;
    logic expected;
    int   rises_before;
    int   falls_before;

    forever begin
      rises_before = rises;
      falls_before = falls;

      // Sample the gate's inputs at the edge
      @(posedge clk);
      enable_at_edge = enable;
      scan_at_edge = scan_en;
      expected = enable | scan_en;

      // Check the level late in the high phase, to catch a pulse cut short
      #4;
      if (pin !== expected)
        fail($sformatf("pin at %b late in the high phase, expected %b", pin, expected));

      // Count the edges once the falling edge has passed
      @(negedge clk);
      #1;
      if (rises - rises_before != int'(expected))
        fail($sformatf("%0d rising edges, expected %0d (enable %b, scan_en %b)",
                       rises - rises_before, expected, enable_at_edge, scan_at_edge));
      if (falls - falls_before != int'(expected))
        fail($sformatf("%0d falling edges, expected %0d", falls - falls_before, expected));
      if (pin !== 1'b0)
        fail("pin high in the low phase");
      pulses += int'(expected);
      cycles++;
    end
  end

endmodule

module npu_sram_gate_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int IDLE_CYCLES = 1000;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;

  logic         narrow_enable = 1'b0;
  logic         narrow_write_enable = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_write_data = '0;
  logic [63:0]  narrow_read_data;

  logic         wide_enable = 1'b0;
  logic         wide_write_enable = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_write_data = '0;
  logic [127:0] wide_read_data;

  logic         file_read_enable = 1'b0;
  logic [6:0]   file_read_addr = '0;
  logic         file_write_enable = 1'b0;
  logic [6:0]   file_write_addr = '0;
  logic [63:0]  file_write_data = '0;
  logic [63:0]  file_read_data;

  // Reference memories and the read data each wrapper must show
  logic [63:0]  narrow_memory [256];
  logic [127:0] wide_memory [256];
  logic [63:0]  file_memory [128];
  logic [63:0]  narrow_expected;
  logic [127:0] wide_expected;
  logic [63:0]  file_expected;
  bit           narrow_known = 1'b0;
  bit           wide_known = 1'b0;
  bit           file_known = 1'b0;

  int           cycle = 0;
  int           errors = 0;
  int           narrow_reads = 0;
  int           wide_reads = 0;
  int           file_reads = 0;
  int           narrow_holds = 0;
  int           wide_holds = 0;
  int           file_holds = 0;
  int           gate_errors;
  int           total_errors;

  npu_sram_sp_256x64 u_narrow (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (narrow_enable),
    .write_enable (narrow_write_enable),
    .addr         (narrow_addr),
    .write_data   (narrow_write_data),
    .read_data    (narrow_read_data)
  );

  npu_sram_sp_256x128 u_wide (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (wide_enable),
    .write_enable (wide_write_enable),
    .addr         (wide_addr),
    .write_data   (wide_write_data),
    .read_data    (wide_read_data)
  );

  npu_sram_2p_128x64 u_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read_enable),
    .read_addr    (file_read_addr),
    .write_enable (file_write_enable),
    .write_addr   (file_write_addr),
    .write_data   (file_write_data),
    .read_data    (file_read_data)
  );

  // Edge checks at the macro clock pins
  npu_sram_gate_pin #(.NAME("256x64 clk")) u_narrow_clk (
    .clk(clk), .pin(u_narrow.u_macro.clk), .enable(narrow_enable), .scan_en(scan_en)
  );

  npu_sram_gate_pin #(.NAME("256x128 clk")) u_wide_clk (
    .clk(clk), .pin(u_wide.u_macro.clk), .enable(wide_enable), .scan_en(scan_en)
  );

  npu_sram_gate_pin #(.NAME("128x64 rclk")) u_file_rclk (
    .clk(clk), .pin(u_file.u_macro.rclk), .enable(file_read_enable), .scan_en(scan_en)
  );

  npu_sram_gate_pin #(.NAME("128x64 wclk")) u_file_wclk (
    .clk(clk), .pin(u_file.u_macro.wclk), .enable(file_write_enable), .scan_en(scan_en)
  );

  always #5 clk = ~clk;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // Draw random inputs, each enable high with the given percentage
  task automatic draw(input int percent);
    narrow_enable = $urandom_range(99) < percent;
    narrow_write_enable = 1'($urandom_range(1));
    narrow_addr = 8'($urandom);
    narrow_write_data = {$urandom, $urandom};

    wide_enable = $urandom_range(99) < percent;
    wide_write_enable = 1'($urandom_range(1));
    wide_addr = 8'($urandom);
    wide_write_data = {$urandom, $urandom, $urandom, $urandom};

    file_read_enable = $urandom_range(99) < percent;
    file_read_addr = 7'($urandom);
    file_write_enable = $urandom_range(99) < percent;
    file_write_addr = 7'($urandom);
    file_write_data = {$urandom, $urandom};

    // Keep a read and a write of one word out of the same cycle, as the block does
    if (file_write_addr == file_read_addr)
      file_write_addr = file_read_addr + 7'd1;
  endtask

  task automatic set_enables(input logic value);
    narrow_enable = value;
    wide_enable = value;
    file_read_enable = value;
    file_write_enable = value;
  endtask

  // Update the reference from the inputs at a rising edge
  task automatic sample_edge();
    if (narrow_enable) begin
      if (narrow_write_enable) begin
        narrow_memory[narrow_addr] = narrow_write_data;
      end else begin
        narrow_expected = narrow_memory[narrow_addr];
        narrow_known = 1'b1;
        narrow_reads++;
      end
    end else if (narrow_known) begin
      narrow_holds++;
    end

    if (wide_enable) begin
      if (wide_write_enable) begin
        wide_memory[wide_addr] = wide_write_data;
      end else begin
        wide_expected = wide_memory[wide_addr];
        wide_known = 1'b1;
        wide_reads++;
      end
    end else if (wide_known) begin
      wide_holds++;
    end

    if (file_read_enable) begin
      file_expected = file_memory[file_read_addr];
      file_known = 1'b1;
      file_reads++;
    end else if (file_known) begin
      file_holds++;
    end
    if (file_write_enable)
      file_memory[file_write_addr] = file_write_data;
  endtask

  task automatic check_read_data();
    if (narrow_known && narrow_read_data !== narrow_expected)
      fail($sformatf("256x64 read data %h, expected %h", narrow_read_data, narrow_expected));
    if (wide_known && wide_read_data !== wide_expected)
      fail($sformatf("256x128 read data %h, expected %h", wide_read_data, wide_expected));
    if (file_known && file_read_data !== file_expected)
      fail($sformatf("128x64 read data %h, expected %h", file_read_data, file_expected));
  endtask

  // Input changes in the high phase: none, one or two random draws, an enable pulse that
  // ends before the falling edge, or a drop of every enable
  typedef enum {STEADY, REDRAW, PULSE, DROP} high_phase_t;

  // Run one cycle
  // The edge samples the inputs and the read data is checked at the falling edge.
  task automatic run_cycle(input high_phase_t change = STEADY);
    @(posedge clk);
    sample_edge();

    case (change)
      REDRAW: begin
        #1 draw(50);
        if ($urandom_range(1) == 1)
          #2 draw(50);
      end
      PULSE: begin
        #1 set_enables(1'b1);
        #2 set_enables(1'b0);
      end
      DROP: begin
        #1 set_enables(1'b0);
      end
      default: ;
    endcase

    @(negedge clk);
    check_read_data();
    cycle++;
  endtask

  // Report the pulses so far, once the pin checks of the cycle are done
  task automatic report_pulses();
    #2;
    $display("  cycle %0d: %0d, %0d, %0d and %0d pulses at clk, clk, rclk and wclk", cycle,
             u_narrow_clk.pulses, u_wide_clk.pulses, u_file_rclk.pulses, u_file_wclk.pulses);
  endtask

  initial begin
    // Fill every word with the enables held high
    $display("  filling every word, enables held high");
    for (int i = 0; i < 256; i++) begin
      narrow_enable = 1'b1;
      narrow_write_enable = 1'b1;
      narrow_addr = 8'(i);
      narrow_write_data = {$urandom, $urandom};
      wide_enable = 1'b1;
      wide_write_enable = 1'b1;
      wide_addr = 8'(i);
      wide_write_data = {$urandom, $urandom, $urandom, $urandom};
      file_read_enable = 1'b0;
      file_write_enable = 1'b1;
      file_write_addr = 7'(i);
      file_write_data = {$urandom, $urandom};
      run_cycle();
    end

    // Read each word back once
    $display("  reading every word back");
    for (int i = 0; i < 256; i++) begin
      narrow_enable = 1'b1;
      narrow_write_enable = 1'b0;
      narrow_addr = 8'(i);
      wide_enable = 1'b1;
      wide_write_enable = 1'b0;
      wide_addr = 8'(i);
      file_read_enable = 1'b1;
      file_read_addr = 7'(i);
      file_write_enable = 1'b0;
      run_cycle();
    end
    report_pulses();

    // Toggle the enables every cycle, the two ports of the file in opposite phase
    $display("  toggling the enables every cycle");
    for (int i = 0; i < 256; i++) begin
      draw(100);
      narrow_enable = i[0];
      wide_enable = ~i[0];
      file_read_enable = i[0];
      file_write_enable = ~i[0];
      run_cycle();
    end
    report_pulses();

    // Stay idle long enough for any free-running clock to show
    $display("  idle for %0d cycles", IDLE_CYCLES);
    draw(0);
    repeat (IDLE_CYCLES) begin
      run_cycle();
      narrow_addr = 8'($urandom);
      wide_addr = 8'($urandom);
      narrow_write_data = {$urandom, $urandom};
    end
    report_pulses();

    // Hold the gates open with the scan enable, first with the enables low as in shift mode
    $display("  scan enable high, enables low");
    scan_en = 1'b1;
    repeat (128) begin
      draw(0);
      run_cycle();
    end
    $display("  scan enable high, random enables");
    repeat (256) begin
      draw(50);
      run_cycle();
    end
    scan_en = 1'b0;
    draw(0);
    run_cycle();
    report_pulses();

    // Change the enables while the clock is high
    $display("  enables changing in the high phase");
    repeat (64) begin
      set_enables(1'b0);
      run_cycle(PULSE);
    end
    repeat (64) begin
      draw(100);
      run_cycle(DROP);
      run_cycle();
    end
    draw(50);
    repeat (512)
      run_cycle(REDRAW);
    report_pulses();

    // Random traffic at several densities, with short scan bursts
    $display("  random traffic for %0d cycles", RANDOM_CYCLES);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      int percent;
      percent = (i / 200) % 5 * 25;
      if (percent == 0)
        percent = 5;
      draw(percent);
      scan_en = $urandom_range(99) < 5;
      run_cycle();
    end
    scan_en = 1'b0;
    draw(0);
    run_cycle();
    report_pulses();

    // Summarize, and fail a run that checked too little
    $display("  reads checked: %0d, %0d and %0d, holds checked: %0d, %0d and %0d",
             narrow_reads, wide_reads, file_reads, narrow_holds, wide_holds, file_holds);
    if (narrow_reads < 1000 || wide_reads < 1000 || file_reads < 1000
        || narrow_holds < 1000 || wide_holds < 1000 || file_holds < 1000)
      fail("too few reads or holds checked");
    if (u_narrow_clk.cycles < cycle || u_wide_clk.cycles < cycle
        || u_file_rclk.cycles < cycle || u_file_wclk.cycles < cycle)
      fail("a clock pin was not checked in every cycle");

    gate_errors = u_narrow_clk.errors + u_wide_clk.errors + u_file_rclk.errors + u_file_wclk.errors;
    total_errors = errors + gate_errors;
    if (total_errors == 0)
      $display("PASS npu_sram_gate");
    else
      $display("FAIL npu_sram_gate, %0d errors at the clock pins, %0d others", gate_errors, errors);
    $finish;
  end

endmodule
