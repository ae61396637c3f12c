`timescale 1ns/1ps

module che_tb;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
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
  localparam logic [12:0] ADDR_CODE = 13'h100;
  localparam logic [12:0] ADDR_GRAM = 13'h800;
  localparam logic [12:0] ADDR_PINV = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h43484501;
  localparam logic [31:0] CONFIG_RESET = 32'h00010000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0F0FF371;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_RECORD_PENDING = 32'h02;
  localparam logic [31:0] STATUS_START_PENDING = 32'h04;
  localparam logic [31:0] STATUS_CORE_READY = 32'h08;
  localparam logic [31:0] STATUS_BANK_HELD = 32'h30;

  localparam logic [31:0] IRQ_RECORD_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROPPED = 32'h2;
  localparam logic [31:0] IRQ_START_IGNORED = 32'h4;

  localparam real RESET_MIN_NS = 200.0;
  localparam longint SLOT_LIMIT = 34000;
  localparam longint TD_SLOT_TIMEOUT = 60000;

  // record expectations
  localparam int EXACT = 0;
  localparam int OPTIONAL = 1;
  localparam int DIFFERENT = 2;
  localparam int NO_RECORD = 3;

  // m_axis_tready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam int MAX_CASES = 64;
  localparam int CASE_LINES = 530;
  localparam int COMMON_LINES = 800;
  localparam int BEAT_LINE = 8;
  localparam int RECORD_LINE = 264;

  // ports
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n;
  logic axil_rst_n;
  logic dfe_rst_n;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;

  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;

  logic irq;

  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // other lane counts than the default only when CHE_LANES is given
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
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .irq(irq),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  real core_period = 8.9799;
  real dfe_period = 48.8281;
  real dfe_phase = 0.0;
  real watchdog_ns = 6.0e6;

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR [%s] %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic fail(input string message);
    $display("ERROR [%s] %0.1f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  function automatic void note(input string message);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  // clocks
  // outputs are copied a few picoseconds before each rising edge, so that no check depends on the
  // order in which an edge wakes the design and the bench
  real sample_lead = 0.002;
  longint core_cycle = 0;
  longint axil_cycle = 0;
  longint dfe_cycle = 0;

  logic m_valid_s = 1'b0;
  logic m_last_s = 1'b0;
  logic [31:0] m_data_s = '0;
  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic arready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic rvalid_s = 1'b0;
  logic [1:0] bresp_s = '0;
  logic [1:0] rresp_s = '0;
  logic [31:0] rdata_s = '0;
  logic irq_s = 1'b0;
  logic bready_s = 1'b0;
  logic rready_s = 1'b0;
  logic tready_s = 1'b0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0 - sample_lead);
      m_valid_s = m_axis_tvalid;
      m_last_s = m_axis_tlast;
      m_data_s = m_axis_tdata;
      if (!axil_clk) begin
        awready_s = s_axil_awready;
        wready_s = s_axil_wready;
        arready_s = s_axil_arready;
        bvalid_s = s_axil_bvalid;
        bresp_s = s_axil_bresp;
        rvalid_s = s_axil_rvalid;
        rresp_s = s_axil_rresp;
        rdata_s = s_axil_rdata;
        irq_s = irq;
        bready_s = s_axil_bready;
        rready_s = s_axil_rready;
      end
      #(sample_lead);
      core_cycle++;
      if (!axil_clk) axil_cycle++;
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_dfe_clock();
    #(dfe_phase);
    forever begin
      #(dfe_period / 2.0 - sample_lead);
      tready_s = s_axis_tready;
      #(sample_lead);
      dfe_cycle++;
      dfe_clk = 1'b1;
      #(dfe_period / 2.0);
      dfe_clk = 1'b0;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axil_cycles(input int count);
    repeat (count) @(posedge axil_clk);
  endtask

  // test cases
  logic [63:0] common_words [COMMON_LINES];
  logic [63:0] case_words [MAX_CASES][CASE_LINES];
  logic [63:0] load_buffer [CASE_LINES];
  string case_names [MAX_CASES];
  int case_total = 0;

  task automatic load_common_file();
    string path;
    // $readmemh only warns about a missing file, so the words start as a pattern no file has
    path = "tests/cases/common.hex";
    foreach (common_words[k]) common_words[k] = '1;
    $readmemh(path, common_words);
    if (common_words[0][63:32] != 0 || common_words[COMMON_LINES - 1] == '1) fail({"missing or short ", path});
  endtask

  task automatic case_index(input string name, output int index);
    string path;
    for (int k = 0; k < case_total; k++) begin
      if (case_names[k] == name) begin
        index = k;
        return;
      end
    end
    path = {"tests/cases/", name, ".hex"};
    if (case_total == MAX_CASES) fail("too many cases");
    foreach (load_buffer[line]) load_buffer[line] = '1;
    $readmemh(path, load_buffer);
    if (load_buffer[0] > 1 || load_buffer[CASE_LINES - 1] == '1) fail({"missing or short ", path});
    for (int line = 0; line < CASE_LINES; line++) case_words[case_total][line] = load_buffer[line];
    case_names[case_total] = name;
    index = case_total;
    case_total++;
  endtask

  function automatic int case_length(input int c);
    return int'(case_words[c][6][15:0]);
  endfunction

  function automatic int case_record_words(input int c);
    return int'(case_words[c][7][15:0]);
  endfunction

  function automatic int case_offset(input int c);
    return int'(case_words[c][3][7:0]);
  endfunction

  function automatic logic [31:0] case_config(input int c);
    logic [31:0] word;
    word = '0;
    word[0] = case_words[c][0][0];
    word[6:4] = case_words[c][1][2:0];
    word[9:8] = case_words[c][2][1:0];
    word[19:12] = case_words[c][3][7:0];
    word[27:24] = case_words[c][4][3:0];
    return word;
  endfunction

  function automatic logic [31:0] case_threshold(input int c);
    return case_words[c][5][31:0];
  endfunction

  function automatic logic [63:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  // reset bookkeeping, counted in edges of each clock since the reset was last asserted
  int core_low_in_core = 0;
  int core_low_in_axil = 0;
  int axil_low_in_axil = 0;
  int core_low_in_dfe = 0;
  int dfe_low_in_dfe = 0;
  int core_quiet_in_dfe = 0;

  always @(negedge core_rst_n) begin
    core_low_in_core = 0;
    core_low_in_axil = 0;
    core_low_in_dfe = 0;
    core_quiet_in_dfe = 0;
  end

  always @(negedge axil_rst_n) axil_low_in_axil = 0;

  always @(negedge dfe_rst_n) dfe_low_in_dfe = 0;

  // sample stream
  typedef struct packed {
    logic [63:0] data;
    logic user;
    logic last;
    logic [15:0] gap;
    logic signed [31:0] tag;
  } beat_t;

  beat_t beat_queue [$];
  beat_t beat_now;
  logic beat_loaded = 1'b0;
  int beat_wait = 0;
  int stream_gap_max = 0;
  longint beats_accepted = 0;
  longint window_done [int];
  int next_window_id = 0;
  bit stream_inside = 1'b0;
  event window_closed;

  always @(posedge dfe_clk) begin
    dfe_low_in_dfe = dfe_rst_n ? 0 : dfe_low_in_dfe + 1;
    core_low_in_dfe = core_rst_n ? 0 : core_low_in_dfe + 1;

    core_quiet_in_dfe = core_rst_n ? core_quiet_in_dfe + 1 : 0;

    if ((dfe_low_in_dfe >= 2 || core_low_in_dfe >= 5) && tready_s)
      report_error("s_axis_tready high while the dfe or core domain is in reset");

    // the bench follows the capture side: a window opens on an accepted tuser beat and closes on tlast
    if (!dfe_rst_n) stream_inside = 1'b0;
    if (stream_inside && s_axis_tvalid && !tready_s && core_quiet_in_dfe > 8)
      report_error("s_axis_tready low inside a window");

    if (s_axis_tvalid && tready_s) begin
      if (!stream_inside && beat_now.user) stream_inside = 1'b1;
      if (stream_inside && beat_now.last) stream_inside = 1'b0;
      beats_accepted++;
      if (beat_now.last && beat_now.tag >= 0) begin
        window_done[beat_now.tag] = core_cycle;
        -> window_closed;
      end
      beat_loaded = 1'b0;
    end

    if (!beat_loaded && beat_queue.size() > 0) begin
      if (beat_wait < int'(beat_queue[0].gap)) begin
        beat_wait++;
      end else begin
        beat_now = beat_queue.pop_front();
        beat_loaded = 1'b1;
        beat_wait = 0;
      end
    end

    s_axis_tvalid <= beat_loaded;
    if (beat_loaded) begin
      s_axis_tdata <= beat_now.data;
      s_axis_tuser <= beat_now.user;
      s_axis_tlast <= beat_now.last;
    end else begin
      s_axis_tdata <= random_beat();
      s_axis_tuser <= 1'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  end

  function automatic logic [15:0] next_gap();
    return (stream_gap_max > 0) ? 16'($urandom_range(stream_gap_max)) : 16'd0;
  endfunction

  task automatic push_beat(input logic [63:0] data, input bit user, input bit last, input int tag);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap = next_gap();
    beat.tag = tag;
    beat_queue.push_back(beat);
  endtask

  // record checking
  typedef struct {
    int case_index;
    int id;
    int kind;
  } record_t;

  record_t expected_records [$];
  logic [31:0] record_words [$];
  int records_done = 0;
  int optional_kept = 0;
  int optional_lost = 0;
  longint worst_latency = 0;
  longint first_word_cycle = 0;
  longint last_span = -1;
  bit latency_report = 1'b0;

  function automatic void expect_record(input int c, input int id, input int kind);
    record_t entry;
    if (kind == NO_RECORD) return;
    entry.case_index = c;
    entry.id = id;
    entry.kind = kind;
    expected_records.push_back(entry);
  endfunction

  function automatic int required_records();
    int count;
    count = 0;
    foreach (expected_records[k]) if (expected_records[k].kind != OPTIONAL) count++;
    return count;
  endfunction

  function automatic bit record_matches(input int c);
    int count;
    count = case_record_words(c);
    if (record_words.size() != count) return 1'b0;
    for (int k = 0; k < count; k++) begin
      if (record_words[k] !== case_words[c][RECORD_LINE + k][31:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int record_limit();
    int limit;
    if (expected_records.size() == 0) return 266;
    limit = case_record_words(expected_records[0].case_index);
    if (expected_records[0].kind == OPTIONAL && expected_records.size() > 1)
      if (case_record_words(expected_records[1].case_index) > limit) limit = case_record_words(expected_records[1].case_index);
    return (limit > 0) ? limit : 266;
  endfunction

  // normalization index of R(0) reached per antenna. The power word at the end of each antenna's part
  // of a record carries z = index - 14 in bits 31:24, so an index counts once a record shows the
  // model's z for it.
  bit index_reached [2][39];

  function automatic void note_indices(input int c);
    int count;
    int position;
    logic [31:0] expected;
    count = case_record_words(c);
    if (count == 0 || record_words.size() != count) return;
    for (int a = 0; a < 2; a++) begin
      position = (a + 1) * count / 2 - 1;
      expected = case_words[c][RECORD_LINE + position][31:0];
      if (expected != 0 && record_words[position][31:24] === expected[31:24])
        index_reached[a][int'($signed(expected[31:24])) + 14] = 1'b1;
    end
  endfunction

  function automatic void check_indices(input int first, input int last);
    for (int a = 0; a < 2; a++) begin
      for (int k = first; k <= last; k++) begin
        if (!index_reached[a][k]) report_error($sformatf("no record reached normalization index %0d on antenna %0d", k, a));
      end
    end
  endfunction

  function automatic void close_record(input bit with_last);
    record_t head;
    int count;
    int shown;
    string name;

    if (expected_records.size() > 1 && expected_records[0].kind == OPTIONAL && !record_matches(expected_records[0].case_index)) begin
      void'(expected_records.pop_front());
      optional_lost++;
    end else if (expected_records.size() > 0 && expected_records[0].kind == OPTIONAL) begin
      optional_kept++;
    end
    if (expected_records.size() == 0) begin
      report_error($sformatf("unexpected record of %0d words, first word %08h", record_words.size(), record_words[0]));
      record_words.delete();
      return;
    end

    head = expected_records.pop_front();
    name = case_names[head.case_index];
    count = case_record_words(head.case_index);
    if (!with_last)
      report_error($sformatf("record %s: word %0d has no tlast", name, record_words.size() - 1));
    if (record_words.size() != count)
      report_error($sformatf("record %s: %0d words, expected %0d", name, record_words.size(), count));

    if (head.kind == DIFFERENT) begin
      if (record_matches(head.case_index))
        report_error($sformatf("record %s was computed with the code of an earlier slot", name));
    end else begin
      shown = 0;
      for (int k = 0; k < record_words.size() && k < count; k++) begin
        if (record_words[k] !== case_words[head.case_index][RECORD_LINE + k][31:0]) begin
          if (shown < 4)
            report_error($sformatf("record %s word %0d: %08h, expected %08h", name, k, record_words[k],
                                   case_words[head.case_index][RECORD_LINE + k][31:0]));
          shown++;
        end
      end
      if (shown > 4) note($sformatf("record %s: %0d words differ in all", name, shown));
      note_indices(head.case_index);
    end

    last_span = -1;
    if (head.id >= 0 && window_done.exists(head.id)) begin
      longint latency;
      last_span = first_word_cycle - window_done[head.id];
      latency = core_cycle - window_done[head.id];
      if (latency > worst_latency) worst_latency = latency;
      if (latency_report) note($sformatf("record %s: %0d cycles from window to last word", name, latency));
    end

    records_done++;
    record_words.delete();
  endfunction

  // result stream monitor
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int ready_stop_words = -1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_last = 1'b0;
  logic [31:0] previous_data = '0;

  always @(posedge core_clk) begin
    bit next_ready;

    core_low_in_core = core_rst_n ? 0 : core_low_in_core + 1;

    if (core_low_in_core >= 2 && m_valid_s)
      report_error("m_axis_tvalid high while the core domain is in reset");

    if (core_low_in_core == 0 && previous_valid && !previous_ready) begin
      if (!m_valid_s)
        report_error("m_axis_tvalid fell before the word was taken");
      else if (m_data_s !== previous_data || m_last_s !== previous_last)
        report_error("m_axis_tdata or tlast changed while tready was low");
    end

    if (!core_rst_n) begin
      if (record_words.size() > 0) note($sformatf("record cut by core reset after %0d words", record_words.size()));
      record_words.delete();
    end else if (m_valid_s && m_axis_tready) begin
      if (record_words.size() == 0) first_word_cycle = core_cycle;
      record_words.push_back(m_data_s);
      if (m_last_s) close_record(1'b1);
      else if (record_words.size() >= record_limit()) close_record(1'b0);
    end

    previous_valid = m_valid_s && core_rst_n;
    previous_ready = m_axis_tready;
    previous_last = m_last_s;
    previous_data = m_data_s;

    case (ready_mode)
      READY_RANDOM: next_ready = ($urandom_range(99) < ready_percent);
      READY_HOLD: next_ready = 1'b0;
      default: next_ready = 1'b1;
    endcase
    if (ready_stop_words >= 0 && record_words.size() >= ready_stop_words) next_ready = 1'b0;
    m_axis_tready <= next_ready;
  end

  // register bus checks
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  always @(posedge axil_clk) begin
    axil_low_in_axil = axil_rst_n ? 0 : axil_low_in_axil + 1;
    core_low_in_axil = core_rst_n ? 0 : core_low_in_axil + 1;

    if (axil_low_in_axil == 0) begin
      if (previous_bvalid && !previous_bready && (!bvalid_s || bresp_s !== previous_bresp))
        report_error("s_axil_bvalid or bresp changed before bready");
      if (previous_rvalid && !previous_rready && (!rvalid_s || rdata_s !== previous_rdata || rresp_s !== previous_rresp))
        report_error("s_axil_rvalid, rdata or rresp changed before rready");
    end
    previous_bvalid = bvalid_s && axil_rst_n;
    previous_bready = bready_s;
    previous_bresp = bresp_s;
    previous_rvalid = rvalid_s && axil_rst_n;
    previous_rready = rready_s;
    previous_rresp = rresp_s;
    previous_rdata = rdata_s;

    if ((axil_low_in_axil >= 2 || core_low_in_axil >= 5) && (awready_s || wready_s || arready_s))
      report_error("AXI4-Lite ready high while the axil or core domain is in reset");
    if (axil_low_in_axil >= 2 && irq_s)
      report_error("irq high while the axil domain is in reset");
  end

  // AXI4-Lite master
  longint write_driven = 0;
  longint write_handshake = 0;
  bit random_response_ready = 1'b0;

  always @(posedge axil_clk) begin
    if (random_response_ready) begin
      s_axil_bready <= 1'($urandom);
      s_axil_rready <= 1'($urandom);
    end else begin
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
    end
  end

  // one engine per direction, so that a write and a read can be offered in the same cycle and the
  // handshake is compiled once; a caller hands over its transfer and waits
  logic [12:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_response = '0;
  int writes_issued = 0;
  int writes_done = 0;
  logic [12:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  int reads_issued = 0;
  int reads_done = 0;

  // initial blocks and tasks drive 1 ns after an edge, because in this simulator a value that such
  // a process assigns on waking at an edge can still reach the flops of that edge
  real drive_delay = 1.0;

  initial begin : write_engine
    bit address_done;
    bit data_done;
    longint limit;
    forever begin
      wait (writes_issued != writes_done);
      #(drive_delay);
      address_done = 1'b0;
      data_done = 1'b0;
      limit = axil_cycle + 5000;
      write_driven = axil_cycle;
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = 1'b1;
      while (!(address_done && data_done)) begin
        @(posedge axil_clk);
        if (awready_s) address_done = 1'b1;
        if (wready_s) data_done = 1'b1;
        if (address_done != data_done)
          report_error($sformatf("write %04h: awready and wready did not rise together", write_address));
        if (axil_cycle > limit) fail($sformatf("write %04h not accepted", write_address));
        #(drive_delay);
        if (address_done) s_axil_awvalid = 1'b0;
        if (data_done) s_axil_wvalid = 1'b0;
      end
      write_handshake = axil_cycle;
      do begin
        @(posedge axil_clk);
        if (axil_cycle > limit) fail($sformatf("write %04h got no response", write_address));
      end while (!(bvalid_s && bready_s));
      write_response = bresp_s;
      writes_done++;
    end
  end

  initial begin : read_engine
    longint limit;
    forever begin
      wait (reads_issued != reads_done);
      #(drive_delay);
      limit = axil_cycle + 5000;
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      do begin
        @(posedge axil_clk);
        if (axil_cycle > limit) fail($sformatf("read %04h not accepted", read_address));
      end while (!arready_s);
      #(drive_delay);
      s_axil_arvalid = 1'b0;
      do begin
        @(posedge axil_clk);
        if (axil_cycle > limit) fail($sformatf("read %04h got no response", read_address));
      end while (!(rvalid_s && rready_s));
      read_data = rdata_s;
      read_response = rresp_s;
      reads_done++;
    end
  end

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    writes_issued++;
    wait (writes_done == writes_issued);
    response = write_response;
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    reads_issued++;
    wait (reads_done == reads_issued);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== RESP_OKAY) report_error($sformatf("write %04h: response %0d", address, response));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) report_error($sformatf("read %04h: response %0d", address, response));
  endtask

  task automatic check_register(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s (%04h): read %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic check_slverr_write(input logic [12:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== RESP_SLVERR) report_error($sformatf("%s: write %04h answered %0d, expected SLVERR", what, address, response));
  endtask

  task automatic check_slverr_read(input logic [12:0] address, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_SLVERR) report_error($sformatf("%s: read %04h answered %0d, expected SLVERR", what, address, response));
    if (data !== 32'h0) report_error($sformatf("%s: read %04h returned %08h, expected 0", what, address, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // a slot that starts on an idle core runs from a few cycles after tlast to a few cycles before
  // its first word, so SLOT_CYCLES must be close to the span the bench measured
  task automatic check_slot_cycles(input string what);
    logic [31:0] cycles;
    read_register(ADDR_SLOT_CYCLES, cycles);
    if (last_span < 0) report_error({"no span measured for ", what});
    else if (longint'(cycles[15:0]) > last_span || longint'(cycles[15:0]) + 40 < last_span)
      report_error($sformatf("SLOT_CYCLES %0d after %s, but %0d cycles from tlast to the first word", cycles[15:0], what,
                             last_span));
  endtask

  task automatic check_drops(input int short_count, input int long_count, input int cut_count);
    check_register(ADDR_DROPS, {8'h0, 8'(cut_count), 8'(long_count), 8'(short_count)}, 32'h00FF_FFFF, "DROPS");
  endtask

  // memory images
  function automatic logic [12:0] code_address(input int word);
    return ADDR_CODE + 13'(4 * word);
  endfunction

  function automatic logic [12:0] gram_address(input int word);
    return ADDR_GRAM + 13'(4 * word);
  endfunction

  function automatic logic [12:0] pinv_address(input int word, input int half);
    return ADDR_PINV + 13'(8 * word + 4 * half);
  endfunction

  task automatic load_codes();
    for (int k = 0; k < 32; k++) write_register(code_address(k), common_words[k][31:0]);
  endtask

  task automatic load_common();
    load_codes();
    for (int n = 0; n < 512; n++) write_register(gram_address(n), common_words[32 + n][31:0]);
    for (int n = 0; n < 256; n++) begin
      write_register(pinv_address(n, 0), common_words[544 + n][31:0]);
      write_register(pinv_address(n, 1), common_words[544 + n][63:32]);
    end
  endtask

  // slots
  task automatic write_config(input int c);
    write_register(ADDR_CONFIG, case_config(c));
    write_register(ADDR_THRESHOLD, case_threshold(c));
  endtask

  // beats first to first + length - 1 of a case, random past the case's own data
  task automatic queue_window_part(input int c, input int first, input int length, input int extra_user, input int kind,
                                   output int id);
    logic [63:0] data;
    int beat;
    id = next_window_id++;
    for (int k = 0; k < length; k++) begin
      beat = first + k;
      data = (beat < case_length(c) && beat < 256) ? case_words[c][BEAT_LINE + beat] : random_beat();
      push_beat(data, k == 0 || k == extra_user, k == length - 1, (k == length - 1) ? id : -1);
    end
    expect_record(c, id, kind);
  endtask

  task automatic queue_window(input int c, input int kind = EXACT);
    int id;
    queue_window_part(c, 0, case_length(c), -1, kind, id);
  endtask

  task automatic queue_raw_beats(input int count, input int user_at, input int last_at);
    for (int k = 0; k < count; k++) push_beat(random_beat(), k == user_at, k == last_at, -1);
  endtask

  task automatic wait_stream_idle();
    longint limit;
    limit = dfe_cycle + 20000;
    while (beat_queue.size() > 0 || beat_loaded) begin
      @(posedge dfe_clk);
      if (dfe_cycle > limit) fail("sample stream stuck, s_axis_tready stays low");
    end
  endtask

  task automatic wait_window(input int id);
    longint limit;
    limit = dfe_cycle + 20000;
    while (!window_done.exists(id)) begin
      @(posedge dfe_clk);
      if (dfe_cycle > limit) fail($sformatf("window %0d was never taken", id));
    end
  endtask

  task automatic wait_records(input longint timeout);
    longint limit;
    limit = core_cycle + timeout;
    while (required_records() > 0) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%0d records still missing, next %s", required_records(),
                       case_names[expected_records[0].case_index]));
      end
    end
  endtask

  task automatic wait_quiet(input int cycles);
    core_cycles(cycles);
    if (record_words.size() > 0) report_error("a record is being sent where none was expected");
  endtask

  task automatic wait_result_offered(input longint timeout);
    longint limit;
    limit = core_cycle + timeout;
    while (!m_valid_s) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail("no record offered on m_axis");
    end
  endtask

  task automatic start_command();
    write_register(ADDR_CMD, 32'h1);
  endtask

  task automatic wait_started(input longint timeout);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + timeout;
    forever begin
      read_status(status);
      if ((status & STATUS_START_PENDING) == 0) break;
      if (core_cycle > limit) fail("START still pending, slot did not start");
      axil_cycles(16);
    end
  endtask

  task automatic wait_not_busy(input longint timeout);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + timeout;
    forever begin
      read_status(status);
      if ((status & STATUS_BUSY) == 0) break;
      if (core_cycle > limit) fail("STATUS.BUSY stays high");
      axil_cycles(32);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint timeout, input string what);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + timeout;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if (core_cycle > limit) fail($sformatf("STATUS %02h while waiting for %s", status[5:0], what));
      axil_cycles(8);
    end
  endtask

  // configure, START, send the window and return once the slot has taken the START
  task automatic run_slot(input int c, input int kind = EXACT, input longint timeout = TD_SLOT_TIMEOUT);
    write_config(c);
    start_command();
    queue_window(c, kind);
    wait_started(timeout);
  endtask

  // resets
  task automatic apply_resets(input bit core, input bit axil, input bit dfe, input real length);
    if (core) core_rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    if (dfe) dfe_rst_n = 1'b0;
    #(length);
    if (core) core_rst_n = 1'b1;
    if (axil) axil_rst_n = 1'b1;
    if (dfe) dfe_rst_n = 1'b1;
  endtask

  // chosen resets in random order, under a nanosecond apart, each held for exactly the minimum
  task automatic apply_resets_shuffled(input bit core, input bit axil, input bit dfe);
    int order [3];
    int pick;
    int swap;
    real spacing [3];
    order = '{0, 1, 2};
    for (int k = 2; k > 0; k--) begin
      pick = $urandom_range(k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    foreach (spacing[k]) spacing[k] = $urandom_range(900) / 1000.0;
    for (int k = 0; k < 3; k++) begin
      case (order[k])
        0: if (core) core_rst_n = 1'b0;
        1: if (axil) axil_rst_n = 1'b0;
        default: if (dfe) dfe_rst_n = 1'b0;
      endcase
      #(spacing[k]);
    end
    #(RESET_MIN_NS - spacing[0] - spacing[1] - spacing[2]);
    for (int k = 0; k < 3; k++) begin
      #(spacing[k]);
      case (order[k])
        0: if (core) core_rst_n = 1'b1;
        1: if (axil) axil_rst_n = 1'b1;
        default: if (dfe) dfe_rst_n = 1'b1;
      endcase
    end
  endtask

  // release a held reset just after an edge of the given clock (0 core, 1 axil, 2 dfe)
  task automatic release_after_edge(input int domain, input bit core, input bit axil, input bit dfe);
    case (domain)
      0: @(posedge core_clk);
      1: @(posedge axil_clk);
      default: @(posedge dfe_clk);
    endcase
    #0.1;
    if (core) core_rst_n = 1'b1;
    if (axil) axil_rst_n = 1'b1;
    if (dfe) dfe_rst_n = 1'b1;
  endtask

  task automatic initial_resets(input bit from_random_state);
    if (from_random_state) begin
      core_rst_n = 1'b1;
      axil_rst_n = 1'b1;
      dfe_rst_n = 1'b1;
      #0.01;
      apply_resets_shuffled(1'b1, 1'b1, 1'b1);
    end else begin
      core_rst_n = 1'b0;
      axil_rst_n = 1'b0;
      dfe_rst_n = 1'b0;
      #(RESET_MIN_NS + 100.0 + $urandom_range(100));
      core_rst_n = 1'b1;
      #($urandom_range(40));
      axil_rst_n = 1'b1;
      #($urandom_range(40));
      dfe_rst_n = 1'b1;
    end
    core_cycles(20);
  endtask

  task automatic check_reset_values(input string when);
    check_register(ADDR_ID, ID_VALUE, '1, {"ID ", when});
    check_register(ADDR_CTRL, 32'h0, 32'h1, {"CTRL ", when});
    check_register(ADDR_CONFIG, CONFIG_RESET, CONFIG_FIELDS, {"CONFIG ", when});
    check_register(ADDR_THRESHOLD, 32'h0, '1, {"THRESHOLD ", when});
    check_register(ADDR_SLOTS_DONE, 32'h0, 32'hFFFF, {"SLOTS_DONE ", when});
    check_register(ADDR_DROPS, 32'h0, 32'h00FF_FFFF, {"DROPS ", when});
    check_register(ADDR_STALLS, 32'h0, 32'hFFFF, {"STALLS ", when});
    check_register(ADDR_IRQ_STATUS, 32'h0, 32'h7, {"IRQ_STATUS ", when});
    check_register(ADDR_IRQ_ENABLE, 32'h0, 32'h7, {"IRQ_ENABLE ", when});
    check_register(ADDR_SLOT_CYCLES, 32'h0, 32'hFFFF, {"SLOT_CYCLES ", when});
    check_register(ADDR_CMD, 32'h0, '1, {"CMD ", when});
    check_register(ADDR_STATUS, STATUS_CORE_READY, 32'h3F, {"STATUS ", when});
  endtask

  task automatic check_codes_cleared();
    for (int k = 0; k < 32; k++) check_register(code_address(k), 32'h0, '1, $sformatf("CODE word %0d after axil reset", k));
  endtask

  // workload
  task automatic test_workload();
    int slots [8];
    longint spacing [8];
    longint start;
    logic [31:0] status;
    int id [8];

    // average spacing 25,000; windows 2 and 5 arrive during the rebuild of the slot before
    spacing = '{0, 25000, 18000, 32000, 25000, 18000, 32000, 25000};
    for (int k = 0; k < 8; k++) case_index($sformatf("td_workload_%0d", k), slots[k]);

    load_common();
    write_config(slots[0]);
    write_register(ADDR_CTRL, 32'h1);
    latency_report = 1'b1;

    start = core_cycle;
    for (int k = 0; k < 8; k++) begin
      start += spacing[k];
      while (core_cycle < start) @(posedge core_clk);
      if (case_config(slots[k]) != case_config(slots[0]) || case_threshold(slots[k]) != case_threshold(slots[0]))
        write_config(slots[k]);
      queue_window_part(slots[k], 0, case_length(slots[k]), -1, EXACT, id[k]);
      if (k == 2 || k == 5) begin
        wait_window(id[k]);
        read_status(status);
        if (status[5:4] != 2'b11)
          note($sformatf("window %0d arrived with BANK_HELD %b, after the rebuild of the slot before", k, status[5:4]));
      end
    end

    wait_records(3 * SLOT_LIMIT);
    wait_quiet(2000);
    $display("FIGURE slot_cycles %0d", worst_latency);
    if (worst_latency > SLOT_LIMIT)
      report_error($sformatf("worst slot took %0d cycles, limit %0d", worst_latency, SLOT_LIMIT));

    check_register(ADDR_SLOTS_DONE, 32'd8, 32'hFFFF, "SLOTS_DONE");
    check_register(ADDR_STALLS, 32'd0, 32'hFFFF, "STALLS");
    check_drops(0, 0, 0);
    check_slot_cycles("the last workload slot");
  endtask

  // GSM: every TSC, one path (even) and multipath (odd), threshold, saturation and the residual sweeps
  task automatic test_gsm();
    string names [10];
    string sweep [43];
    int c;
    names = '{"gsm_tsc0", "gsm_tsc1", "gsm_tsc2", "gsm_tsc3", "gsm_tsc4", "gsm_tsc5", "gsm_tsc6", "gsm_tsc7",
              "gsm_threshold", "gsm_saturate"};
    for (int k = 0; k < 17; k++) sweep[k] = $sformatf("gsm_level_%02d", k + 1);
    sweep[17] = "gsm_level_35";
    for (int k = 0; k < 7; k++) sweep[18 + k] = $sformatf("gsm_tone_%02d", k + 1);
    for (int k = 0; k < 17; k++) sweep[25 + k] = $sformatf("gsm_level_ant1_%02d", k + 1);
    sweep[42] = "gsm_level_ant1_35";
    load_common();
    stream_gap_max = 2;
    foreach (names[k]) begin
      case_index(names[k], c);
      run_slot(c, EXACT, 20000);
    end

    // residual power and predictability sweeps
    foreach (sweep[k]) begin
      case_index(sweep[k], c);
      run_slot(c, EXACT, 20000);
    end
    wait_records(40000);
    stream_gap_max = 0;

    // the same windows under ENABLE, one after the other
    write_register(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 8; k++) begin
      case_index(names[k], c);
      write_config(c);
      queue_window(c);
      wait_records(20000);
      check_slot_cycles(names[k]);
    end
    write_register(ADDR_CTRL, 32'h0);
    wait_quiet(1000);
    check_register(ADDR_SLOTS_DONE, 32'd61, 32'hFFFF, "SLOTS_DONE");
    check_drops(0, 0, 0);

    // a GSM residual stays below 2^36
    check_indices(0, 35);
  endtask

  // TD modes, settings written during a slot, mode change with a record pending
  task automatic test_td_modes();
    int shift5, shift6, threshold, offset0, offset128, gsm_next, gsm_pending, gsm_after, high_levels;
    int fullscale [2];
    int code [4];
    int zero [2];
    logic [31:0] status;
    int stalls;

    case_index("td_shift5", shift5);
    case_index("td_shift6", shift6);
    case_index("td_threshold", threshold);
    case_index("td_offset0_len128", offset0);
    case_index("td_offset128_len256", offset128);
    case_index("gsm_tsc1", gsm_next);
    case_index("gsm_tsc2", gsm_pending);
    case_index("gsm_tsc5", gsm_after);
    case_index("td_fullscale", fullscale[0]);
    case_index("td_fullscale_ant1", fullscale[1]);
    case_index("td_high_levels", high_levels);
    for (int k = 0; k < 4; k++) case_index($sformatf("td_code%0d", k), code[k]);
    for (int k = 0; k < 2; k++) case_index($sformatf("td_zero_ant%0d", k), zero[k]);
    load_common();
    stalls = 0;

    // code 0 overwritten and CONFIG changed to GSM while the code 0 slot runs
    run_slot(code[0]);
    core_cycles(2000);
    for (int w = 0; w < 8; w++) write_register(code_address(w), ~common_words[w][31:0]);
    run_slot(gsm_next);
    stalls++;

    // the next code 0 slot takes the changed chips; restore them while it runs
    run_slot(code[0], DIFFERENT);
    for (int w = 0; w < 8; w++) write_register(code_address(w), common_words[w][31:0]);

    // shift 5 and 6 on one window, threshold, the other codes
    run_slot(shift5);
    run_slot(shift6);
    run_slot(threshold);
    for (int k = 1; k < 4; k++) run_slot(code[k]);

    // R(0) = 0 on antenna 1, then on antenna 0, then the largest R(0) on antenna 0, then on antenna 1,
    // then indices 37 and 36
    run_slot(zero[1]);
    run_slot(zero[0]);
    run_slot(fullscale[0]);
    run_slot(fullscale[1]);
    run_slot(high_levels);
    wait_records(13 * TD_SLOT_TIMEOUT);

    // GSM settings written while a TD record waits for the output
    ready_mode = READY_HOLD;
    run_slot(offset0);
    wait_result_offered(TD_SLOT_TIMEOUT);
    run_slot(gsm_pending, EXACT, 20000);
    core_cycles(500);
    read_status(status);
    if ((status & STATUS_RECORD_PENDING) == 0) report_error("STATUS.RECORD_PENDING low with a record waiting");
    ready_mode = READY_ALWAYS;
    wait_records(10000);
    stalls++;

    // TD settings written while a GSM record waits
    ready_mode = READY_HOLD;
    run_slot(gsm_after, EXACT, 20000);
    wait_result_offered(20000);
    run_slot(offset128);
    core_cycles(12000);
    ready_mode = READY_ALWAYS;
    wait_records(TD_SLOT_TIMEOUT);
    stalls++;

    wait_quiet(1000);
    check_register(ADDR_STALLS, 32'(stalls), 32'hFFFF, "STALLS");
    check_register(ADDR_SLOTS_DONE, 32'd18, 32'hFFFF, "SLOTS_DONE");
    check_drops(0, 0, 0);
    check_indices(36, 38);
  endtask

  // dfe reset alone
  task automatic test_reset_dfe();
    int gsm, clean, older, newer, window_id;
    logic [31:0] status;
    longint first;

    case_index("gsm_tsc0", gsm);
    case_index("td_clean", clean);
    case_index("gsm_saturate", older);
    case_index("gsm_tsc3", newer);
    load_common();
    write_config(gsm);
    write_register(ADDR_CTRL, 32'h1);

    // reset in the middle of a window; the rest of the packet carries no tuser and is discarded
    first = beats_accepted;
    queue_window(gsm, NO_RECORD);
    while (beats_accepted < first + 60) @(posedge dfe_clk);
    apply_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
    wait_stream_idle();
    core_cycles(2000);
    check_drops(0, 0, 1);
    queue_window(gsm);
    wait_records(20000);

    // reset while idle
    apply_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
    core_cycles(200);
    check_drops(0, 0, 1);

    // reset while the core works on one bank and the other holds a complete window
    write_config(clean);
    queue_window_part(clean, 0, case_length(clean), -1, EXACT, window_id);
    wait_window(window_id);
    wait_status(STATUS_BUSY, STATUS_BUSY, 2000, "the TD slot to start");
    write_config(older);
    queue_window_part(older, 0, 36, -1, EXACT, window_id);
    wait_window(window_id);
    core_cycles(300);
    read_status(status);
    if (status[5:4] != 2'b11) report_error($sformatf("BANK_HELD %b before the dfe reset, expected 11", status[5:4]));
    dfe_rst_n = 1'b0;
    #(RESET_MIN_NS);
    release_after_edge(2, 1'b0, 1'b0, 1'b1);
    queue_window_part(newer, 51, 36, -1, EXACT, window_id);
    wait_records(2 * TD_SLOT_TIMEOUT);
    wait_quiet(1000);
    check_drops(0, 0, 1);
    check_register(ADDR_SLOTS_DONE, 32'd4, 32'hFFFF, "SLOTS_DONE");
  endtask

  // core reset alone
  task automatic test_reset_core();
    int running, pending, held, older, newer, late;
    int id_older, id_newer, id_late;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;

    case_index("td_code1", running);
    case_index("gsm_tsc6", pending);
    case_index("gsm_tsc0", held);
    case_index("gsm_saturate", older);
    case_index("gsm_tsc3", newer);
    case_index("gsm_tsc2", late);
    load_common();

    // mid-slot, with a START pending for a waiting window
    run_slot(running, NO_RECORD);
    write_config(pending);
    queue_window(pending, NO_RECORD);
    start_command();
    wait_stream_idle();
    core_cycles(3000);
    read_status(status);
    if ((status & (STATUS_BUSY | STATUS_START_PENDING)) != (STATUS_BUSY | STATUS_START_PENDING) || status[5:4] != 2'b11)
      report_error($sformatf("STATUS %02h before the core reset, expected busy, START pending, both banks held", status[5:0]));
    apply_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    core_cycles(50);
    read_status(status);
    if ((status & STATUS_START_PENDING) != 0) report_error("START still pending after the core reset");
    if ((status & STATUS_CORE_READY) == 0) report_error("STATUS.CORE_READY low after the core reset");
    wait_quiet(4000);
    expect_record(pending, -1, EXACT);
    start_command();
    wait_records(20000);

    // mid-record with tready low and both banks full, twice so that the older window sits in each bank
    for (int pass = 0; pass < 2; pass++) begin
      ready_stop_words = 10;
      run_slot(held, NO_RECORD, 20000);
      write_config(older);
      queue_window_part(older, 0, 36, -1, NO_RECORD, id_older);
      queue_window_part(newer, 51, 36, -1, NO_RECORD, id_newer);
      wait_window(id_newer);
      while (record_words.size() < 10) @(posedge core_clk);
      core_cycles(100);
      read_status(status);
      if ((status & STATUS_RECORD_PENDING) == 0 || status[5:4] != 2'b11)
        report_error($sformatf("STATUS %02h before the core reset, expected a record pending and both banks held", status[5:0]));
      core_rst_n = 1'b0;
      #(RESET_MIN_NS);
      ready_stop_words = -1;
      release_after_edge(1, 1'b1, 1'b0, 1'b0);
      axil_read(ADDR_CONFIG, data, response);
      if (response !== RESP_OKAY || (data & CONFIG_FIELDS) !== case_config(older))
        report_error($sformatf("CONFIG read in the first cycle after the core reset: %08h response %0d", data, response));
      expect_record(older, id_older, EXACT);
      expect_record(newer, id_newer, EXACT);
      write_register(ADDR_CTRL, 32'h1);
      wait_records(20000);
      write_register(ADDR_CTRL, 32'h0);
    end

    // a beat offered in the first dfe cycle after release
    write_config(late);
    write_register(ADDR_CTRL, 32'h1);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    release_after_edge(2, 1'b1, 1'b0, 1'b0);
    queue_window_part(late, 0, case_length(late), -1, EXACT, id_late);
    wait_records(20000);
    wait_quiet(1000);
    check_drops(0, 0, 0);
  endtask

  // axil reset alone
  task automatic test_reset_axil();
    int idle, running, later;
    int id_idle, id_later;
    logic [31:0] data;
    logic [1:0] response;

    case_index("gsm_tsc1", idle);
    case_index("td_saturate", running);
    case_index("gsm_tsc4", later);
    load_common();

    // START pending without a window
    write_config(idle);
    write_register(ADDR_IRQ_ENABLE, 32'h7);
    start_command();
    check_register(ADDR_STATUS, STATUS_START_PENDING, STATUS_START_PENDING, "STATUS.START_PENDING before the axil reset");
    axil_rst_n = 1'b0;
    #(RESET_MIN_NS);
    release_after_edge(1, 1'b0, 1'b1, 1'b0);
    axil_read(ADDR_ID, data, response);
    if (data !== ID_VALUE || response !== RESP_OKAY)
      report_error($sformatf("ID read in the first cycle after the axil reset: %08h response %0d", data, response));
    check_reset_values("after the axil reset");
    check_codes_cleared();
    queue_window_part(idle, 0, case_length(idle), -1, NO_RECORD, id_idle);
    wait_window(id_idle);
    wait_quiet(3000);
    write_config(idle);
    expect_record(idle, id_idle, EXACT);
    start_command();
    wait_records(20000);

    // in the middle of a TD slot started by START, with another window waiting
    load_codes();
    run_slot(running);
    write_config(later);
    queue_window_part(later, 0, case_length(later), -1, NO_RECORD, id_later);
    core_cycles(5000);
    axil_rst_n = 1'b0;
    #(RESET_MIN_NS);
    release_after_edge(1, 1'b0, 1'b1, 1'b0);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    check_register(ADDR_IRQ_ENABLE, 32'h1, 32'h7, "IRQ_ENABLE written in the first cycle after the axil reset");
    check_register(ADDR_CONFIG, CONFIG_RESET, CONFIG_FIELDS, "CONFIG after the axil reset");
    check_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL after the axil reset");
    check_codes_cleared();
    wait_records(TD_SLOT_TIMEOUT);
    axil_cycles(10);
    check_register(ADDR_SLOTS_DONE, 32'd1, 32'hFFFF, "SLOTS_DONE after the axil reset");
    check_register(ADDR_IRQ_STATUS, IRQ_RECORD_DONE, 32'h7, "IRQ_STATUS after the record");
    axil_cycles(2);
    if (!irq) report_error("irq low with RECORD_DONE set and enabled");
    wait_quiet(3000);
    write_config(later);
    expect_record(later, id_later, EXACT);
    start_command();
    wait_records(20000);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    axil_cycles(3);
    if (irq) report_error("irq high after IRQ_STATUS was cleared");
    wait_quiet(1000);
  endtask

  // resets at minimum length, alone and together, and swept over a bank hand-off
  int sweep_config;
  int sweep_old;
  int sweep_new;

  task automatic rewrite_registers();
    write_config(sweep_config);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic check_slot_after_reset(input string what);
    int id;
    int errors_before;
    errors_before = errors;
    queue_window_part(sweep_new, 51, 36, -1, EXACT, id);
    wait_records(20000);
    if (errors > errors_before) note({"the errors above followed ", what});
  endtask

  task automatic test_reset_random();
    bit pattern [7][3];
    int id;
    int cut_window;
    int kept_before;
    string kept_map [3];
    longint first_beat;
    logic [31:0] drops;

    case_index("gsm_saturate", sweep_old);
    case_index("gsm_tsc3", sweep_new);
    sweep_config = sweep_old;
    load_common();
    rewrite_registers();
    check_slot_after_reset("the first reset");

    // alone and together
    pattern = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 1}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 0}};
    foreach (pattern[k]) begin
      apply_resets_shuffled(pattern[k][0], pattern[k][1], pattern[k][2]);
      core_cycles(10);
      if (pattern[k][1]) rewrite_registers();
      check_slot_after_reset($sformatf("resets core %0d axil %0d dfe %0d", pattern[k][0], pattern[k][1], pattern[k][2]));
    end

    // reset swept from the edge that takes tlast to past the end of the hand-off; the swept window
    // may be lost or kept, never doubled, and the next slot must be whole
    cut_window = 0;
    kept_map = '{"", "", ""};
    for (int offset = 0; offset < 64; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2 && offset % 4 != 0) continue;
        kept_before = optional_kept;
        queue_window_part(sweep_old, 0, 36, -1, OPTIONAL, id);
        @(window_closed);
        #(offset * core_period + $urandom_range(8900) / 1000.0);
        case (kind)
          0: apply_resets_shuffled(1'b0, 1'b0, 1'b1);
          1: apply_resets_shuffled(1'b1, 1'b0, 1'b0);
          default: apply_resets_shuffled(1'b1, 1'b1, 1'b1);
        endcase
        if (kind != 1 && offset < 8) cut_window++;
        core_cycles(10);
        if (kind == 2) rewrite_registers();
        check_slot_after_reset($sformatf("reset %0d at cycle %0d after tlast", kind, offset));
        kept_map[kind] = {kept_map[kind], (optional_kept != kept_before) ? "k" : "-"};
      end
    end
    note({"windows kept (k) or lost (-) by cycle after tlast, dfe reset:  ", kept_map[0]});
    note({"                                               core reset: ", kept_map[1]});
    note({"                              all three, every fourth cycle: ", kept_map[2]});
    wait_quiet(2000);
    note($sformatf("swept windows: %0d processed, %0d lost to the reset", optional_kept, optional_lost));
    read_register(ADDR_DROPS, drops);
    if (drops[15:0] != 16'h0) report_error($sformatf("DROPS %06h after the sweep, no short or long window was sent", drops[23:0]));
    if (int'(drops[23:16]) > cut_window) report_error($sformatf("DROP_CUT %0d after windows that were complete", drops[23:16]));

    // test_mode bypasses the reset synchronizers: each reset acts at once
    test_mode = 1'b1;
    ready_mode = READY_HOLD;
    queue_window_part(sweep_new, 51, 36, -1, NO_RECORD, id);
    wait_result_offered(20000);
    core_cycles(10);
    core_rst_n = 1'b0;
    #(core_period / 2.0);
    if (m_axis_tvalid) report_error("m_axis_tvalid high one cycle into a core reset with test_mode set");
    #(RESET_MIN_NS);
    release_after_edge(0, 1'b1, 1'b0, 1'b0);
    ready_mode = READY_ALWAYS;
    wait_quiet(500);

    write_register(ADDR_IRQ_ENABLE, 32'h7);
    axil_rst_n = 1'b0;
    #(core_period / 2.0);
    if (s_axil_awready || s_axil_arready) report_error("AXI4-Lite ready one cycle into an axil reset with test_mode set");
    #(RESET_MIN_NS);
    release_after_edge(1, 1'b0, 1'b1, 1'b0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after an axil reset with test_mode set");
    rewrite_registers();

    first_beat = beats_accepted;
    queue_window_part(sweep_new, 0, case_length(sweep_new), -1, NO_RECORD, id);
    while (beats_accepted < first_beat + 20) @(posedge dfe_clk);
    dfe_rst_n = 1'b0;
    #(dfe_period / 2.0);
    if (s_axis_tready) report_error("s_axis_tready high one cycle into a dfe reset with test_mode set");
    #(RESET_MIN_NS);
    release_after_edge(2, 1'b0, 1'b0, 1'b1);
    wait_stream_idle();
    core_cycles(200);
    check_drops(0, 0, 1);
    test_mode = 1'b0;
    check_slot_after_reset("the resets with test_mode set");
    wait_quiet(1000);
  endtask

  // register bus
  task automatic check_strobes(input logic [12:0] address, input logic [31:0] mask, input string what);
    logic [31:0] value;
    logic [31:0] update;
    logic [31:0] byte_mask;
    logic [3:0] strobe;
    value = 32'h5A3C_96E1 & mask;
    write_register(address, value);
    for (int k = 0; k < 6; k++) begin
      strobe = (k == 0) ? 4'b0000 : 4'($urandom_range(1, 15));
      update = $urandom & mask;
      write_register(address, update, strobe);
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      value = (value & ~byte_mask) | (update & byte_mask);
      check_register(address, value, mask, $sformatf("%s after strobe %b", what, strobe));
    end
  endtask

  task automatic test_axil();
    int slot, gsm;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] status;
    logic [12:0] unmapped [10];
    int id;
    longint command_edge;
    longint rise_edge;
    longint clear_edge;
    longint fall_edge;
    longint target;
    longint accept_delay;
    longint release_edge;
    longint busy_low;
    int outcome [5];
    bit dipped;

    case_index("td_code2", slot);
    case_index("gsm_tsc7", gsm);
    check_reset_values("after the first reset");

    // images written and read back
    load_common();
    for (int k = 0; k < 32; k++) check_register(code_address(k), common_words[k][31:0], '1, "CODE read back");
    for (int n = 0; n < 512; n += 7) check_register(gram_address(n), common_words[32 + n][31:0], '1, "GRAM read back");
    for (int n = 0; n < 256; n += 5) begin
      check_register(pinv_address(n, 0), common_words[544 + n][31:0], '1, "PINV low half read back");
      check_register(pinv_address(n, 1), common_words[544 + n][63:32], '1, "PINV high half read back");
    end

    // byte strobes, with bready and rready toggling
    random_response_ready = 1'b1;
    check_strobes(ADDR_THRESHOLD, '1, "THRESHOLD");
    check_strobes(ADDR_CONFIG, CONFIG_FIELDS, "CONFIG");
    check_strobes(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    check_strobes(code_address(13), '1, "CODE word 13");
    check_strobes(gram_address(300), '1, "GRAM word 300");
    check_strobes(pinv_address(77, 1), '1, "PINV word 77 high half");
    write_register(code_address(13), common_words[13][31:0]);
    write_register(gram_address(300), common_words[32 + 300][31:0]);
    write_register(pinv_address(77, 1), common_words[544 + 77][63:32]);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_THRESHOLD, 32'h0);

    // unmapped addresses answer SLVERR and change nothing
    unmapped = '{13'h030, 13'h034, 13'h0FC, 13'h180, 13'h184, 13'h1FC, 13'h400, 13'h7FC, 13'h1800, 13'h1FFC};
    write_register(ADDR_CTRL, 32'h0);
    write_config(gsm);
    foreach (unmapped[k]) begin
      check_slverr_write(unmapped[k], 32'hFFFF_FFFF, "unmapped");
      check_slverr_read(unmapped[k], "unmapped");
    end
    check_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL after unmapped writes");
    check_register(ADDR_CONFIG, case_config(gsm), CONFIG_FIELDS, "CONFIG after unmapped writes");
    check_register(ADDR_THRESHOLD, 32'h0, '1, "THRESHOLD after unmapped writes");
    check_register(ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after unmapped writes");
    for (int k = 0; k < 32; k++) check_register(code_address(k), common_words[k][31:0], '1, "CODE after unmapped writes");
    check_register(gram_address(0), common_words[32][31:0], '1, "GRAM word 0 after unmapped writes");
    check_register(gram_address(511), common_words[32 + 511][31:0], '1, "GRAM word 511 after unmapped writes");
    check_register(pinv_address(0, 0), common_words[544][31:0], '1, "PINV word 0 after unmapped writes");
    check_register(pinv_address(255, 1), common_words[544 + 255][63:32], '1, "PINV word 255 after unmapped writes");
    random_response_ready = 1'b0;

    // read and write in the same cycle: the write goes first
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      @(posedge axil_clk);
      fork
        axil_write(ADDR_THRESHOLD, value, 4'hF, response);
        axil_read(ADDR_THRESHOLD, data, status[1:0]);
      join
      if (data !== value || response !== RESP_OKAY || status[1:0] !== RESP_OKAY)
        report_error($sformatf("read with a write in the same cycle returned %08h, written %08h", data, value));
    end
    write_register(ADDR_THRESHOLD, 32'h0);

    // GRAM and PINV locked during a slot
    write_config(slot);
    start_command();
    queue_window(slot);
    wait_started(20000);
    core_cycles(100);
    read_status(status);
    if ((status & STATUS_BUSY) == 0) report_error("STATUS.BUSY low during a slot");
    check_slverr_write(gram_address(2 * 128 + 7), ~common_words[32 + 2 * 128 + 7][31:0], "GRAM during a slot");
    check_slverr_read(gram_address(2 * 128 + 7), "GRAM during a slot");
    check_slverr_write(pinv_address(3, 0), 32'hDEAD_BEEF, "PINV during a slot");
    check_slverr_write(pinv_address(3, 1), 32'hDEAD_BEEF, "PINV during a slot");
    check_slverr_read(pinv_address(3, 1), "PINV during a slot");
    wait_not_busy(TD_SLOT_TIMEOUT);
    busy_low = core_cycle;
    wait_result_offered(TD_SLOT_TIMEOUT);
    if (core_cycle > busy_low + 200)
      report_error($sformatf("STATUS.BUSY fell %0d cycles before the record was offered", core_cycle - busy_low));
    check_register(gram_address(2 * 128 + 7), common_words[32 + 2 * 128 + 7][31:0], '1, "GRAM word after the locked write");
    check_register(pinv_address(3, 0), common_words[544 + 3][31:0], '1, "PINV word after the locked write");
    check_register(pinv_address(3, 1), common_words[544 + 3][63:32], '1, "PINV word after the locked write");
    wait_records(10000);

    // START while a START is pending
    write_register(ADDR_IRQ_STATUS, 32'h7);
    write_register(ADDR_IRQ_ENABLE, IRQ_START_IGNORED);
    write_config(gsm);
    start_command();
    check_register(ADDR_STATUS, STATUS_START_PENDING, STATUS_START_PENDING | STATUS_BUSY, "STATUS after START");
    check_register(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after the first START");
    start_command();
    check_register(ADDR_IRQ_STATUS, IRQ_START_IGNORED, 32'h7, "IRQ_STATUS after a START while pending");
    axil_cycles(2);
    if (!irq) report_error("irq low with START_IGNORED set and enabled");
    queue_window(gsm);
    wait_records(20000);
    check_register(ADDR_STATUS, 32'h0, STATUS_START_PENDING, "STATUS.START_PENDING after the slot");
    queue_window_part(gsm, 0, case_length(gsm), -1, NO_RECORD, id);
    wait_window(id);
    wait_quiet(3000);
    expect_record(gsm, id, EXACT);
    start_command();
    wait_records(20000);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    axil_cycles(3);
    if (irq) report_error("irq high after IRQ_STATUS was cleared");

    // a W1C clear of RECORD_DONE in the cycle of a new RECORD_DONE event: the event follows START by
    // a fixed number of cycles when the window is already waiting, and irq shows the bit one edge
    // later; the clear is aimed at five edges around the event, and only a clear in the event's own
    // cycle leaves the bit set without a dip on irq
    write_register(ADDR_IRQ_ENABLE, IRQ_RECORD_DONE);
    queue_window_part(gsm, 0, case_length(gsm), -1, EXACT, id);
    wait_window(id);
    core_cycles(50);
    @(posedge axil_clk);
    start_command();
    command_edge = write_handshake;
    accept_delay = write_handshake - write_driven;
    while (!irq_s) @(posedge axil_clk);
    rise_edge = axil_cycle;
    wait_records(5000);
    write_register(ADDR_IRQ_STATUS, IRQ_RECORD_DONE);
    clear_edge = write_handshake;
    while (irq_s) @(posedge axil_clk);
    fall_edge = axil_cycle;
    note($sformatf("RECORD_DONE reaches irq %0d edges after START, a clear %0d edges after its write",
                   rise_edge - command_edge, fall_edge - clear_edge));

    for (int k = 0; k < 5; k++) begin
      if (k == 0 || outcome[k - 1] == 2) begin
        expect_record(gsm, -1, EXACT);
        queue_window(gsm, NO_RECORD);
        wait_stream_idle();
        core_cycles(50);
        start_command();
        wait_records(20000);
      end
      queue_window_part(gsm, 0, case_length(gsm), -1, EXACT, id);
      wait_window(id);
      core_cycles(50);
      @(posedge axil_clk);
      start_command();
      target = write_handshake + (rise_edge - command_edge) - (fall_edge - clear_edge) + longint'(k) - 2;
      dipped = 1'b0;
      fork
        begin
          while (axil_cycle < target + 40) begin
            @(posedge axil_clk);
            if (!irq_s) dipped = 1'b1;
          end
        end
        begin
          while (axil_cycle < target - accept_delay) @(posedge axil_clk);
          write_register(ADDR_IRQ_STATUS, IRQ_RECORD_DONE);
          if (write_handshake != target)
            note($sformatf("clear accepted at edge %0d, aimed at %0d", write_handshake, target));
        end
      join
      wait_records(20000);
      read_register(ADDR_IRQ_STATUS, data);
      outcome[k] = !data[0] ? 2 : (dipped ? 0 : 1);
      case (outcome[k])
        0: note($sformatf("clear at event offset %0d: cleared before the event", k - 2));
        1: note($sformatf("clear at event offset %0d: bit stayed set", k - 2));
        default: note($sformatf("clear at event offset %0d: cleared after the event", k - 2));
      endcase
    end
    if (outcome[0] != 0 || outcome[4] != 2)
      report_error("the clear sweep did not bracket the RECORD_DONE event");
    else if (!(outcome[1] == 1 || outcome[2] == 1 || outcome[3] == 1))
      report_error("a W1C clear in the cycle of a new RECORD_DONE event cleared the bit");
    write_register(ADDR_IRQ_STATUS, 32'h7);
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // ready signals stay low while either domain is in reset
    write_register(ADDR_THRESHOLD, 32'h1234_5678);
    @(posedge axil_clk);
    #(drive_delay);
    axil_rst_n = 1'b0;
    s_axil_awaddr = ADDR_THRESHOLD;
    s_axil_wdata = 32'hFFFF_0000;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    #(RESET_MIN_NS + 100.0);
    @(posedge axil_clk);
    #(drive_delay);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_rst_n = 1'b1;
    for (int k = 0; k < 20; k++) begin
      @(posedge axil_clk);
      if (bvalid_s || rvalid_s) report_error("response to an access offered during the axil reset");
    end
    check_register(ADDR_THRESHOLD, 32'h0, '1, "THRESHOLD after the axil reset with a write offered");
    load_codes();

    write_register(ADDR_THRESHOLD, 32'h1234_5678);
    core_rst_n = 1'b0;
    axil_cycles(10);
    release_edge = 0;
    fork
      write_register(ADDR_THRESHOLD, 32'h8765_4321);
      begin
        #(RESET_MIN_NS + 100.0);
        core_rst_n = 1'b1;
        release_edge = axil_cycle;
      end
    join
    if (write_handshake <= release_edge) report_error("a write was accepted during the core reset");
    check_register(ADDR_THRESHOLD, 32'h8765_4321, '1, "THRESHOLD written across the core reset");

    // core reset in each of the first cycles of a register access: the access completes after release
    for (int k = 0; k < 4; k++) begin
      value = $urandom;
      @(posedge axil_clk);
      fork
        write_register(ADDR_THRESHOLD, value);
        begin
          axil_cycles(k + 1);
          #(drive_delay + 1.0);
          apply_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        end
      join
      @(posedge axil_clk);
      fork
        check_register(ADDR_THRESHOLD, value, '1, $sformatf("THRESHOLD read with a core reset %0d cycles in", k + 1));
        begin
          axil_cycles(k + 1);
          #(drive_delay + 1.0);
          apply_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        end
      join
    end
    write_register(ADDR_THRESHOLD, 32'h0);

    // one more slot with every register path back in place
    write_config(gsm);
    start_command();
    queue_window(gsm);
    wait_records(20000);
    wait_quiet(1000);
  endtask

  // backpressure and stall counting
  task automatic test_backpressure();
    int zero, clean, code3, gsm_held, gsm_waiting;
    int gsm [4];
    int percent [4];
    logic [31:0] status;

    case_index("td_zero", zero);
    case_index("td_clean", clean);
    case_index("td_code3", code3);
    case_index("gsm_tsc4", gsm_held);
    case_index("gsm_tsc5", gsm_waiting);
    for (int k = 0; k < 4; k++) case_index($sformatf("gsm_tsc%0d", 2 * k + 1), gsm[k]);
    percent = '{20, 50, 80, 35};
    load_common();

    // random tready, one slot at a time: no stall
    ready_mode = READY_RANDOM;
    for (int k = 0; k < 4; k++) begin
      ready_percent = percent[k];
      run_slot(gsm[k], EXACT, 20000);
      wait_records(20000);
    end
    ready_percent = 30;
    run_slot(zero);
    wait_records(TD_SLOT_TIMEOUT);
    check_register(ADDR_STALLS, 32'd0, 32'hFFFF, "STALLS after slots without waiting");

    // the next TD deconvolution waits for a held record
    ready_mode = READY_HOLD;
    run_slot(clean);
    run_slot(code3);
    wait_result_offered(TD_SLOT_TIMEOUT);
    core_cycles(56000);
    read_status(status);
    if ((status & STATUS_RECORD_PENDING) == 0) report_error("STATUS.RECORD_PENDING low with a record held");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_records(TD_SLOT_TIMEOUT);
    check_register(ADDR_STALLS, 32'd1, 32'hFFFF, "STALLS after a held TD record");
    check_register(ADDR_SLOT_CYCLES, 32'hFFFF, 32'hFFFF, "SLOT_CYCLES of a slot that waited 56,000 cycles");

    // a record released before the next correlation ends: no stall
    ready_mode = READY_HOLD;
    run_slot(zero);
    run_slot(clean);
    wait_result_offered(TD_SLOT_TIMEOUT);
    core_cycles(2000);
    ready_mode = READY_RANDOM;
    wait_records(TD_SLOT_TIMEOUT);
    check_register(ADDR_STALLS, 32'd1, 32'hFFFF, "STALLS after a short hold");
    read_register(ADDR_SLOT_CYCLES, status);
    if (status[15:0] == 16'hFFFF || status[15:0] == 0) report_error($sformatf("SLOT_CYCLES reads %0d after a slot without waiting", status[15:0]));

    // GSM waits for a held record
    ready_mode = READY_HOLD;
    run_slot(gsm_held, EXACT, 20000);
    wait_result_offered(20000);
    run_slot(gsm_waiting, EXACT, 20000);
    core_cycles(3000);
    ready_mode = READY_RANDOM;
    wait_records(20000);
    check_register(ADDR_STALLS, 32'd2, 32'hFFFF, "STALLS after a held GSM record");
    ready_mode = READY_ALWAYS;
    wait_quiet(1000);
    check_register(ADDR_SLOTS_DONE, 32'd11, 32'hFFFF, "SLOTS_DONE");
  endtask

  // window lengths and stray beats
  task automatic test_windows();
    int gsm, gsm_short, td_short, td_offset, long257, long300, threshold;
    int id;
    longint first;
    logic [1:0] held;
    logic [31:0] status;

    case_index("gsm_tsc2", gsm);
    case_index("drop_gsm_short", gsm_short);
    case_index("drop_td_short", td_short);
    case_index("drop_td_offset", td_offset);
    case_index("drop_long_257", long257);
    case_index("drop_long_300", long300);
    case_index("gsm_threshold", threshold);
    load_common();
    write_register(ADDR_IRQ_ENABLE, IRQ_DROPPED);
    write_config(gsm);
    write_register(ADDR_CTRL, 32'h1);

    // beats without tuser before a window
    queue_raw_beats(12, -1, 5);
    queue_window(gsm);
    wait_records(20000);
    check_drops(0, 0, 0);

    // tuser inside a window is ignored, 256 beats is the longest window
    queue_window_part(gsm, 0, case_length(gsm), 40, EXACT, id);
    queue_window_part(gsm, 0, 256, -1, EXACT, id);
    wait_records(20000);

    // too long
    write_register(ADDR_IRQ_STATUS, 32'h7);
    write_config(long257);
    queue_window(long257, NO_RECORD);
    wait_stream_idle();
    core_cycles(100);
    write_config(long300);
    queue_window_part(long300, 0, case_length(long300), -1, NO_RECORD, id);
    wait_stream_idle();
    core_cycles(500);
    check_drops(0, 2, 0);
    check_register(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h7, "IRQ_STATUS after drops");
    if (!irq) report_error("irq low with DROPPED set and enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_DROPPED);

    // too short, and exactly long enough
    write_config(gsm_short);
    queue_window(gsm_short, NO_RECORD);
    wait_stream_idle();
    core_cycles(100);
    write_config(td_short);
    queue_window(td_short, NO_RECORD);
    wait_stream_idle();
    core_cycles(100);
    write_config(td_offset);
    queue_window(td_offset, NO_RECORD);
    wait_stream_idle();
    core_cycles(500);
    check_drops(3, 2, 0);
    write_config(threshold);
    queue_window_part(threshold, 0, case_offset(threshold) + 26, -1, EXACT, id);
    wait_records(20000);

    // a dropped window consumes no START
    write_register(ADDR_CTRL, 32'h0);
    write_config(gsm_short);
    start_command();
    queue_window(gsm_short, NO_RECORD);
    wait_stream_idle();
    core_cycles(500);
    check_drops(4, 2, 0);
    read_status(status);
    if ((status & STATUS_START_PENDING) == 0) report_error("a dropped window consumed the START");
    write_config(gsm);
    queue_window(gsm);
    wait_records(20000);
    check_register(ADDR_STATUS, 32'h0, STATUS_START_PENDING, "STATUS.START_PENDING after the slot");

    // both banks hold a window: a new window waits
    queue_window(gsm, NO_RECORD);
    queue_window(threshold, NO_RECORD);
    wait_stream_idle();
    write_config(gsm);
    first = beats_accepted;
    queue_window_part(gsm, 0, case_length(gsm), -1, NO_RECORD, id);
    core_cycles(3000);
    if (beats_accepted != first) report_error("a beat was taken while both banks held a window");
    expect_record(gsm, -1, EXACT);
    start_command();
    wait_records(20000);
    write_config(threshold);
    expect_record(threshold, -1, EXACT);
    start_command();
    wait_records(20000);
    write_config(gsm);
    expect_record(gsm, id, EXACT);
    start_command();
    wait_records(20000);

    // with both banks free, each window goes to the other bank than the window before
    for (int k = 0; k < 4; k++) begin
      queue_window_part(gsm, 0, case_length(gsm), -1, NO_RECORD, id);
      wait_window(id);
      core_cycles(100);
      read_status(status);
      if (k > 0 && status[5:4] != ~held)
        report_error($sformatf("window %0d went to BANK_HELD %b after %b", k, status[5:4], held));
      held = status[5:4];
      expect_record(gsm, id, EXACT);
      start_command();
      wait_records(20000);
    end

    // DROP_SHORT saturates at 255
    write_register(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 260; k++) queue_raw_beats(1, 0, 0);
    wait_stream_idle();
    core_cycles(500);
    check_drops(255, 2, 0);
    queue_window(gsm);
    wait_records(20000);
    wait_quiet(1000);
    check_register(ADDR_SLOTS_DONE, 32'd13, 32'hFFFF, "SLOTS_DONE");
  endtask

  // main
  bit bench_ready = 1'b0;

  task automatic finish_run();
    if (required_records() > 0) report_error($sformatf("%0d records never arrived", required_records()));
    note($sformatf("%0d records checked, %0d cycles", records_done, core_cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    string tests [10];
    bit known;
    tests = '{"workload", "gsm", "td_modes", "reset_dfe", "reset_core", "reset_axil", "reset_random", "axil",
              "backpressure", "windows"};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // the name shifts the dfe phase, so that runs differ even from one simulator seed
    seed = $urandom_range(48000);
    for (int k = 0; k < test_name.len(); k++) seed = seed + 7919 * int'(test_name[k]);
    dfe_phase = (seed % 48000) / 1000.0;
    note($sformatf("core_clk %0.4f ns, dfe_clk %0.4f ns from %0.3f ns", core_period, dfe_period, dfe_phase));
    known = 1'b0;
    foreach (tests[k]) if (tests[k] == test_name) known = 1'b1;
    if (!known) fail({"unknown test ", test_name});

    fork
      run_core_clock();
      run_dfe_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    load_common_file();
    initial_resets(test_name == "reset_random");
    bench_ready = 1'b1;
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "gsm") begin
      test_gsm();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "td_modes") begin
      test_td_modes();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_dfe") begin
      test_reset_dfe();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_axil") begin
      test_reset_axil();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axil") begin
      test_axil();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "windows") begin
      test_windows();
      finish_run();
    end
  end

endmodule
