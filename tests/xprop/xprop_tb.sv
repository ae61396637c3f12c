`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.9799;
  localparam real DFE_PERIOD_NS = 48.8281;
  localparam real RESET_NS = 200.0;
  localparam real SAMPLE_NS = 0.5;
  localparam int CHECK_CYCLES = 600;
  localparam int READ_TIMEOUT_CYCLES = 200;
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int OUTPUTS = 10;

  // ports
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic dfe_rst_n = 1'b1;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic irq;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [7:0] scan_out;

  che dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .dfe_clk(dfe_clk),
    .dfe_rst_n(dfe_rst_n),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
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
    .s_axil_bready(1'b1),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // clocks: axil_clk rises on every second rising edge of core_clk, dfe_clk at its own phase
  real dfe_phase_ns = -1.0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
      if (core_clk) begin
        axil_clk = ~axil_clk;
      end
    end
  end

  initial begin
    wait (dfe_phase_ns >= 0.0);
    #(dfe_phase_ns);
    forever begin
      #(DFE_PERIOD_NS / 2) dfe_clk = ~dfe_clk;
    end
  end

  // control outputs
  string names[OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "irq", "s_axil_awready",
                            "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "scan_out"};
  logic [7:0] values[OUTPUTS];

  always_comb begin
    values[0] = {7'b0, s_axis_tready};
    values[1] = {7'b0, m_axis_tvalid};
    values[2] = {7'b0, m_axis_tlast};
    values[3] = {7'b0, irq};
    values[4] = {7'b0, s_axil_awready};
    values[5] = {7'b0, s_axil_wready};
    values[6] = {7'b0, s_axil_arready};
    values[7] = {7'b0, s_axil_bvalid};
    values[8] = {7'b0, s_axil_rvalid};
    values[9] = scan_out;
  end

  bit checking = 1'b0;
  int unknown_samples[OUTPUTS];
  real first_unknown_ns[OUTPUTS];
  logic [7:0] first_unknown_value[OUTPUTS];
  int samples = 0;

  always begin
    #(SAMPLE_NS);
    if (checking) begin
      samples++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (unknown_samples[output_index] == 0) begin
            first_unknown_ns[output_index] = $realtime;
            first_unknown_value[output_index] = values[output_index];
          end
          unknown_samples[output_index]++;
        end
      end
    end
  end

  // one read of the ID register, against the level's ID from +expected_id
  logic [31:0] expected_id;

  task automatic read_id(output bit ok, output string result);
    int cycles = 0;
    @(posedge axil_clk);
    s_axil_araddr <= ADDR_ID;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge axil_clk);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < READ_TIMEOUT_CYCLES);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    while (s_axil_rvalid !== 1'b1 && cycles < READ_TIMEOUT_CYCLES) begin
      @(posedge axil_clk);
      cycles++;
    end
    s_axil_rready <= 1'b0;
    if (cycles >= READ_TIMEOUT_CYCLES) begin
      ok = 1'b0;
      result = $sformatf("no answer in %0d axil_clk cycles", READ_TIMEOUT_CYCLES);
    end else begin
      ok = s_axil_rdata === expected_id && s_axil_rresp === RESP_OKAY;
      result = $sformatf("data %h, response %b", s_axil_rdata, s_axil_rresp);
    end
  endtask

  initial begin
    int seed;
    real assert_ns[3];
    real release_ns;
    int passed;
    int failed;
    bit read_ok;
    string read_result;

    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $error("no expected ID: the run needs +expected_id=HEX");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    dfe_phase_ns = ($urandom() % 1000) * DFE_PERIOD_NS / 1000.0;
    release_ns = 0.0;
    for (int reset = 0; reset < 3; reset++) begin
      assert_ns[reset] = ($urandom() % 1000) * 0.05;
      release_ns = assert_ns[reset] + RESET_NS > release_ns ? assert_ns[reset] + RESET_NS : release_ns;
    end
    $display("resets asserted at %.2f, %.2f and %.2f ns (core, axil, dfe) for %.0f ns, dfe_clk phase %.2f ns",
             assert_ns[0], assert_ns[1], assert_ns[2], RESET_NS, dfe_phase_ns);

    // each reset at its minimum length
    fork
      begin
        #(assert_ns[0]) core_rst_n = 1'b0;
        #(RESET_NS) core_rst_n = 1'b1;
      end
      begin
        #(assert_ns[1]) axil_rst_n = 1'b0;
        #(RESET_NS) axil_rst_n = 1'b1;
      end
      begin
        #(assert_ns[2]) dfe_rst_n = 1'b0;
        #(RESET_NS) dfe_rst_n = 1'b1;
      end
    join

    // outputs known from the first clock edge on
    @(posedge core_clk or posedge axil_clk or posedge dfe_clk);
    $display("checking from %.3f ns", $realtime);
    checking = 1'b1;
    repeat (40) @(posedge axil_clk);
    read_id(read_ok, read_result);
    while ($realtime < release_ns + CHECK_CYCLES * CORE_PERIOD_NS) begin
      @(posedge core_clk);
    end
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_samples[output_index] == 0) begin
        passed++;
        $display("%s: known in all %0d samples, passed", names[output_index], samples);
      end else begin
        failed++;
        $display("%s: unknown in %0d of %0d samples, first at %.3f ns (%b), failed", names[output_index],
                 unknown_samples[output_index], samples, first_unknown_ns[output_index],
                 first_unknown_value[output_index]);
      end
    end
    if (read_ok) begin
      passed++;
      $display("ID read: %s, passed", read_result);
    end else begin
      failed++;
      $display("ID read: %s, expected %h, failed", read_result, expected_id);
    end

    if (failed > 0) begin
      $error("%0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
