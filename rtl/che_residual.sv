module che_residual (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             mode,
  input  logic [2:0]       tsc,
  input  logic [7:0]       offset,
  input  logic [255:0]     chips,
  input  logic             bank,
  output logic             samples_done,
  output logic             done,

  output logic             cap_en,
  output logic [8:0]       cap_addr,
  input  logic [31:0]      cap_dout0,
  input  logic [31:0]      cap_dout1,

  output logic             out_en,
  output logic [7:0]       out_addr,
  input  logic [31:0]      out_dout0,
  input  logic [31:0]      out_dout1,

  output logic [1:0][15:0] mul_a_i,
  output logic [1:0][15:0] mul_a_q,
  output logic [1:0][15:0] mul_b_i,
  output logic [1:0][15:0] mul_b_q,
  input  logic [1:0][32:0] product_re,
  input  logic [1:0][32:0] product_im,

  input  logic             lag_rotate,
  input  logic             lag_store,
  input  logic [1:0][31:0] lag_word,
  output logic [1:0][39:0] lag_head_i,
  output logic [1:0][39:0] lag_head_q
);

  // A group rebuilds four samples. Its w(n) reads are at phase 0..3 and the taps are read
  // from phase 4 on, each used three cycles later, so TD additions run into phase 0..2 of
  // the next group. An extra group at the end only drains the lags of the last samples.
  localparam logic [7:0] FINISH_PHASE = 8'd26;

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23] && !(&value[22:15])) begin
      return 16'h8000;
    end
    if (!value[23] && (|value[22:15])) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  // training sequence bits, bit 0 first
  function automatic logic [25:0] tsc_bits(input logic [2:0] number);
    case (number)
      3'd0:    return 26'b11101001000100001110100100;
      3'd1:    return 26'b11101101000111101110110100;
      3'd2:    return 26'b01110000100101110111000010;
      3'd3:    return 26'b01111000100010110111100010;
      3'd4:    return 26'b11010110000010011101011000;
      3'd5:    return 26'b01011100100000110101110010;
      3'd6:    return 26'b11111001010001101111100101;
      default: return 26'b00111101110100100011110111;
    endcase
  endfunction

  // slot copy and sequence
  logic       active;
  logic       mode_q;
  logic [2:0] tsc_q;
  logic [7:0] offset_q;
  logic       bank_q;
  logic [5:0] group;
  logic [7:0] phase;
  logic [5:0] last_group;
  logic [7:0] last_phase;
  logic       flushing;
  logic       filling;

  assign last_group = mode_q ? 6'd5 : 6'd32;
  assign last_phase = mode_q ? 8'd23 : 8'd131;
  assign flushing   = active && (group == last_group);
  assign filling    = active && (group != last_group);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      mode_q       <= 1'b0;
      tsc_q        <= '0;
      offset_q     <= '0;
      bank_q       <= 1'b0;
      group        <= '0;
      phase        <= '0;
      done         <= 1'b0;
      samples_done <= 1'b0;
    end else begin
      done         <= flushing && (phase == FINISH_PHASE);
      samples_done <= filling && (group == last_group - 6'd1) && (phase == 8'd4);
      if (start) begin
        active   <= 1'b1;
        mode_q   <= mode;
        tsc_q    <= tsc;
        offset_q <= offset;
        bank_q   <= bank;
        group    <= '0;
        phase    <= '0;
      end else if (flushing && (phase == FINISH_PHASE)) begin
        active <= 1'b0;
      end else if (filling && (phase == last_phase)) begin
        group <= group + 6'd1;
        phase <= '0;
      end else if (active) begin
        phase <= phase + 8'd1;
      end
    end
  end

  // sample reads, none for GSM w(26)
  logic       cap_request;
  logic [7:0] sample_index;
  logic [1:0] load_index [1:3];
  logic [3:2] cap_valid;

  assign cap_request  = filling && (phase < 8'd4) && !(mode_q && (group == 6'd4) && (phase == 8'd3));
  assign sample_index = {1'b0, group[4:0], phase[1:0]} + (mode_q ? 8'd7 : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en    <= 1'b0;
      cap_valid <= '0;
      load_index  <= '{default: '0};
    end else begin
      cap_en      <= cap_request;
      cap_valid   <= {cap_valid[2], cap_en};
      load_index[1] <= phase[1:0];
      load_index[2] <= load_index[1];
      load_index[3] <= load_index[2];
    end
  end

  // the capture memory address clears on a clock edge, so a reset assertion moves no address pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_addr <= '0;
    end else begin
      cap_addr <= cap_request ? {bank_q, offset_q + sample_index} : 9'd0;
    end
  end

  // tap reads, TD order 4g, 4g-1, ... keeps the chip of accumulator k at ring place k
  logic       out_request;
  logic [6:0] tap_index;
  logic [3:2] tap_valid;

  assign out_request = filling && (phase >= 8'd4) && (phase < (mode_q ? 8'd12 : 8'd132));
  assign tap_index   = mode_q ? (7'd11 - phase[6:0]) : ({group[4:0], 2'b00} + 7'd4 - phase[6:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_en    <= 1'b0;
      out_addr  <= '0;
      tap_valid <= '0;
    end else begin
      out_en    <= out_request;
      out_addr  <= out_request ? {1'b0, tap_index} : 8'd0;
      tap_valid <= {tap_valid[2], out_en};
    end
  end

  // lag sequence
  logic       capture;
  logic       lag_run;
  logic [2:0] lag;
  logic [1:0] sample;
  logic [1:0] last_sample;
  logic [2:0] prior;
  logic       advance;
  logic [3:1] issue_valid;
  logic [3:1] issue_first;

  assign capture     = active && (group != 6'd0) && (phase == 8'd3);
  assign last_sample = (mode_q && flushing) ? 2'd2 : 2'd3;
  assign advance     = lag_run && (lag == 3'd4) && (sample != last_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_run     <= 1'b0;
      lag         <= '0;
      sample      <= '0;
      prior       <= '0;
      issue_valid <= '0;
      issue_first <= '0;
    end else begin
      issue_valid <= {issue_valid[2:1], lag_run};
      issue_first <= {issue_first[2:1], prior == 3'd0};
      if (start) begin
        lag_run <= 1'b0;
        prior   <= '0;
      end else if (capture) begin
        lag_run <= 1'b1;
        lag     <= '0;
        sample  <= '0;
      end else if (lag_run) begin
        if (lag == 3'd4) begin
          lag    <= '0;
          sample <= sample + 2'd1;
          if (prior != 3'd4) begin
            prior <= prior + 3'd1;
          end
          if (sample == last_sample) begin
            lag_run <= 1'b0;
          end
        end else begin
          lag <= lag + 3'd1;
        end
      end
    end
  end

  // pipeline clock
  logic pipeline_clk;

  che_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || active || lag_rotate || lag_store),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // read data registers, no logic in front
  logic [31:0] sample_word [2];
  logic [31:0] tap_word [2];

  always_ff @(posedge pipeline_clk) begin
    if (cap_valid[2]) begin
      sample_word[0] <= cap_dout0;
      sample_word[1] <= cap_dout1;
    end
    if (tap_valid[2]) begin
      tap_word[0] <= out_dout0;
      tap_word[1] <= out_dout1;
    end
  end

  // code ring, GSM loads the group's symbols into places 0..10
  logic [1:0]  chip_ring [128];
  logic [26:0] symbol_window;

  assign symbol_window = {1'b0, tsc_bits(tsc_q)} >> {group[2:0], 2'b00};

  always_ff @(posedge pipeline_clk) begin
    if (start) begin
      for (int t = 0; t < 128; t++) begin
        chip_ring[t] <= chips[2*t +: 2];
      end
    end else if (tap_valid[3]) begin
      for (int t = 0; t < 128; t++) begin
        chip_ring[t] <= chip_ring[(t + 1) % 128];
      end
    end else if (filling && mode_q && (phase == 8'd5)) begin
      for (int t = 0; t < 11; t++) begin
        chip_ring[t] <= {symbol_window[t], 1'b0};
      end
    end
  end

  // rebuild accumulators start at w(n) and subtract m * h, so they end at w(n) - r'(n)
  logic [23:0] acc_i [2][4];
  logic [23:0] acc_q [2][4];
  logic [15:0] load_i [2][4];
  logic [15:0] load_q [2][4];
  logic [23:0] addend_i [2][4];
  logic [23:0] addend_q [2][4];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] w_i;
        logic [15:0] w_q;
        logic [1:0]  turn;
        logic [1:0]  chip;
        logic [15:0] source_i;
        logic [15:0] source_q;
        logic        negate_i;
        logic        negate_q;

        // GSM derotation of n = 7 + 4g + k
        w_i  = sample_word[a][15:0];
        w_q  = sample_word[a][31:16];
        turn = mode_q ? 2'(k + 3) : 2'd0;
        case (turn)
          2'd0: begin
            load_i[a][k] = w_i;
            load_q[a][k] = w_q;
          end
          2'd1: begin
            load_i[a][k] = w_q;
            load_q[a][k] = negate(w_i);
          end
          2'd2: begin
            load_i[a][k] = negate(w_i);
            load_q[a][k] = negate(w_q);
          end
          default: begin
            load_i[a][k] = negate(w_q);
            load_q[a][k] = w_i;
          end
        endcase

        chip     = chip_ring[k];
        source_i = chip[0] ? tap_word[a][31:16] : tap_word[a][15:0];
        source_q = chip[0] ? tap_word[a][15:0] : tap_word[a][31:16];
        negate_i = !(chip[1] ^ chip[0]);
        negate_q = !chip[1];
        addend_i[a][k] = ({{8{source_i[15]}}, source_i} ^ {24{negate_i}}) + {23'd0, negate_i};
        addend_q[a][k] = ({{8{source_q[15]}}, source_q} ^ {24{negate_q}}) + {23'd0, negate_q};
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 4; k++) begin
        if (cap_valid[3] && (load_index[3] == 2'(k))) begin
          acc_i[a][k] <= {{8{load_i[a][k][15]}}, load_i[a][k]};
          acc_q[a][k] <= {{8{load_q[a][k][15]}}, load_q[a][k]};
        end else if (tap_valid[3]) begin
          acc_i[a][k] <= acc_i[a][k] + addend_i[a][k];
          acc_q[a][k] <= acc_q[a][k] + addend_q[a][k];
        end
      end
    end
  end

  // residual chain, place 3 holds e(n), 4..7 hold e(n-1)..e(n-4), 0..2 wait
  logic [15:0] chain_i [2][8];
  logic [15:0] chain_q [2][8];

  always_ff @(posedge pipeline_clk) begin
    for (int a = 0; a < 2; a++) begin
      if (capture) begin
        for (int k = 0; k < 4; k++) begin
          chain_i[a][3-k] <= saturate(acc_i[a][k]);
          chain_q[a][3-k] <= saturate(acc_q[a][k]);
        end
        for (int p = 4; p < 8; p++) begin
          chain_i[a][p] <= chain_i[a][p-1];
          chain_q[a][p] <= chain_q[a][p-1];
        end
      end else if (advance) begin
        for (int p = 1; p < 8; p++) begin
          chain_i[a][p] <= chain_i[a][p-1];
          chain_q[a][p] <= chain_q[a][p-1];
        end
      end
    end
  end

  // e(n-l) times swap(e(n)) is e(n) conj(e(n-l)) with re and im exchanged, so no operand
  // is negated. e(n-l) before the first sample of the slot is taken as 0.
  logic history_valid;

  assign history_valid = lag_run && (lag <= prior);

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      mul_a_i[a] = history_valid ? chain_i[a][3'(lag + 3'd3)] : 16'd0;
      mul_a_q[a] = history_valid ? chain_q[a][3'(lag + 3'd3)] : 16'd0;
      mul_b_i[a] = lag_run ? chain_q[a][3] : 16'd0;
      mul_b_q[a] = lag_run ? chain_i[a][3] : 16'd0;
    end
  end

  // lag ring, head at R(0) once the products are in
  logic [39:0] ring_i [2][5];
  logic [39:0] ring_q [2][5];

  always_ff @(posedge pipeline_clk) begin
    for (int a = 0; a < 2; a++) begin
      if (issue_valid[3] || lag_rotate || lag_store) begin
        logic        feedback;
        logic [39:0] term_i;
        logic [39:0] term_q;

        feedback = (issue_valid[3] && !issue_first[3]) || lag_rotate;
        if (issue_valid[3]) begin
          term_i = {{7{product_im[a][32]}}, product_im[a]};
          term_q = {{7{product_re[a][32]}}, product_re[a]};
        end else if (lag_store) begin
          term_i = {8'd0, lag_word[a]};
          term_q = '0;
        end else begin
          term_i = '0;
          term_q = '0;
        end
        ring_i[a][0] <= (feedback ? ring_i[a][4] : 40'd0) + term_i;
        ring_q[a][0] <= (feedback ? ring_q[a][4] : 40'd0) + term_q;
        for (int p = 1; p < 5; p++) begin
          ring_i[a][p] <= ring_i[a][p-1];
          ring_q[a][p] <= ring_q[a][p-1];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      lag_head_i[a] = ring_i[a][4];
      lag_head_q[a] = ring_q[a][4];
    end
  end

endmodule
