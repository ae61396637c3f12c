`timescale 1ns/1ps

module axil_port_tb;

  localparam real CORE_PERIOD_NS = 8.6806;
  localparam real DFE_PERIOD_NS = 48.8281;
  localparam real RESET_NS = 200.0;
  localparam real SAMPLE_LEAD_NS = 0.002;
  localparam real EDGE_GUARD_NS = 0.5;
  localparam int ANSWER_EDGE = 5;
  localparam int RESPONSE_CYCLES = 8;
  localparam int ACCEPT_LIMIT = 40;
  localparam int CHUNK_TRANSFERS = 40;
  localparam int POOL = 4;

  // register map
  localparam int WORD_ID = 'h000 / 4;
  localparam int WORD_CONFIG = 'h00C / 4;
  localparam int WORD_THRESHOLD = 'h010 / 4;
  localparam int WORD_IRQ_ENABLE = 'h028 / 4;
  localparam int WORD_CODE = 'h100 / 4;
  localparam int WORD_GRAM = 'h800 / 4;
  localparam int WORD_PINV = 'h1000 / 4;
  localparam int WORDS = 'h2000 / 4;
  localparam logic [31:0] CONFIG_RESET = 32'h00010000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0F0FF371;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam string SEEN = "after the read was first seen";
  localparam string RELEASED = "of the release";

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int BOTH = 2;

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
  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // clocks
  // the port is copied a few picoseconds before each axil_clk rising edge, and release_edge
  // numbers the edges after axil_rst_n rose (1 is the first), so no check depends on the order in
  // which an edge wakes the design and the bench
  real dfe_phase_ns = -1.0;
  longint axil_edge = 0;
  int release_edge = 0;

  logic awvalid_s = 1'b0;
  logic awready_s = 1'b0;
  logic wvalid_s = 1'b0;
  logic wready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic bready_s = 1'b0;
  logic [1:0] bresp_s = '0;
  logic arvalid_s = 1'b0;
  logic arready_s = 1'b0;
  logic rvalid_s = 1'b0;
  logic rready_s = 1'b0;
  logic [1:0] rresp_s = '0;
  logic [31:0] rdata_s = '0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      if (!axil_clk) begin
        awvalid_s = s_axil_awvalid;
        awready_s = s_axil_awready;
        wvalid_s = s_axil_wvalid;
        wready_s = s_axil_wready;
        bvalid_s = s_axil_bvalid;
        bready_s = s_axil_bready;
        bresp_s = s_axil_bresp;
        arvalid_s = s_axil_arvalid;
        arready_s = s_axil_arready;
        rvalid_s = s_axil_rvalid;
        rready_s = s_axil_rready;
        rresp_s = s_axil_rresp;
        rdata_s = s_axil_rdata;
        release_edge = axil_rst_n === 1'b1 ? release_edge + 1 : 0;
        axil_edge++;
      end
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (dfe_phase_ns >= 0.0);
    #(dfe_phase_ns);
    forever begin
      #(DFE_PERIOD_NS / 2.0) dfe_clk = ~dfe_clk;
    end
  end

  // results
  int passed = 0;
  int failed = 0;
  int misses = 0;

  function automatic void miss(input string check, input string detail);
    misses++;
    $error("%s: %s", check, detail);
  endfunction

  function automatic void conclude(input string check, input int misses_before);
    if (misses == misses_before) begin
      passed++;
      $display("%s: passed", check);
    end else begin
      failed++;
      $display("%s: %0d misses, failed", check, misses - misses_before);
    end
  endfunction

  // port monitor
  int early_answers = 0;
  int unmatched_responses = 0;
  int writes_open = 0;
  int reads_open = 0;

  always @(negedge axil_rst_n) begin
    release_edge = 0;
  end

  // a ready output may rise only after edge ANSWER_EDGE - 1 of a release
  always @(s_axil_awready or s_axil_wready or s_axil_arready) begin
    if ((s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1)
        && release_edge < ANSWER_EDGE - 1) begin
      early_answers++;
      $error("answer after reset: ready output high at %.3f ns, after edge %0d of the release", $realtime,
             release_edge);
    end
  end

  always @(posedge axil_clk) begin
    if (((awvalid_s && awready_s) || (wvalid_s && wready_s) || (arvalid_s && arready_s))
        && release_edge < ANSWER_EDGE) begin
      early_answers++;
      $error("answer after reset: transfer accepted at edge %0d of the release", release_edge);
    end
    if (awvalid_s && awready_s) begin
      writes_open++;
    end
    if (arvalid_s && arready_s) begin
      reads_open++;
    end
    if (bvalid_s && bready_s) begin
      if (writes_open == 0) begin
        unmatched_responses++;
        $error("one response per transfer: write response at edge %0d with no write open", axil_edge);
      end else begin
        writes_open--;
      end
    end
    if (rvalid_s && rready_s) begin
      if (reads_open == 0) begin
        unmatched_responses++;
        $error("one response per transfer: read response at edge %0d with no read open", axil_edge);
      end else begin
        reads_open--;
      end
    end
  end

  // register model by word address; the ID is the level's, from +expected_id
  logic [31:0] expected_id;
  logic [31:0] model [WORDS];
  logic [31:0] fields [WORDS];
  bit mapped [WORDS];
  int gram_pool [POOL];
  int pinv_pool [POOL];

  function automatic void reset_registers();
    model[WORD_CONFIG] = CONFIG_RESET;
    model[WORD_THRESHOLD] = '0;
    model[WORD_IRQ_ENABLE] = '0;
    for (int word = 0; word < 32; word++) begin
      model[WORD_CODE + word] = '0;
    end
  endfunction

  function automatic void build_model();
    for (int word = 0; word < WORDS; word++) begin
      model[word] = '0;
      fields[word] = '0;
      mapped[word] = word < 12 || (word >= WORD_CODE && word < WORD_CODE + 32) || (word >= WORD_GRAM && word < 1536);
    end
    model[WORD_ID] = expected_id;
    fields[WORD_CONFIG] = CONFIG_FIELDS;
    fields[WORD_THRESHOLD] = '1;
    fields[WORD_IRQ_ENABLE] = 32'h7;
    for (int word = 0; word < 32; word++) begin
      fields[WORD_CODE + word] = '1;
    end
    for (int index = 0; index < POOL; index++) begin
      gram_pool[index] = WORD_GRAM + $urandom_range(0, 511);
      pinv_pool[index] = WORD_PINV + $urandom_range(0, 511);
      fields[gram_pool[index]] = '1;
      fields[pinv_pool[index]] = '1;
    end
    reset_registers();
  endfunction

  function automatic logic [31:0] merged(input int word, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] bytes;
    for (int i = 0; i < 4; i++) begin
      bytes[8*i +: 8] = {8{strobes[i]}};
    end
    return (((model[word] & ~bytes) | (data & bytes)) & fields[word]) | (model[word] & ~fields[word]);
  endfunction

  function automatic logic [1:0] response_of(input int word);
    return mapped[word] ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic int pick_target(input bit writable);
    case ($urandom_range(0, 9))
      0: return WORD_THRESHOLD;
      1: return WORD_CONFIG;
      2: return WORD_IRQ_ENABLE;
      3, 4: return WORD_CODE + $urandom_range(0, 31);
      5, 6: return gram_pool[$urandom_range(0, POOL - 1)];
      7: return pinv_pool[$urandom_range(0, POOL - 1)];
      8: return writable ? WORD_THRESHOLD : WORD_ID;
      default: begin
        if (writable) begin
          return WORD_CODE + $urandom_range(0, 31);
        end
        case ($urandom_range(0, 2))
          0: return $urandom_range(12, WORD_CODE - 1);
          1: return $urandom_range(WORD_CODE + 32, WORD_GRAM - 1);
          default: return $urandom_range(1536, WORDS - 1);
        endcase
      end
    endcase
  endfunction

  function automatic logic [12:0] address_of(input int word);
    logic [1:0] ignored = 2'($urandom());
    return {word[10:0], ignored};
  endfunction

  function automatic logic [3:0] random_strobes();
    return $urandom_range(0, 1) ? 4'hF : 4'($urandom());
  endfunction

  function automatic string name_of(input int word);
    return $sformatf("%04h", word * 4);
  endfunction

  // master
  // each task is called just after an axil_clk edge, so its request is first seen at the next one,
  // and returns just after the edge of its response handshake
  typedef struct {
    bit accepted;
    bit answered;
    bit split;
    longint accept_edge;
    longint response_edge;
    longint latency;
    logic [1:0] response;
    logic [31:0] data;
  } transfer_t;

  task automatic write_transfer(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input int ready_delay, input int accept_limit, output transfer_t result);
    longint address_edge = -1;
    longint data_edge = -1;
    int waited = 0;
    int seen = 0;

    result.accepted = 1'b0;
    result.answered = 1'b0;
    result.split = 1'b0;
    result.latency = -1;
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobes;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= ready_delay == 0;
    while ((address_edge < 0 || data_edge < 0) && waited < accept_limit) begin
      @(posedge axil_clk);
      waited++;
      if (awvalid_s && awready_s) begin
        address_edge = axil_edge;
        s_axil_awvalid <= 1'b0;
      end
      if (wvalid_s && wready_s) begin
        data_edge = axil_edge;
        s_axil_wvalid <= 1'b0;
      end
    end
    if (address_edge < 0 || data_edge < 0) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      return;
    end
    result.accepted = 1'b1;
    result.split = address_edge != data_edge;
    result.accept_edge = address_edge > data_edge ? address_edge : data_edge;

    waited = 0;
    while (waited < RESPONSE_CYCLES + ready_delay + 1) begin
      @(posedge axil_clk);
      waited++;
      if (bvalid_s && result.latency < 0) begin
        result.latency = axil_edge - result.accept_edge;
      end
      if (bvalid_s && bready_s) begin
        result.answered = 1'b1;
        result.response_edge = axil_edge;
        result.response = bresp_s;
        break;
      end
      if (bvalid_s) begin
        seen++;
        if (seen >= ready_delay) begin
          s_axil_bready <= 1'b1;
        end
      end
    end
    s_axil_bready <= 1'b0;
  endtask

  task automatic read_transfer(input logic [12:0] address, input int ready_delay, input int accept_limit,
                               output transfer_t result);
    int waited = 0;
    int seen = 0;

    result.accepted = 1'b0;
    result.answered = 1'b0;
    result.split = 1'b0;
    result.latency = -1;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= ready_delay == 0;
    while (!result.accepted && waited < accept_limit) begin
      @(posedge axil_clk);
      waited++;
      if (arvalid_s && arready_s) begin
        result.accepted = 1'b1;
        result.accept_edge = axil_edge;
      end
    end
    s_axil_arvalid <= 1'b0;
    if (!result.accepted) begin
      s_axil_rready <= 1'b0;
      return;
    end

    waited = 0;
    while (waited < RESPONSE_CYCLES + ready_delay + 1) begin
      @(posedge axil_clk);
      waited++;
      if (rvalid_s && result.latency < 0) begin
        result.latency = axil_edge - result.accept_edge;
      end
      if (rvalid_s && rready_s) begin
        result.answered = 1'b1;
        result.response_edge = axil_edge;
        result.response = rresp_s;
        result.data = rdata_s;
        break;
      end
      if (rvalid_s) begin
        seen++;
        if (seen >= ready_delay) begin
          s_axil_rready <= 1'b1;
        end
      end
    end
    s_axil_rready <= 1'b0;
  endtask

  // completion and response of one transfer
  function automatic void check_transfer(input string check, input string what, input transfer_t result,
                                         input logic [1:0] response);
    if (!result.accepted) begin
      miss(check, $sformatf("%s not accepted in %0d cycles", what, ACCEPT_LIMIT));
    end else if (!result.answered) begin
      miss(check, $sformatf("%s accepted at edge %0d and never answered", what, result.accept_edge));
    end else begin
      if (result.split) begin
        miss(check, $sformatf("%s: address and data accepted at different edges", what));
      end
      if (result.latency > RESPONSE_CYCLES) begin
        miss(check, $sformatf("%s answered %0d cycles after acceptance", what, result.latency));
      end
      if (result.response !== response) begin
        miss(check, $sformatf("%s response %b, expected %b", what, result.response, response));
      end
    end
  endfunction

  // edges are given from base, which frame names
  function automatic void check_edge(input string check, input string what, input transfer_t result,
                                     input longint expected, input longint base, input string frame);
    if (result.accepted && result.accept_edge != expected) begin
      miss(check, $sformatf("%s accepted at edge %0d %s, expected %0d", what, result.accept_edge - base, frame,
                            expected - base));
    end
  endfunction

  function automatic void check_data(input string check, input string what, input transfer_t result,
                                     input logic [31:0] expected);
    if (result.answered && result.data !== expected) begin
      miss(check, $sformatf("%s returned %08h, expected %08h", what, result.data, expected));
    end
  endfunction

  task automatic gap();
    repeat ($urandom_range(0, 2)) @(posedge axil_clk);
  endtask

  task automatic single_write(input string check, input int word, input logic [31:0] data, input logic [3:0] strobes);
    transfer_t result;
    write_transfer(address_of(word), data, strobes, $urandom_range(0, 2), ACCEPT_LIMIT, result);
    check_transfer(check, $sformatf("write %s", name_of(word)), result, response_of(word));
    if (result.answered) begin
      model[word] = merged(word, data, strobes);
    end
  endtask

  task automatic single_read(input string check, input int word);
    transfer_t result;
    read_transfer(address_of(word), $urandom_range(0, 2), ACCEPT_LIMIT, result);
    check_transfer(check, $sformatf("read %s", name_of(word)), result, response_of(word));
    check_data(check, $sformatf("read %s", name_of(word)), result, mapped[word] ? model[word] : 32'd0);
  endtask

  // a read offered to the idle port and a write to the same word offered lag cycles later; with a
  // lag of 0 both are pending at the deciding edge
  task automatic read_then_write(input string check, input int lag, input int word, input bit show = 1'b0);
    logic [31:0] data = $urandom();
    logic [3:0] strobes = random_strobes();
    logic [31:0] previous = model[word];
    logic [31:0] after = merged(word, data, strobes);
    logic [1:0] response = response_of(word);
    int read_ready = $urandom_range(0, 2);
    int write_ready = $urandom_range(0, 2);
    longint decide_edge = axil_edge + 1;
    longint write_seen;
    transfer_t read_result;
    transfer_t write_result;

    fork
      read_transfer(address_of(word), read_ready, ACCEPT_LIMIT, read_result);
      begin
        repeat (lag) @(posedge axil_clk);
        write_transfer(address_of(word), data, strobes, write_ready, ACCEPT_LIMIT, write_result);
      end
    join
    check_transfer(check, "read", read_result, response);
    check_transfer(check, "write", write_result, response);

    if (lag == 0) begin
      check_edge(check, "write", write_result, decide_edge + 1, decide_edge, SEEN);
      if (write_result.answered) begin
        check_edge(check, "read", read_result, write_result.response_edge + 2, decide_edge, SEEN);
      end
      check_data(check, "read", read_result, mapped[word] ? after : 32'd0);
    end else begin
      write_seen = decide_edge + lag;
      check_edge(check, "read", read_result, decide_edge + 1, decide_edge, SEEN);
      if (read_result.answered) begin
        check_edge(check, "write", write_result,
                   (write_seen > read_result.response_edge + 1 ? write_seen : read_result.response_edge + 1) + 1,
                   decide_edge, SEEN);
      end
      check_data(check, "read", read_result, mapped[word] ? previous : 32'd0);
    end
    if (show) begin
      $display("%s: read first seen at edge %0d, read accepted at +%0d, write at +%0d, read returned %08h (%08h before the write, %08h after)",
               check, decide_edge, read_result.accept_edge - decide_edge, write_result.accept_edge - decide_edge,
               read_result.data, previous, after);
    end
    if (write_result.answered) begin
      model[word] = after;
    end
    single_read(check, word);
  endtask

  // axil_rst_n asserted on an idle port, requests offered during the reset and held, and the
  // release placed at random within an axil_clk cycle
  bit memories_loaded = 1'b0;

  task automatic reset_answer(input string check, input int kind);
    int word = memories_loaded ? pick_target(1'b1) : WORD_CODE + $urandom_range(0, 31);
    logic [31:0] data = $urandom();
    logic [3:0] strobes = random_strobes();
    logic [31:0] after;
    longint release_base = -1;
    real offset_ns;
    transfer_t read_result;
    transfer_t write_result;

    if (axil_rst_n === 1'b1) begin
      #($urandom_range(0, 999) * 2.0 * CORE_PERIOD_NS / 1000.0);
      axil_rst_n = 1'b0;
      #(RESET_NS + $urandom_range(0, 40));
    end
    reset_registers();
    after = merged(word, data, strobes);
    offset_ns = EDGE_GUARD_NS + $urandom_range(0, 999) * (2.0 * CORE_PERIOD_NS - 2.0 * EDGE_GUARD_NS) / 1000.0;
    @(posedge axil_clk);
    read_result.accepted = 1'b0;
    write_result.accepted = 1'b0;
    fork
      if (kind != READ) begin
        write_transfer(address_of(word), data, strobes, $urandom_range(0, 2), ACCEPT_LIMIT, write_result);
      end
      if (kind != WRITE) begin
        read_transfer(address_of(word), $urandom_range(0, 2), ACCEPT_LIMIT, read_result);
      end
      begin
        @(posedge axil_clk);
        release_base = axil_edge;
        #(offset_ns);
        axil_rst_n = 1'b1;
      end
    join
    $display("%s: released %.3f ns after an axil_clk edge, %s of %s", check, offset_ns,
             kind == WRITE ? "write" : kind == READ ? "read" : "write and read", name_of(word));

    if (kind != READ) begin
      check_transfer(check, "write", write_result, response_of(word));
      check_edge(check, "write", write_result, release_base + ANSWER_EDGE, release_base, RELEASED);
      if (write_result.answered) begin
        model[word] = after;
      end
    end
    if (kind == READ) begin
      check_transfer(check, "read", read_result, response_of(word));
      check_edge(check, "read", read_result, release_base + ANSWER_EDGE, release_base, RELEASED);
      check_data(check, "read", read_result, model[word]);
    end
    if (kind == BOTH) begin
      check_transfer(check, "read", read_result, response_of(word));
      if (write_result.answered) begin
        check_edge(check, "read", read_result, write_result.response_edge + 2, release_base, RELEASED);
      end
      check_data(check, "read", read_result, model[word]);
    end
  endtask

  task automatic random_traffic(input string check, input int transfers);
    int misses_before = misses;
    int word;

    for (int transfer = 0; transfer < transfers; transfer++) begin
      gap();
      word = pick_target(1'b0);
      case ($urandom_range(0, 9))
        0, 1, 2, 3: single_write(check, word, $urandom(), random_strobes());
        4, 5, 6: single_read(check, word);
        default: read_then_write(check, $urandom_range(0, 6), word);
      endcase
    end
    conclude($sformatf("%s (%0d transfers)", check, transfers), misses_before);
  endtask

  initial begin
    int seed;
    int misses_before;
    int kinds [3];
    int targets [4];
    string kind_names [3];
    string check;

    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $error("no expected ID: the run needs +expected_id=HEX");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    kinds = '{WRITE, READ, BOTH};
    kind_names = '{"write", "read", "write and read"};
    $display("seed %0d", seed);
    dfe_phase_ns = ($urandom() % 1000) * DFE_PERIOD_NS / 1000.0;
    build_model();

    // power-on, the core out of reset well before axil_rst_n
    #1;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    dfe_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    dfe_rst_n = 1'b1;
    #(100.0 + $urandom_range(0, 20));

    misses_before = misses;
    kinds.shuffle();
    reset_answer($sformatf("answer after reset: power-on, %s held", kind_names[kinds[0]]), kinds[0]);
    conclude($sformatf("answer after reset: power-on, %s held, accepted at edge %0d", kind_names[kinds[0]],
                       ANSWER_EDGE), misses_before);

    // GRAM and PINV are not reset
    misses_before = misses;
    for (int index = 0; index < POOL; index++) begin
      single_write("memory load", gram_pool[index], $urandom(), 4'hF);
      single_write("memory load", pinv_pool[index], $urandom(), 4'hF);
    end
    memories_loaded = 1'b1;
    conclude("memory load", misses_before);

    // write offered one and two cycles after the idle port took a read, and together with it
    targets = '{WORD_THRESHOLD, WORD_CODE + $urandom_range(0, 31), gram_pool[0], pinv_pool[0]};
    for (int lag = 0; lag <= 2; lag++) begin
      foreach (targets[index]) begin
        if (lag > 0 || index % 2 == 0) begin
          misses_before = misses;
          check = lag == 0 ? $sformatf("read and write together, %s", name_of(targets[index]))
                           : $sformatf("write %0d cycle%s after read, %s", lag, lag > 1 ? "s" : "", name_of(targets[index]));
          gap();
          read_then_write(check, lag, targets[index], 1'b1);
          conclude(check, misses_before);
        end
      end
    end

    // each kind of held request across a release, with traffic between
    kinds.shuffle();
    foreach (kinds[index]) begin
      random_traffic($sformatf("random traffic %0d", index + 1), CHUNK_TRANSFERS);
      gap();
      misses_before = misses;
      reset_answer($sformatf("answer after reset %0d, %s held", index + 1, kind_names[kinds[index]]), kinds[index]);
      conclude($sformatf("answer after reset %0d, %s held, accepted at edge %0d", index + 1, kind_names[kinds[index]],
                         ANSWER_EDGE), misses_before);
    end
    random_traffic("random traffic 4", CHUNK_TRANSFERS);

    // the ID on every run, since random traffic may never read it
    gap();
    misses_before = misses;
    single_read($sformatf("ID %08h", expected_id), WORD_ID);
    conclude($sformatf("ID %08h", expected_id), misses_before);
    repeat (4) @(posedge axil_clk);

    if (early_answers == 0) begin
      passed++;
      $display("answer after reset: no ready output before edge %0d and no transfer before edge %0d of any release, passed",
               ANSWER_EDGE - 1, ANSWER_EDGE);
    end else begin
      failed++;
      $display("answer after reset: %0d early answers, failed", early_answers);
    end
    if (unmatched_responses == 0 && writes_open == 0 && reads_open == 0) begin
      passed++;
      $display("one response per transfer: passed");
    end else begin
      failed++;
      $display("one response per transfer: %0d unmatched responses, %0d writes and %0d reads unanswered, failed",
               unmatched_responses, writes_open, reads_open);
    end
    $display("%0d axil_clk cycles", axil_edge);
    if (failed > 0) begin
      $error("register port misses");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200000.0);
    $error("time-out at %.0f ns", $realtime);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
