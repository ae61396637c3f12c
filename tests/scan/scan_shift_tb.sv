`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int OBSERVED = 256;
  localparam int REPEATED_BITS = 64;
  localparam real PERIOD_NS = 40.0;

  // ports
  logic clock = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic irq;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: one tester clock on all three clock ports, resets inactive
  che dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .axil_clk(clock),
    .axil_rst_n(1'b1),
    .dfe_clk(clock),
    .dfe_rst_n(1'b1),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .irq(irq),
    .s_axil_awaddr(13'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'h0),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(13'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length[CHAINS];
  bit invert[CHAINS];
  logic pattern[CHAINS][];
  logic observed[CHAINS][];

  // the delay at which the output repeats the input, or -1
  function automatic int delay_of(int chain, int cycles);
    for (int delay = 0; delay + OBSERVED / 2 <= cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[chain])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int longest;
    int cycles;
    int unchained;
    int spread_limit;
    int shortest;
    int passed;
    int failed;

    // chains traced from the netlist
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = 0;
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("unchained=%d", unchained)) begin
      $fatal(1, "no +unchained");
    end
    if (!$value$plusargs("spread_limit=%d", spread_limit)) begin
      $fatal(1, "no +spread_limit");
    end
    cycles = longest + OBSERVED;

    // 0011 repeated, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < REPEATED_BITS) begin
          pattern[chain][cycle] = cycle[1];
        end else begin
          pattern[chain][cycle] = $urandom() & 1;
        end
      end
    end

    // shift: sample and drive in the low phase, shift on the rising edge
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
      #(PERIOD_NS / 4);
    end

    // after its length in cycles each output repeats its input
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_error = -1;
      automatic int errors = 0;
      automatic int expected = length[chain];
      if (expected >= 0) begin
        for (int cycle = expected; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - expected] ^ invert[chain])) begin
            errors++;
            if (first_error < 0) begin
              first_error = cycle;
            end
          end
        end
      end
      if (expected >= 0 && errors == 0) begin
        passed++;
        $display("chain %0d: %0d flops, shifted %0d cycles, passed", chain, expected, cycles);
      end else begin
        automatic int delay = delay_of(chain, cycles);
        failed++;
        if (expected < 0 && delay < 0) begin
          $display("chain %0d: not traced in the netlist, no delay repeats the input, failed", chain);
        end else if (expected < 0) begin
          $display("chain %0d: not traced in the netlist, repeats the input after %0d cycles, failed", chain, delay);
        end else if (delay < 0) begin
          $display("chain %0d: %0d flops, broken in simulation (%0d bad cycles from cycle %0d), failed",
                   chain, expected, errors, first_error);
        end else begin
          $display("chain %0d: %0d flops, behaves as %0d (%0d bad cycles from cycle %0d), failed",
                   chain, expected, delay, errors, first_error);
        end
      end
    end
    shortest = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = length[chain] >= 0 && length[chain] < shortest ? length[chain] : shortest;
    end
    if (longest - shortest <= spread_limit) begin
      passed++;
      $display("chains of %0d to %0d flops, within %0d of each other, passed", shortest, longest, spread_limit);
    end else begin
      failed++;
      $display("chains of %0d to %0d flops, more than %0d apart, failed", shortest, longest, spread_limit);
    end
    if (unchained == 0) begin
      passed++;
      $display("every scan flop on exactly one chain, passed");
    end else begin
      failed++;
      $display("%0d scan flops on no chain or on several, failed", unchained);
    end

    if (failed > 0) begin
      $error("scan shift failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
