// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 200;
  localparam int REPORTED_ERRORS = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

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
    .m_axis_tready(1'b0),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 10 ns, ring_clk 3 ns behind
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  int  length [CHAINS];
  bit  on_ring_clk [CHAINS];
  bit  inverted [CHAINS];
  bit  loaded [CHAINS];
  bit  pattern [CHAINS][$];
  int  checked [CHAINS];
  int  errors [CHAINS];
  int  cycles;

  // Read the chain table
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int clock;
    int chain_length;
    int inversions;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL  no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL  cannot open chain table %s", path);
    while ($fscanf(file, "%d %d %d %d", chain, clock, chain_length, inversions) == 4) begin
      if (chain < 0 || chain >= CHAINS || loaded[chain] || chain_length < 1)
        $fatal(1, "FAIL  bad line for chain %0d in %s", chain, path);
      loaded[chain] = 1'b1;
      on_ring_clk[chain] = clock == 1;
      length[chain] = chain_length;
      inverted[chain] = inversions[0];
    end
    $fclose(file);
    foreach (loaded[chain])
      if (!loaded[chain])
        $fatal(1, "FAIL  chain %0d is missing from %s", chain, path);
  endtask

  // Compare one scan output after a given number of shift edges
  // The chain starts from X, so its output must stay X until the first
  // pattern bit has gone through every stage.
  function automatic void check_output(int chain, int edges);
    logic expected;
    logic found;

    found = scan_out[chain];
    if (edges < length[chain]) begin
      if (!$isunknown(found)) begin
        errors[chain]++;
        if (errors[chain] <= REPORTED_ERRORS)
          $display("  chain %0d: scan_out is %b after %0d edges, before the first bit can arrive",
                   chain, found, edges);
      end
      return;
    end
    expected = pattern[chain][edges - length[chain]] ^ inverted[chain];
    checked[chain]++;
    if (found !== expected) begin
      errors[chain]++;
      if (errors[chain] <= REPORTED_ERRORS)
        $display("  chain %0d: scan_out is %b after %0d edges, expected %b", chain, found, edges, expected);
    end
  endfunction

  // Shift every chain of one clock
  task automatic shift_domain(bit ring);
    for (int edges = 0; edges <= cycles; edges++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring_clk[chain] != ring)
          continue;
        check_output(chain, edges);
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 100 == 0)
        $display("%s: %0d of %0d shift cycles", ring ? "ring_clk" : "clk", edges, cycles);
    end
  endtask

  initial begin
    int failed;

    read_chains();
    cycles = 0;
    foreach (length[chain])
      cycles = length[chain] > cycles ? length[chain] : cycles;
    cycles += CHECKED_BITS;
    $display("scan shift: %0d chains, %0d shift cycles in each clock", CHAINS, cycles);

    // Hold the resets off and enter shift mode
    // The scan inputs stay X until the first falling edge, so the rising edge
    // before it shifts in nothing that could pass for pattern.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= CHECKED_BITS) begin
        $display("PASS  chain %0d: %0d flops, %s, %0d bits out after exactly %0d cycles",
                 chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
                 checked[chain], length[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %s, %0d errors in %0d bits checked", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", errors[chain], checked[chain]);
      end
    end

    if (failed != 0) begin
      $error("FAIL  scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("PASS  scan shift: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
