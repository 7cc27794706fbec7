// Reset from X testbench

`timescale 1ns / 1ps

module reset_x_tb;

  // Leave the first five edges unchecked. A synchronizer takes two edges to
  // assert its reset and the registers take it on the third.
  localparam int RESET_CYCLES = 10;
  localparam int UNCHECKED_CYCLES = 5;
  localparam int WINDOW_CYCLES = 300;
  localparam int CHECKED = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [127:0] cam_out_data;
  wire [15:0]  cam_out_strb;
  wire [31:0]  cam_out_addr;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_frame;
  wire [15:0]  scan_out;

  pisolite_npu u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .cam_in_data(128'd0),
    .cam_in_strb(16'd0),
    .cam_in_addr(32'd0),
    .cam_out_data(cam_out_data),
    .cam_out_strb(cam_out_strb),
    .cam_out_addr(cam_out_addr),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run both clocks at 10 ns, ring_clk 3 ns behind
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  string names [CHECKED] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_out_valid", "ring_out_frame"};
  bit    on_ring_clk [CHECKED] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  int    unknown_cycles [CHECKED];
  int    first_unknown [CHECKED];
  int    checks [CHECKED];

  function automatic logic output_value(int index);
    case (index)
      0: return s_axis_tready;
      1: return m_axis_tvalid;
      2: return m_axis_tlast;
      3: return ring_out_valid;
      default: return ring_out_frame;
    endcase
  endfunction

  // Check the control outputs of one clock every cycle
  task automatic watch(bit ring);
    for (int cycle = 1; cycle <= RESET_CYCLES + WINDOW_CYCLES; cycle++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      if (cycle <= UNCHECKED_CYCLES)
        continue;
      for (int index = 0; index < CHECKED; index++) begin
        if (on_ring_clk[index] != ring)
          continue;
        checks[index]++;
        if ($isunknown(output_value(index))) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            $display("  %s is %b in cycle %0d of %s", names[index], output_value(index), cycle,
                     ring ? "ring_clk" : "clk");
          end
          unknown_cycles[index]++;
        end
      end
      if (cycle % 100 == 0)
        $display("%s: cycle %0d of %0d", ring ? "ring_clk" : "clk", cycle, RESET_CYCLES + WINDOW_CYCLES);
    end
  endtask

  // Assert both resets from the start, release them at a falling edge
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset from X: resets low for %0d cycles, outputs checked from cycle %0d to %0d",
             RESET_CYCLES, UNCHECKED_CYCLES + 1, RESET_CYCLES + WINDOW_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("clk: rst_n released at %0t", $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring_clk: ring_rst_n released at %0t", $time);
  end

  initial begin
    int failed;

    fork
      watch(1'b0);
      watch(1'b1);
    join

    // Report each checked output
    failed = 0;
    for (int index = 0; index < CHECKED; index++) begin
      if (unknown_cycles[index] == 0 && checks[index] > 0) begin
        $display("PASS  %s: known in all %0d cycles", names[index], checks[index]);
      end else begin
        failed++;
        $display("FAIL  %s: X or Z in %0d of %0d cycles, first in cycle %0d", names[index],
                 unknown_cycles[index], checks[index], first_unknown[index]);
      end
    end

    // Show the outputs that are not checked
    $display("not checked: m_axis_tdata %s, ring_out_data %s, cam_out_* %s, scan_out %s",
             $isunknown(m_axis_tdata) ? "unknown" : "known", $isunknown(ring_out_data) ? "unknown" : "known",
             $isunknown({cam_out_data, cam_out_strb, cam_out_addr}) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");

    if (failed != 0) begin
      $error("FAIL  reset from X: %0d of %0d control outputs unknown after reset", failed, CHECKED);
    end else begin
      $display("PASS  reset from X: %0d control outputs known after reset", CHECKED);
    end
    $finish;
  end

endmodule
