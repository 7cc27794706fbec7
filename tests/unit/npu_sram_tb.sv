// SRAM wrapper and model unit test

`timescale 1ns / 1ps

module npu_sram_tb;

  logic         clk = 1'b0;
  logic         enable;
  logic         write_enable;
  logic [7:0]   addr;
  logic [127:0] write_data;
  logic [63:0]  narrow_read_data;
  logic [127:0] wide_read_data;
  logic         read_enable;
  logic [6:0]   read_addr;
  logic         file_write_enable;
  logic [6:0]   write_addr;
  logic [63:0]  file_read_data;
  logic [127:0] reference [256];
  int           errors = 0;

  npu_sram_sp_256x64 u_narrow (
    .clk          (clk),
    .scan_en      (1'b0),
    .enable       (enable),
    .write_enable (write_enable),
    .addr         (addr),
    .write_data   (write_data[63:0]),
    .read_data    (narrow_read_data)
  );

  npu_sram_sp_256x128 u_wide (
    .clk          (clk),
    .scan_en      (1'b0),
    .enable       (enable),
    .write_enable (write_enable),
    .addr         (addr),
    .write_data   (write_data),
    .read_data    (wide_read_data)
  );

  npu_sram_2p_128x64 u_file (
    .clk          (clk),
    .scan_en      (1'b0),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .write_enable (file_write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .read_data    (file_read_data)
  );

  always #5 clk = ~clk;

  task automatic expect_equal(input string what, input logic [127:0] got, input logic [127:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  initial begin
    logic [127:0] held;

    enable = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
    file_write_enable = 1'b0;
    addr = '0;
    read_addr = '0;
    write_addr = '0;
    write_data = '0;

    // Write every word twice, so that an OR of old and new would show
    $display("  writing all words");
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256; i++) begin
        @(negedge clk);
        reference[i] = {$urandom, $urandom, $urandom, $urandom};
        enable = 1'b1;
        write_enable = 1'b1;
        addr = i[7:0];
        write_data = reference[i];
        file_write_enable = (i < 128);
        write_addr = i[6:0];
      end
    end
    @(negedge clk);
    enable = 1'b0;
    write_enable = 1'b0;
    file_write_enable = 1'b0;

    // Read back, data valid after the edge
    $display("  reading all words");
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      enable = 1'b1;
      addr = i[7:0];
      read_enable = (i < 128);
      read_addr = i[6:0];
      @(posedge clk);
      #1;
      expect_equal($sformatf("256x64 word %0d", i), {64'b0, narrow_read_data}, {64'b0, reference[i][63:0]});
      expect_equal($sformatf("256x128 word %0d", i), wide_read_data, reference[i]);
      if (i < 128)
        expect_equal($sformatf("128x64 word %0d", i), {64'b0, file_read_data}, {64'b0, reference[i][127:64]});
    end

    // Hold read data while idle and during a write
    $display("  checking that read data holds");
    @(negedge clk);
    held = wide_read_data;
    enable = 1'b0;
    read_enable = 1'b0;
    repeat (3) @(negedge clk);
    expect_equal("256x128 hold while idle", wide_read_data, held);
    enable = 1'b1;
    write_enable = 1'b1;
    addr = 8'd7;
    write_data = ~reference[7];
    @(negedge clk);
    expect_equal("256x128 hold during a write", wide_read_data, held);
    write_enable = 1'b0;
    @(negedge clk);
    expect_equal("256x128 read after a write", wide_read_data, ~reference[7]);

    // Two-port read and write of different words in one cycle
    $display("  checking a two-port read beside a write");
    @(negedge clk);
    enable = 1'b0;
    read_enable = 1'b1;
    read_addr = 7'd3;
    file_write_enable = 1'b1;
    write_addr = 7'd4;
    write_data = {64'h0123_4567_89AB_CDEF, 64'b0};
    @(negedge clk);
    read_enable = 1'b1;
    read_addr = 7'd4;
    file_write_enable = 1'b0;
    expect_equal("128x64 word 3 beside a write", {64'b0, file_read_data}, {64'b0, reference[3][127:64]});
    @(negedge clk);
    expect_equal("128x64 word 4 after its write", {64'b0, file_read_data}, {64'b0, 64'h0123_4567_89AB_CDEF});

    if (errors == 0)
      $display("PASS npu_sram");
    else
      $display("FAIL npu_sram, %0d errors", errors);
    $finish;
  end

endmodule
