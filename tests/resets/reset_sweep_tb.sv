`timescale 1ns/1ps

module reset_sweep_tb;

`ifdef CHE_LANES
  localparam int LANES = `CHE_LANES;
`else
  localparam int LANES = 2;
`endif

  localparam real CORE_PERIOD_NS = 8.9799;
  localparam real DFE_PERIOD_NS = 48.8281;
  localparam real CORE_FIRST_NS = 5.0;
  localparam real RESET_NS = 200.0;
  localparam real SAMPLE_LEAD_NS = 0.002;
  localparam real DRIVE_NS = 1.0;
  localparam int STEPS = 8;
  localparam int PORT_LIMIT = 40;
  localparam int RELEASE_EDGES = 12;
  localparam int WINDOW_DFE_CYCLES = 24;
  localparam int SETTLE_CYCLES = 60;

  // register map
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_CMD = 13'h008;
  localparam logic [12:0] ADDR_CONFIG = 13'h00C;
  localparam logic [12:0] ADDR_THRESHOLD = 13'h010;
  localparam logic [12:0] ADDR_STATUS = 13'h014;
  localparam logic [12:0] ADDR_SLOTS_DONE = 13'h018;
  localparam logic [12:0] ADDR_DROPS = 13'h01C;
  localparam logic [12:0] ADDR_STALLS = 13'h020;
  localparam logic [12:0] ADDR_IRQ_STATUS = 13'h024;
  localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h028;
  localparam logic [12:0] ADDR_SLOT_CYCLES = 13'h02C;
  localparam logic [12:0] ADDR_PINV = 13'h1000;
  localparam logic [31:0] STATUS_IDLE = 32'h08;
  localparam logic [31:0] STATUS_START_PENDING = 32'h04;
  localparam logic [31:0] STATUS_BOTH_HELD = 32'h38;
  localparam logic [31:0] IRQ_RECORD_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROPPED = 32'h2;

  // short GSM window
  localparam logic [31:0] DROP_CONFIG = 32'h0001_4001;
  localparam int DROP_BEATS = 5;
  localparam real DROP_FROM = 1.0;
  localparam real DROP_TO = 24.0;
  localparam int DROP_PHASES = 8;

  // two windows dropped in turn
  localparam int LONG_BEATS = 260;
  localparam int PAIR_PHASES = 32;
  localparam int HELD_EDGES = 40;

  // no drop is decided before the fourth core_clk edge after T, because req passes two synchronizer
  // stages and the length is copied before the check
  localparam real DECIDED_AFTER = 3.0;

  // ack rises by T + 4 core_clk cycles, inside the first dfe_clk cycle, so the capture side's two ack
  // stages and its req register lower req by T + 3 dfe_clk cycles. the core's two req stages, ack,
  // busy and a two-cycle event pulse then need at most 5 core_clk cycles, and one more is margin.
  localparam real SETTLED_AFTER = 3.0 * DFE_PERIOD_NS / CORE_PERIOD_NS + 6.0;

  // DROP_CUT saturates at 255
  localparam int CUT_WINDOWS = 258;
  localparam int CUT_BEATS = 3;

  // GSM slot
  localparam string SLOT_CASE = "gsm_level_01";
  localparam int CASE_LINES = 530;
  localparam int COMMON_LINES = 800;
  localparam int BEAT_LINE = 8;
  localparam int RECORD_LINE = 264;
  localparam int PINV_LINE = 544;
  localparam int GSM_SLOT_CYCLES = LANES == 3 ? 357 : 352;
  localparam real RECORD_FROM = -2.0;
  localparam real RECORD_TO = 3.0;
  localparam real RECORD_PHASE = 0.3;
  localparam int RECORD_LIMIT = 2000;

  // ports
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic dfe_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic irq;
  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [7:0] scan_out;

`ifdef CHE_LANES
  che #(.LANES(`CHE_LANES)) dut (
`else
  che dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .dfe_clk(dfe_clk),
    .dfe_rst_n(dfe_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .irq(irq),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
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

  // results
  int passed = 0;
  int failed = 0;
  int point_misses = 0;
  string point_name = "set-up";

  function automatic void miss(input string detail);
    point_misses++;
    $display("%s: %s, failed", point_name, detail);
  endfunction

  function automatic bit close_point();
    close_point = point_misses == 0;
    if (point_misses == 0) begin
      passed++;
    end else begin
      failed++;
    end
    point_misses = 0;
  endfunction

  function automatic string signed_cycles(input string base, input real cycles);
    return $sformatf("%s%s%.3f", base, cycles < 0.0 ? "-" : "+", cycles < 0.0 ? -cycles : cycles);
  endfunction

  // clocks
  // core_clk edge n lies at CORE_FIRST_NS + n periods and axil_clk rises with the even ones. outputs
  // are copied a few picoseconds before each rising edge and inputs change 1 ns after an edge, so no
  // check depends on the order in which an edge wakes the design and the bench.
  function automatic real edge_ns(input longint n);
    return CORE_FIRST_NS + n * CORE_PERIOD_NS;
  endfunction

  function automatic longint edge_after(input real time_ns);
    return longint'($floor((time_ns - CORE_FIRST_NS) / CORE_PERIOD_NS)) + 1;
  endfunction

  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic arready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic [1:0] bresp_s = '0;
  logic rvalid_s = 1'b0;
  logic [1:0] rresp_s = '0;
  logic [31:0] rdata_s = '0;
  logic irq_s = 1'b0;
  logic tready_s = 1'b0;

  // point monitors
  int words_taken = 0;
  int words_after = 0;
  int lasts_taken = 0;
  longint first_word_edge = -1;
  longint last_word_edge = -1;
  logic [31:0] record_words [$];
  bit watch_after = 1'b0;
  longint slot_event_edge = -1;
  logic slot_event_last = 1'b0;
  int dropped_settings = 0;

  function automatic void clear_monitors();
    words_taken = 0;
    words_after = 0;
    lasts_taken = 0;
    first_word_edge = -1;
    last_word_edge = -1;
    record_words.delete();
    watch_after = 1'b0;
    slot_event_edge = -1;
    dropped_settings = 0;
  endfunction

  // m_axis_tready is tied to 1, so a word is taken at every edge with tvalid outside reset
  function automatic void sample_core(input longint n);
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1) begin
      if (words_taken == 0) begin
        first_word_edge = n;
      end
      words_taken++;
      record_words.push_back(m_axis_tdata);
      if (m_axis_tlast === 1'b1) begin
        lasts_taken++;
        last_word_edge = n;
      end
      if (watch_after) begin
        words_after++;
      end
    end

    // the sequencer's slot cycles event is not seen at the ports
    if (dut.u_sequencer.event_slot_cycles === 1'b1 && slot_event_last !== 1'b1 && slot_event_edge < 0) begin
      slot_event_edge = n - 1;
    end
    slot_event_last = dut.u_sequencer.event_slot_cycles;
  endfunction

  function automatic void sample_axil();
    awready_s = s_axil_awready;
    wready_s = s_axil_wready;
    arready_s = s_axil_arready;
    bvalid_s = s_axil_bvalid;
    bresp_s = s_axil_bresp;
    rvalid_s = s_axil_rvalid;
    rresp_s = s_axil_rresp;
    rdata_s = s_axil_rdata;
    irq_s = irq;

    // each edge at which the register bank sees a drop event sets IRQ_STATUS.DROPPED once more
    if (axil_rst_n === 1'b1 && (dut.u_regbank.event_drop_short === 1'b1 || dut.u_regbank.event_drop_long === 1'b1
                                || dut.u_regbank.event_drop_cut === 1'b1)) begin
      dropped_settings++;
    end
  endfunction

  initial begin
    longint n;
    n = 0;
    forever begin
      #(edge_ns(n) - SAMPLE_LEAD_NS - $realtime);
      sample_core(n);
      if (!axil_clk) begin
        sample_axil();
      end
      #(edge_ns(n) - $realtime);
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #(edge_ns(n) + CORE_PERIOD_NS / 2.0 - $realtime);
      core_clk = 1'b0;
      n++;
    end
  end

  // dfe_clk is moved only while the dfe domain is in reset, by stretching one low phase
  real dfe_rise_ns = 20.0;
  real dfe_move_ns = 0.0;
  bit dfe_move = 1'b0;

  initial begin
    forever begin
      #(dfe_rise_ns - SAMPLE_LEAD_NS - $realtime);
      tready_s = s_axis_tready;
      #(dfe_rise_ns - $realtime);
      dfe_clk = 1'b1;
      #(dfe_rise_ns + DFE_PERIOD_NS / 2.0 - $realtime);
      dfe_clk = 1'b0;
      if (dfe_move) begin
        if (dfe_move_ns < $realtime + DFE_PERIOD_NS / 2.0) begin
          miss($sformatf("dfe_clk moved to %.3f ns, too close to its last edge", dfe_move_ns));
        end
        dfe_rise_ns = dfe_move_ns;
        dfe_move = 1'b0;
      end else begin
        dfe_rise_ns = dfe_rise_ns + DFE_PERIOD_NS;
      end
    end
  end

  task automatic move_dfe_clock(input real rise_ns);
    dfe_move_ns = rise_ns;
    dfe_move = 1'b1;
    wait (!dfe_move);
  endtask

  // register port
  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, output bit done);
    int waited = 0;
    done = 1'b0;
    @(posedge axil_clk);
    #(DRIVE_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!(awready_s && wready_s) && waited < PORT_LIMIT);
    #(DRIVE_NS);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!(awready_s && wready_s)) begin
      s_axil_bready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!bvalid_s && waited < PORT_LIMIT);
    #(DRIVE_NS);
    s_axil_bready = 1'b0;
    done = bvalid_s && bresp_s == 2'b00;
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output bit done);
    int waited = 0;
    done = 1'b0;
    data = 'x;
    @(posedge axil_clk);
    #(DRIVE_NS);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!arready_s && waited < PORT_LIMIT);
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    if (!arready_s) begin
      s_axil_rready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!rvalid_s && waited < PORT_LIMIT);
    #(DRIVE_NS);
    s_axil_rready = 1'b0;
    data = rdata_s;
    done = rvalid_s && rresp_s == 2'b00;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, done);
    if (!done) begin
      miss($sformatf("write %03h not answered with OKAY", address));
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done) begin
      miss($sformatf("read %03h not answered with OKAY", address));
    end
  endtask

  typedef struct {
    logic [31:0] slots_done;
    logic [31:0] drops;
    logic [31:0] stalls;
    logic [31:0] irq_status;
    logic [31:0] slot_cycles;
    logic [31:0] status;
    logic irq;
  } registers_t;

  task automatic read_registers(output registers_t values);
    read_register(ADDR_SLOTS_DONE, values.slots_done);
    read_register(ADDR_DROPS, values.drops);
    read_register(ADDR_STALLS, values.stalls);
    read_register(ADDR_IRQ_STATUS, values.irq_status);
    read_register(ADDR_SLOT_CYCLES, values.slot_cycles);
    read_register(ADDR_STATUS, values.status);
    @(posedge axil_clk);
    values.irq = irq_s;
  endtask

  function automatic void expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      miss($sformatf("%s %0d, expected %0d", what, value, expected));
    end
  endfunction

  // sample stream, called just after a dfe_clk falling edge; last_ns is the edge that takes tlast
  task automatic send_window(input logic [63:0] beats [$], output real last_ns);
    int waited;
    last_ns = -1.0;
    foreach (beats[k]) begin
      s_axis_tdata = beats[k];
      s_axis_tvalid = 1'b1;
      s_axis_tuser = k == 0;
      s_axis_tlast = k == beats.size() - 1;
      waited = 0;
      do begin
        @(posedge dfe_clk);
        waited++;
      end while (!tready_s && waited < PORT_LIMIT);
      if (!tready_s) begin
        miss($sformatf("beat %0d not taken in %0d dfe_clk cycles", k, PORT_LIMIT));
        break;
      end
      if (k == beats.size() - 1) begin
        last_ns = $realtime;
      end
      @(negedge dfe_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // points
  // a point holds core_rst_n and dfe_rst_n (and axil_rst_n with all_resets), moves dfe_clk to rise
  // phase core_clk cycles after the alignment edge R, an axil_clk rising edge for pairing 0, and
  // releases at a fixed edge after R, so everything before the swept reset repeats relative to R
  longint align_edge = 0;
  real align_ns = 0.0;
  real window_ns = 0.0;

  task automatic start_point(input bit all_resets, input int pairing, input real phase);
    s_axis_tvalid = 1'b0;
    core_rst_n = 1'b0;
    dfe_rst_n = 1'b0;
    if (all_resets) begin
      axil_rst_n = 1'b0;
    end
    align_edge = edge_after($realtime + 2.0 * DFE_PERIOD_NS);
    if (align_edge % 2 != pairing) begin
      align_edge++;
    end
    align_ns = edge_ns(align_edge);
    move_dfe_clock(align_ns + phase * CORE_PERIOD_NS);
    window_ns = align_ns + phase * CORE_PERIOD_NS + (WINDOW_DFE_CYCLES - 0.5) * DFE_PERIOD_NS;
    #(edge_ns(align_edge + RELEASE_EDGES) + CORE_PERIOD_NS / 2.0 - $realtime);
    core_rst_n = 1'b1;
    dfe_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    clear_monitors();
  endtask

  task automatic wait_window_start();
    if ($realtime > window_ns) begin
      miss($sformatf("register traffic ran %.1f ns past the window start", $realtime - window_ns));
    end else begin
      #(window_ns - $realtime);
    end
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic core_reset_at(input real at_ns);
    if (at_ns < $realtime) begin
      miss($sformatf("core_rst_n asserted %.3f ns late", $realtime - at_ns));
    end
    wait_until(at_ns);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    watch_after = 1'b1;
  endtask

  // short window sweep
  logic [63:0] drop_beats [$];

  task automatic drop_point(input int pairing, input real phase, input real at_cycles, output real last_rel_ns,
                            output registers_t values);
    real last_ns;
    real quiet_ns;
    start_point(1'b1, pairing, phase);
    write_register(ADDR_CONFIG, DROP_CONFIG);
    write_register(ADDR_IRQ_ENABLE, IRQ_RECORD_DONE | IRQ_DROPPED);
    write_register(ADDR_CTRL, 32'h1);
    wait_window_start();
    fork
      send_window(drop_beats, last_ns);
      if (at_cycles >= 0.0) begin
        core_reset_at(align_ns + at_cycles * CORE_PERIOD_NS);
      end
    join
    last_rel_ns = last_ns - align_ns;
    quiet_ns = at_cycles >= 0.0 ? align_ns + at_cycles * CORE_PERIOD_NS + RESET_NS : last_ns;
    wait_until(quiet_ns + SETTLE_CYCLES * CORE_PERIOD_NS);
    read_registers(values);
  endtask

  function automatic void check_drop(input bit exact, input string why, input registers_t values, input int settings);
    int count = int'(values.drops[7:0]);
    if (exact) begin
      if (count != 1) begin
        miss($sformatf("DROP_SHORT rose by %0d, expected exactly 1 %s", count, why));
      end
    end else if (count > 1) begin
      miss($sformatf("DROP_SHORT rose by %0d, expected 0 or 1", count));
    end
    if (settings > 1 || settings != count) begin
      miss($sformatf("IRQ_STATUS.DROPPED set %0d times for %0d counted drops", settings, count));
    end
    expect_value("IRQ_STATUS.DROPPED", values.irq_status[1], count > 0);
    expect_value("irq", values.irq, count > 0);
    expect_value("DROP_LONG", values.drops[15:8], 0);
    expect_value("DROP_CUT", values.drops[23:16], 0);
    expect_value("SLOTS_DONE", values.slots_done, 0);
    expect_value("STALLS", values.stalls, 0);
    expect_value("SLOT_CYCLES", values.slot_cycles, 0);
    expect_value("IRQ_STATUS.RECORD_DONE", values.irq_status[0], 0);
    expect_value("IRQ_STATUS.START_IGNORED", values.irq_status[2], 0);
    if (words_taken > 0) begin
      miss($sformatf("%0d words sent on m_axis", words_taken));
    end
    if (values.status !== STATUS_IDLE) begin
      miss($sformatf("STATUS %02h at the end, expected %02h", values.status, STATUS_IDLE));
    end
  endfunction

  task automatic drop_sweep(input int pairing, input real phase);
    registers_t values;
    real calibrated_ns;
    real last_rel_ns;
    real at_cycles;
    real offset;
    string label;
    string outcome;
    string row;
    real first_offset = 0.0;
    int step = 0;
    int points = 0;
    int clean = 0;

    label = $sformatf("drop once, dfe_clk %.3f cycles after R, axil_clk rising with R%s", phase,
                      pairing == 0 ? "" : "+1");
    point_name = {label, ", no core reset"};
    drop_point(pairing, phase, -1.0, calibrated_ns, values);
    check_drop(1'b1, "without a reset", values, dropped_settings);
    if (calibrated_ns < 0.0) begin
      miss("the window was not taken");
      void'(close_point());
      return;
    end
    $display("%s: T at R%+.3f cycles, DROP_SHORT %0d without a reset", label, calibrated_ns / CORE_PERIOD_NS,
             values.drops[7:0]);
    void'(close_point());

    // points k + 1/16, k + 3/16, ... cycles after a core_clk edge, never on one
    outcome = "";
    offset = 0.0;
    while (offset <= DROP_TO) begin
      at_cycles = (step + 0.5) / STEPS;
      offset = at_cycles - calibrated_ns / CORE_PERIOD_NS;
      step++;
      if (offset < DROP_FROM || offset > DROP_TO) begin
        continue;
      end
      if (points == 0) begin
        first_offset = offset;
      end
      point_name = {label, ", core_rst_n at ", signed_cycles("T", offset)};
      drop_point(pairing, phase, at_cycles, last_rel_ns, values);
      if (last_rel_ns < 0.0 || (last_rel_ns - calibrated_ns > 0.01 || calibrated_ns - last_rel_ns > 0.01)) begin
        miss($sformatf("tlast taken at R%+.3f ns, %.3f ns without a reset", last_rel_ns, calibrated_ns));
      end
      check_drop(offset < DECIDED_AFTER || offset >= SETTLED_AFTER, offset < DECIDED_AFTER ? "before any decision"
                 : "after the hand-off", values, dropped_settings);
      if (values.drops[7:0] > 9) begin
        outcome = {outcome, "+"};
      end else begin
        outcome = {outcome, $sformatf("%0d", values.drops[7:0])};
      end
      clean += close_point();
      points++;
    end

    // DROP_SHORT increments, one character a point, one group a core_clk cycle
    row = "";
    for (int k = 0; k < outcome.len(); k++) begin
      if (k > 0 && k % STEPS == 0) begin
        row = {row, " "};
      end
      row = {row, outcome.substr(k, k)};
    end
    $display("%s: %0d of %0d points passed, DROP_SHORT from %s in steps of 1/%0d: %s", label, clean, points,
             signed_cycles("T", first_offset), STEPS, row);
  endtask

  // two windows dropped in turn
  logic [63:0] long_beats [$];

  // the write's first axil_clk edge is a fixed core_clk edge after R, late enough for both windows
  // at every dfe_clk phase, so the phase alone moves the two hand-backs against core_clk
  function automatic longint trigger_edges(input int beats);
    longint edges = longint'($ceil((WINDOW_DFE_CYCLES + 2 * beats + 1.0) * DFE_PERIOD_NS / CORE_PERIOD_NS)) + HELD_EDGES;
    return edges + edges % 2;
  endfunction

  task automatic pair_point(input int kind, input int trigger, input int pairing, input real phase,
                            output logic [31:0] held_status, output logic [31:0] held_drops,
                            output registers_t values);
    real last_ns;
    real trigger_ns;
    start_point(1'b1, pairing, phase);
    write_register(ADDR_CONFIG, DROP_CONFIG);
    write_register(ADDR_IRQ_ENABLE, IRQ_RECORD_DONE | IRQ_DROPPED);
    write_register(ADDR_CTRL, 32'h0);
    wait_window_start();
    for (int k = 0; k < 2; k++) begin
      send_window(kind == 0 ? drop_beats : long_beats, last_ns);
    end

    repeat (10) @(posedge core_clk);
    read_register(ADDR_DROPS, held_drops);
    read_register(ADDR_STATUS, held_status);
    trigger_ns = edge_ns(align_edge + trigger_edges(kind == 0 ? DROP_BEATS : LONG_BEATS)) - CORE_PERIOD_NS / 2.0;
    if ($realtime > trigger_ns) begin
      miss($sformatf("windows and reads ran %.1f ns past the trigger write", $realtime - trigger_ns));
    end
    wait_until(trigger_ns);
    write_register(trigger == 0 ? ADDR_CTRL : ADDR_CMD, 32'h1);

    // room for two hand-backs in turn, because a drop can wait for the one before it
    wait_until($realtime + (2.0 * SETTLED_AFTER + SETTLE_CYCLES) * CORE_PERIOD_NS);
    read_registers(values);
  endtask

  function automatic void check_pair(input int kind, input int trigger, input logic [31:0] held_status,
                                     input logic [31:0] held_drops, input registers_t values, input int settings);
    string counter = kind == 0 ? "DROP_SHORT" : "DROP_LONG";
    string other = kind == 0 ? "DROP_LONG" : "DROP_SHORT";
    logic [7:0] rise = kind == 0 ? values.drops[7:0] - held_drops[7:0] : values.drops[15:8] - held_drops[15:8];
    logic [7:0] other_rise = kind == 0 ? values.drops[15:8] - held_drops[15:8] : values.drops[7:0] - held_drops[7:0];

    if (held_status !== STATUS_BOTH_HELD) begin
      miss($sformatf("STATUS %02h before the write, expected %02h with both banks held", held_status,
                     STATUS_BOTH_HELD));
    end
    expect_value("DROPS before the write", held_drops, 0);
    expect_value({counter, " rise"}, rise, 2);
    expect_value({other, " rise"}, other_rise, 0);
    expect_value("DROP_CUT", values.drops[23:16], 0);
    if (settings != 2) begin
      miss($sformatf("IRQ_STATUS.DROPPED set %0d times for two drops", settings));
    end
    expect_value("IRQ_STATUS.DROPPED", values.irq_status[1], 1);
    expect_value("irq", values.irq, 1);
    expect_value("SLOTS_DONE", values.slots_done, 0);
    expect_value("STALLS", values.stalls, 0);
    expect_value("SLOT_CYCLES", values.slot_cycles, 0);
    expect_value("IRQ_STATUS.RECORD_DONE", values.irq_status[0], 0);
    expect_value("IRQ_STATUS.START_IGNORED", values.irq_status[2], 0);
    if (words_taken > 0) begin
      miss($sformatf("%0d words sent on m_axis", words_taken));
    end

    // a dropped window consumes no START, so the request is still pending at the end
    if (values.status !== (trigger == 0 ? STATUS_IDLE : STATUS_IDLE | STATUS_START_PENDING)) begin
      miss($sformatf("STATUS %02h at the end, expected %02h", values.status,
                     trigger == 0 ? STATUS_IDLE : STATUS_IDLE | STATUS_START_PENDING));
    end
  endfunction

  task automatic pair_sweep(input int kind, input int trigger, input int pairing);
    registers_t values;
    logic [31:0] held_status;
    logic [31:0] held_drops;
    logic [7:0] rise;
    real phase;
    string label;
    string row = "";
    int clean = 0;

    label = $sformatf("two %s windows dropped on a %s write, axil_clk rising with R%s",
                      kind == 0 ? "short" : "long", trigger == 0 ? "CTRL.ENABLE" : "CMD.START",
                      pairing == 0 ? "" : "+1");
    for (int step = 0; step < PAIR_PHASES; step++) begin
      phase = (step + 0.5) / PAIR_PHASES * DFE_PERIOD_NS / CORE_PERIOD_NS;
      point_name = $sformatf("%s, dfe_clk %.3f cycles after R", label, phase);
      pair_point(kind, trigger, pairing, phase, held_status, held_drops, values);
      check_pair(kind, trigger, held_status, held_drops, values, dropped_settings);
      rise = kind == 0 ? values.drops[7:0] - held_drops[7:0] : values.drops[15:8] - held_drops[15:8];
      if (step > 0 && step % 8 == 0) begin
        row = {row, " "};
      end
      row = {row, rise > 9 ? "+" : $sformatf("%0d", rise)};
      clean += close_point();
    end
    $display("%s: %0d of %0d points passed, %s from dfe_clk at R+%.3f cycles in steps of 1/%0d dfe_clk cycle: %s",
             label, clean, PAIR_PHASES, kind == 0 ? "DROP_SHORT" : "DROP_LONG",
             0.5 / PAIR_PHASES * DFE_PERIOD_NS / CORE_PERIOD_NS, PAIR_PHASES, row);
  endtask

  // windows cut by dfe_rst_n
  task automatic cut_window(output bit taken);
    int waited;
    taken = 1'b1;
    @(negedge dfe_clk);
    for (int k = 0; k < CUT_BEATS; k++) begin
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tvalid = 1'b1;
      s_axis_tuser = k == 0;
      s_axis_tlast = 1'b0;
      waited = 0;
      do begin
        @(posedge dfe_clk);
        waited++;
      end while (!tready_s && waited < PORT_LIMIT);
      if (!tready_s) begin
        taken = 1'b0;
        break;
      end
      @(negedge dfe_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    dfe_rst_n = 1'b0;
    #(RESET_NS);
    dfe_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic cut_count_run();
    logic [31:0] drops;
    logic [31:0] irq_status;
    bit taken;
    int expected;
    string row = "";

    point_name = $sformatf("DROP_CUT over %0d windows cut by dfe_rst_n alone", CUT_WINDOWS);
    start_point(1'b1, 0, RECORD_PHASE);
    write_register(ADDR_IRQ_ENABLE, IRQ_DROPPED);
    write_register(ADDR_CTRL, 32'h1);
    for (int cut = 1; cut <= CUT_WINDOWS; cut++) begin
      cut_window(taken);
      if (!taken) begin
        miss($sformatf("cut window %0d: a beat not taken in %0d dfe_clk cycles", cut, PORT_LIMIT));
        break;
      end
      read_register(ADDR_DROPS, drops);
      expected = cut < 255 ? cut : 255;
      if (drops[23:16] !== 8'(expected) || drops[15:0] !== 16'h0) begin
        miss($sformatf("DROPS %06h after %0d cut windows, expected DROP_CUT %0d and no other drop", drops[23:0], cut,
                       expected));
      end
      if (cut == 1 || cut >= 254) begin
        row = {row, $sformatf(" %0d", drops[23:16])};
      end
    end
    read_register(ADDR_IRQ_STATUS, irq_status);
    expect_value("IRQ_STATUS.DROPPED", irq_status[1], 1);
    expect_value("IRQ_STATUS.RECORD_DONE", irq_status[0], 0);
    expect_value("words sent on m_axis", words_taken, 0);
    $display("%s: DROP_CUT after 1, 254 and more cuts:%s", point_name, row);
    void'(close_point());
  endtask

  // GSM record sweep
  logic [63:0] case_words [CASE_LINES];
  logic [63:0] common_words [COMMON_LINES];
  logic [63:0] slot_beats [$];
  logic [31:0] slot_config;
  int record_count;

  typedef struct {
    real last_beat_ns;
    longint slot_event;
    longint first_word;
    longint last_word;
  } landmarks_t;

  // landmarks relative to R: the window's tlast in ns, the other three in core_clk edges
  landmarks_t calibrated;

  task automatic slot_point(input int pairing, input real at_cycles, output landmarks_t seen, output registers_t earlier,
                            output registers_t later);
    real last_ns;
    longint limit;
    start_point(1'b0, pairing, RECORD_PHASE);
    read_registers(earlier);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    wait_window_start();
    fork
      send_window(slot_beats, last_ns);
      if (at_cycles >= 0.0) begin
        core_reset_at(align_ns + at_cycles * CORE_PERIOD_NS);
      end
    join
    if (at_cycles >= 0.0) begin
      wait_until(align_ns + at_cycles * CORE_PERIOD_NS + RESET_NS + SETTLE_CYCLES * CORE_PERIOD_NS);
    end else begin
      limit = edge_after($realtime) + RECORD_LIMIT;
      while (lasts_taken == 0 && edge_after($realtime) < limit) begin
        @(posedge core_clk);
      end
      repeat (SETTLE_CYCLES) @(posedge core_clk);
    end
    seen.last_beat_ns = last_ns - align_ns;
    seen.slot_event = slot_event_edge < 0 ? -1 : slot_event_edge - align_edge;
    seen.first_word = first_word_edge < 0 ? -1 : first_word_edge - align_edge;
    seen.last_word = last_word_edge < 0 ? -1 : last_word_edge - align_edge;
    read_registers(later);
  endtask

  // two windows back to back, so that the second slot waits for OUT and leaves SLOT_CYCLES away from
  // the figure
  task automatic stalled_pair(input int pairing);
    real last_ns;
    longint limit;
    start_point(1'b0, pairing, RECORD_PHASE);
    wait_window_start();
    send_window(slot_beats, last_ns);
    send_window(slot_beats, last_ns);
    limit = edge_after($realtime) + 2 * RECORD_LIMIT;
    while (lasts_taken < 2 && edge_after($realtime) < limit) begin
      @(posedge core_clk);
    end
    if (lasts_taken != 2) begin
      miss($sformatf("%0d records from two windows back to back", lasts_taken));
    end
  endtask

  function automatic void check_counters_kept(input registers_t earlier, input registers_t later);
    expect_value("DROPS", later.drops, earlier.drops);
    expect_value("STALLS", later.stalls, earlier.stalls);
    expect_value("IRQ_STATUS.DROPPED", later.irq_status[1], 0);
    if (later.status !== STATUS_IDLE) begin
      miss($sformatf("STATUS %02h at the end, expected %02h", later.status, STATUS_IDLE));
    end
  endfunction

  function automatic void check_slot_cycles(input registers_t earlier, input registers_t later);
    if (later.slot_cycles !== earlier.slot_cycles && later.slot_cycles !== GSM_SLOT_CYCLES) begin
      miss($sformatf("SLOT_CYCLES %0d, expected the earlier %0d or the slot's %0d", later.slot_cycles,
                     earlier.slot_cycles, GSM_SLOT_CYCLES));
    end
  endfunction

  task automatic calibrate_slot(input int pairing, output landmarks_t seen, output bit on_axil);
    registers_t earlier;
    registers_t later;
    point_name = $sformatf("GSM slot without a core reset, axil_clk rising with R%s", pairing == 0 ? "" : "+1");
    slot_point(pairing, -1.0, seen, earlier, later);
    if (lasts_taken != 1 || record_words.size() != record_count) begin
      miss($sformatf("%0d words and %0d with tlast, expected %0d and 1", record_words.size(), lasts_taken,
                     record_count));
    end else begin
      for (int k = 0; k < record_count; k++) begin
        if (record_words[k] !== case_words[RECORD_LINE + k][31:0]) begin
          miss($sformatf("record word %0d %08h, expected %08h", k, record_words[k], case_words[RECORD_LINE + k][31:0]));
        end
      end
    end
    if (seen.slot_event < 0) begin
      miss("no slot cycles event");
    end
    expect_value("SLOTS_DONE increment", later.slots_done - earlier.slots_done, 1);
    expect_value("IRQ_STATUS.RECORD_DONE", later.irq_status[0], 1);
    expect_value("irq", later.irq, 1);
    expect_value("SLOT_CYCLES", later.slot_cycles, GSM_SLOT_CYCLES);
    check_counters_kept(earlier, later);
    on_axil = (pairing + seen.last_word) % 2 == 0;
    $display("%s: tlast in at R%+.3f cycles, slot cycles event at F = R+%0d, record from edge R+%0d to E = R+%0d (%s axil_clk edge), SLOT_CYCLES %0d at LANES = %0d",
             point_name, seen.last_beat_ns / CORE_PERIOD_NS, seen.slot_event, seen.first_word, seen.last_word,
             on_axil ? "an" : "not an", later.slot_cycles, LANES);
    void'(close_point());
  endtask

  // kind 0 sweeps across the record's last word, kind 1 across the slot cycles event
  task automatic slot_sweep(input int kind, input int pairing, input bit on_axil);
    registers_t earlier;
    registers_t later;
    landmarks_t seen;
    longint event_edge = kind == 0 ? calibrated.last_word : calibrated.slot_event;
    string base = kind == 0 ? "E" : "F";
    string label;
    string outcome = "";
    string row = "";
    real offset;
    real at_cycles;
    bit accepted;
    bit counted;
    int points = 0;
    int clean = 0;
    int taken = 0;

    label = kind == 0 ? $sformatf("record counted, E %s axil_clk edges", on_axil ? "on one of the" : "between")
                      : $sformatf("SLOT_CYCLES kept whole, F %s axil_clk edges",
                                  (pairing + calibrated.slot_event) % 2 == 0 ? "on one of the" : "between");
    for (int step = 0; step < int'((RECORD_TO - RECORD_FROM) * STEPS); step++) begin
      offset = RECORD_FROM + (step + 0.5) / STEPS;
      at_cycles = event_edge + offset;
      point_name = {label, ", core_rst_n at ", signed_cycles(base, offset)};

      // the earlier SLOT_CYCLES is a stalled slot's count in the event sweep and the figure in the
      // record sweep, never a value that an earlier point cleared
      if (kind == 1) begin
        stalled_pair(pairing);
      end else if (points > 0 && later.slot_cycles !== GSM_SLOT_CYCLES) begin
        slot_point(pairing, -1.0, seen, earlier, later);
      end
      slot_point(pairing, at_cycles, seen, earlier, later);
      if (kind == 1 && (earlier.slot_cycles === GSM_SLOT_CYCLES || earlier.slot_cycles === 16'd0)) begin
        miss($sformatf("SLOT_CYCLES %0d after two windows back to back", earlier.slot_cycles));
      end
      if (seen.last_beat_ns - calibrated.last_beat_ns > 0.01 || calibrated.last_beat_ns - seen.last_beat_ns > 0.01) begin
        miss($sformatf("tlast in at R%+.3f ns, %.3f ns without a reset", seen.last_beat_ns, calibrated.last_beat_ns));
      end
      if (seen.slot_event >= 0 && seen.slot_event != calibrated.slot_event) begin
        miss($sformatf("slot cycles event at edge R+%0d, R+%0d without a reset", seen.slot_event, calibrated.slot_event));
      end

      // the last word counts as taken at an edge before the assertion with tvalid, tready and tlast
      accepted = last_word_edge >= 0 && edge_ns(last_word_edge) < align_ns + at_cycles * CORE_PERIOD_NS;
      if (accepted && seen.last_word != calibrated.last_word) begin
        miss($sformatf("last word taken at edge R+%0d, R+%0d without a reset", seen.last_word, calibrated.last_word));
      end
      if (kind == 1 && lasts_taken > 0) begin
        miss("the record was completed although the reset came before its end");
      end
      counted = later.slots_done - earlier.slots_done == 1;
      if (accepted) begin
        taken++;
      end
      expect_value(accepted ? "SLOTS_DONE increment after the last word" : "SLOTS_DONE increment without the last word",
                   later.slots_done - earlier.slots_done, accepted);
      expect_value("IRQ_STATUS.RECORD_DONE", later.irq_status[0], accepted);
      expect_value("irq", later.irq, accepted);
      if (words_after > 0) begin
        miss($sformatf("%0d words sent after the release", words_after));
      end
      check_slot_cycles(earlier, later);
      check_counters_kept(earlier, later);
      if (kind == 0) begin
        outcome = {outcome, accepted ? (counted ? "A" : "l") : (counted ? "c" : "-")};
      end else begin
        outcome = {outcome, later.slot_cycles === GSM_SLOT_CYCLES ? "=" : later.slot_cycles === earlier.slot_cycles ? "k" : "!"};
      end
      clean += close_point();
      points++;
    end

    if (kind == 0) begin
      point_name = {label, ", span"};
      if (taken == 0 || taken == points) begin
        miss($sformatf("the sweep did not cross the last word, %0d of %0d points after it", taken, points));
      end
      void'(close_point());
    end
    for (int k = 0; k < outcome.len(); k++) begin
      if (k > 0 && k % STEPS == 0) begin
        row = {row, " "};
      end
      row = {row, outcome.substr(k, k)};
    end
    $display("%s: %0d of %0d points passed, from %s in steps of 1/%0d: %s%s", label, clean, points,
             signed_cycles(base, RECORD_FROM + 0.5 / STEPS), STEPS, row,
             kind == 0 ? "" : $sformatf(" (k: the stalled slot's %0d kept)", earlier.slot_cycles));
  endtask

  // files
  task automatic load_words(input string path, output bit loaded);
    foreach (case_words[k]) begin
      case_words[k] = '1;
    end
    $readmemh(path, case_words);
    loaded = case_words[0] <= 1 && case_words[CASE_LINES - 1] !== '1;
  endtask

  initial begin
    bit loaded;
    bit on_axil [2];
    landmarks_t seen;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("LANES = %0d, core_clk %.4f ns, dfe_clk %.4f ns, %0d assertion points a core_clk cycle", LANES,
             CORE_PERIOD_NS, DFE_PERIOD_NS, STEPS);
    if (LANES != 2 && LANES != 3) begin
      miss($sformatf("no GSM slot figure for LANES = %0d", LANES));
      void'(close_point());
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    foreach (common_words[k]) begin
      common_words[k] = '1;
    end
    $readmemh("tests/cases/common.hex", common_words);
    load_words({"tests/cases/", SLOT_CASE, ".hex"}, loaded);
    if (!loaded || common_words[0][63:32] != 0 || common_words[COMMON_LINES - 1] === '1) begin
      miss("missing or short case files");
      void'(close_point());
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    slot_config = {4'd0, case_words[4][3:0], 4'd0, case_words[3][7:0], 2'd0, case_words[2][1:0], 1'b0,
                   case_words[1][2:0], 3'd0, case_words[0][0]};
    for (int k = 0; k < int'(case_words[6][15:0]); k++) begin
      slot_beats.push_back(case_words[BEAT_LINE + k]);
    end
    record_count = int'(case_words[7][15:0]);
    for (int k = 0; k < DROP_BEATS; k++) begin
      drop_beats.push_back({$urandom, $urandom});
    end
    for (int k = 0; k < LONG_BEATS; k++) begin
      long_beats.push_back({$urandom, $urandom});
    end

    // PINV, which no reset clears, and the slot's settings, which core resets keep
    start_point(1'b1, 0, RECORD_PHASE);
    for (int n = 0; n < 256; n++) begin
      write_register(ADDR_PINV + 13'(8 * n), common_words[PINV_LINE + n][31:0]);
      write_register(ADDR_PINV + 13'(8 * n + 4), common_words[PINV_LINE + n][63:32]);
    end
    write_register(ADDR_CONFIG, slot_config);
    write_register(ADDR_THRESHOLD, case_words[5][31:0]);
    write_register(ADDR_IRQ_ENABLE, IRQ_RECORD_DONE | IRQ_DROPPED);
    write_register(ADDR_CTRL, 32'h1);
    void'(close_point());

    // the record's last word and the slot cycles event, with axil_clk on both sides of E
    for (int pairing = 0; pairing < 2; pairing++) begin
      calibrate_slot(pairing, seen, on_axil[pairing]);
      if (pairing == 0) begin
        calibrated = seen;
      end
    end
    point_name = "GSM slot without a core reset, both pairings";
    if (seen.slot_event != calibrated.slot_event || seen.first_word != calibrated.first_word
        || seen.last_word != calibrated.last_word || seen.last_beat_ns - calibrated.last_beat_ns > 0.01
        || calibrated.last_beat_ns - seen.last_beat_ns > 0.01) begin
      miss("the axil_clk pairing moved the slot against R");
    end
    if (on_axil[0] == on_axil[1]) begin
      miss("E fell on the same side of axil_clk in both pairings");
    end
    void'(close_point());
    for (int pairing = 0; pairing < 2; pairing++) begin
      slot_sweep(0, pairing, on_axil[pairing]);
    end
    for (int pairing = 0; pairing < 2; pairing++) begin
      slot_sweep(1, pairing, on_axil[pairing]);
    end

    // the short window at several dfe_clk phases and both axil_clk pairings
    for (int phase = 0; phase < DROP_PHASES; phase++) begin
      for (int pairing = 0; pairing < 2; pairing++) begin
        drop_sweep(pairing, (phase + 0.5) / DROP_PHASES);
      end
    end

    // two short and two long windows dropped in turn, on either trigger, across a dfe_clk cycle
    for (int kind = 0; kind < 2; kind++) begin
      for (int trigger = 0; trigger < 2; trigger++) begin
        for (int pairing = 0; pairing < 2; pairing++) begin
          pair_sweep(kind, trigger, pairing);
        end
      end
    end

    // the cut counter up to and past its saturation
    cut_count_run();

    $display("%.0f ns simulated", $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(40.0e6);
    $display("time-out at %.0f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
