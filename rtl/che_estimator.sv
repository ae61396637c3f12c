module che_estimator #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic                     mode,
  input  logic [2:0]               tsc,
  input  logic [1:0]               code_select,
  input  logic [7:0]               offset,
  input  logic [3:0]               shift,
  input  logic [31:0]              threshold,
  input  logic [255:0]             chips,
  input  logic                     bank,
  input  logic                     out_free,
  output logic                     busy,
  output logic                     stalled,
  output logic                     done,

  output logic                     cap_en,
  output logic [8:0]               cap_addr,
  input  logic [31:0]              cap_dout0,
  input  logic [31:0]              cap_dout1,

  output logic                     acc_en,
  output logic                     acc_we,
  output logic [7:0]               acc_addr,
  output logic [47:0]              acc_din0,
  output logic [47:0]              acc_din1,
  input  logic [47:0]              acc_dout0,
  input  logic [47:0]              acc_dout1,

  output logic                     gram_en,
  output logic [8:0]               gram_addr,
  input  logic [31:0]              gram_dout,
  output logic                     pinv_en,
  output logic [7:0]               pinv_addr,
  input  logic [63:0]              pinv_dout,

  output logic                     out_en,
  output logic                     out_we,
  output logic [7:0]               out_addr,
  output logic [31:0]              out_din0,
  output logic [31:0]              out_din1,

  input  logic                     mul_borrow,
  input  logic [LANES*2-1:0][15:0] mul_a_i,
  input  logic [LANES*2-1:0][15:0] mul_a_q,
  input  logic [LANES*2-1:0][15:0] mul_b_i,
  input  logic [LANES*2-1:0][15:0] mul_b_q,
  output logic [LANES*2-1:0][32:0] mul_re,
  output logic [LANES*2-1:0][32:0] mul_im
);

  // a batch computes LANES outputs, with period = steps + LANES - 1
  localparam int TD_BATCHES  = (128 + LANES - 1) / LANES;
  localparam int TD_PERIOD   = 128 + LANES - 1;
  localparam int GSM_BATCHES = 4;
  localparam int GSM_PERIOD  = 16 + LANES - 1;

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    WAIT_OUT,
    SOLVE,
    FINISH
  } state_t;

  state_t state;
  logic   pass_begin;
  logic   pass_complete;

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      stalled <= 1'b0;
      done    <= 1'b0;
    end else begin
      stalled <= 1'b0;
      done    <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (!mode) begin
              state <= CORRELATE;
            end else if (out_free) begin
              state <= SOLVE;
            end else begin
              state   <= WAIT_OUT;
              stalled <= 1'b1;
            end
          end
        end
        CORRELATE: begin
          if (pass_complete) begin
            if (out_free) begin
              state <= SOLVE;
            end else begin
              state   <= WAIT_OUT;
              stalled <= 1'b1;
            end
          end
        end
        WAIT_OUT: begin
          if (out_free) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (pass_complete) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    case (state)
      IDLE:      pass_begin = start && (!mode || out_free);
      CORRELATE: pass_begin = pass_complete && out_free;
      WAIT_OUT:  pass_begin = out_free;
      default:   pass_begin = 1'b0;
    endcase
  end

  assign busy = (state != IDLE) || done;

  // local copies of the slot settings keep the input fan-out off the datapath
  logic       gsm;
  logic [3:0] input_shift;
  logic [3:0] tap_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm         <= 1'b0;
      input_shift <= '0;
      tap_shift   <= '0;
    end else if (state == IDLE && start) begin
      gsm         <= mode;
      input_shift <= shift;
      // taps drop 3 + tap_shift bits: 18 - SHIFT in TD, 18 in GSM
      tap_shift   <= mode ? 4'd15 : ~shift;
    end
  end

  logic correlating;
  logic solving;
  logic deconvolving;

  assign correlating  = state == CORRELATE;
  assign solving      = state == SOLVE;
  assign deconvolving = solving && !gsm;

  // pass dimensions
  logic [6:0] last_batch;
  logic [7:0] last_position;
  logic [7:0] first_step;
  logic [7:0] final_step;

  assign last_batch    = gsm ? 7'(GSM_BATCHES - 1) : 7'(TD_BATCHES - 1);
  assign last_position = gsm ? 8'(GSM_PERIOD - 1) : 8'(TD_PERIOD - 1);
  assign first_step    = gsm ? 8'd0 : 8'(LANES - 1);
  assign final_step    = gsm ? 8'd15 : 8'(TD_PERIOD - 1);

  // issue counter
  logic       issuing;
  logic [6:0] batch;
  logic [7:0] position;
  logic [7:0] batch_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      batch      <= '0;
      position   <= '0;
      batch_base <= '0;
    end else if (pass_begin) begin
      issuing    <= 1'b1;
      batch      <= '0;
      position   <= '0;
      batch_base <= '0;
    end else if (issuing) begin
      if (position == last_position) begin
        position   <= '0;
        batch      <= batch + 7'd1;
        batch_base <= batch_base + 8'(LANES);
        if (batch == last_batch) begin
          issuing <= 1'b0;
        end
      end else begin
        position <= position + 8'd1;
      end
    end
  end

  // step tags, delayed to meet their data
  logic       tag_step;
  logic       tag_first;
  logic       tag_last;
  logic [6:0] tag_index;

  assign tag_step  = issuing && (position >= first_step) && (position <= final_step);
  assign tag_first = issuing && (position == first_step);
  assign tag_last  = issuing && (position == final_step);
  assign tag_index = position[6:0] - first_step[6:0];

  logic [5:1] step_delay;
  logic [5:1] first_delay;
  logic [5:1] last_delay;
  logic [6:0] index_delay [1:3];
  logic [3:1] sub_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delay  <= '0;
      first_delay <= '0;
      last_delay  <= '0;
      index_delay <= '{default: '0};
      sub_delay   <= '0;
    end else begin
      step_delay     <= {step_delay[4:1], tag_step};
      first_delay    <= {first_delay[4:1], tag_first};
      last_delay     <= {last_delay[4:1], tag_last};
      index_delay[1] <= tag_index;
      index_delay[2] <= index_delay[1];
      index_delay[3] <= index_delay[2];
      sub_delay      <= {sub_delay[2:1], batch[0]};
    end
  end

  // the deconvolution input goes through one more register (input rounding)
  logic op_step;
  logic op_first;
  logic op_last;

  assign op_step  = deconvolving ? step_delay[5] : step_delay[4];
  assign op_first = deconvolving ? first_delay[5] : first_delay[4];
  assign op_last  = deconvolving ? last_delay[5] : last_delay[4];

  logic [3:1] op_step_delay;
  logic [3:1] op_first_delay;
  logic [3:1] op_last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_step_delay  <= '0;
      op_first_delay <= '0;
      op_last_delay  <= '0;
    end else begin
      op_step_delay  <= {op_step_delay[2:1], solving && op_step};
      op_first_delay <= {op_first_delay[2:1], solving && op_first};
      op_last_delay  <= {op_last_delay[2:1], solving && op_last};
    end
  end

  // tap rounding, one lane per cycle while the accumulators hold.
  // the power of a batch goes out in the first free operand slot after the next
  // batch's steps, and each tap reaches OUT in the cycle before the next batch
  // overwrites it, so the batch period must stay steps + LANES - 1
  logic       rounding;
  logic [1:0] round_lane;
  logic       tap_loading;
  logic [1:0] load_lane;
  logic       power_pending;
  logic       power_issue;
  logic [3:1] power_delay;

  assign power_issue = solving && power_pending && !op_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding      <= 1'b0;
      round_lane    <= '0;
      tap_loading   <= 1'b0;
      load_lane     <= '0;
      power_pending <= 1'b0;
      power_delay   <= '0;
    end else begin
      if (op_last_delay[3]) begin
        rounding   <= 1'b1;
        round_lane <= '0;
      end else if (rounding) begin
        if (round_lane == 2'(LANES - 1)) begin
          rounding   <= 1'b0;
          round_lane <= '0;
        end else begin
          round_lane <= round_lane + 2'd1;
        end
      end
      tap_loading <= rounding;
      load_lane   <= round_lane;
      if (pass_begin) begin
        power_pending <= 1'b0;
      end else if (tap_loading && (load_lane == 2'(LANES - 1))) begin
        power_pending <= 1'b1;
      end else if (power_issue) begin
        power_pending <= 1'b0;
      end
      power_delay <= {power_delay[2:1], power_issue};
    end
  end

  // result writes: ACC after correlation, OUT after the tap power
  logic       writing;
  logic [1:0] write_lane;
  logic [6:0] write_batch;
  logic [7:0] write_base;
  logic       write_start;

  assign write_start = (correlating && op_last) || (solving && power_delay[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing     <= 1'b0;
      write_lane  <= '0;
      write_batch <= '0;
      write_base  <= '0;
    end else if (pass_begin) begin
      writing     <= 1'b0;
      write_lane  <= '0;
      write_batch <= '0;
      write_base  <= '0;
    end else if (write_start) begin
      writing    <= 1'b1;
      write_lane <= '0;
    end else if (writing) begin
      if (write_lane == 2'(LANES - 1)) begin
        writing     <= 1'b0;
        write_lane  <= '0;
        write_batch <= write_batch + 7'd1;
        write_base  <= write_base + 8'(LANES);
      end else begin
        write_lane <= write_lane + 2'd1;
      end
    end
  end

  assign pass_complete = writing && (write_lane == 2'(LANES - 1)) && (write_batch == last_batch);

  // output index of the lane being written
  logic [2:0] gsm_field;
  logic [7:0] td_tap;
  logic [7:0] write_tap;
  logic       write_valid;

  assign gsm_field   = (write_batch[0] ? 3'(LANES) : 3'd0) + {1'b0, write_lane};
  assign td_tap      = write_base + {6'd0, write_lane};
  assign write_tap   = gsm ? {5'd0, write_batch[1], gsm_field[1:0]} : td_tap;
  assign write_valid = writing && (gsm ? !gsm_field[2] : !td_tap[7]);

  // clock for the data pipeline
  logic [2:1] borrow_delay;
  logic       pipeline_enable;
  logic       pipeline_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      borrow_delay <= '0;
    end else begin
      borrow_delay <= {borrow_delay[1], mul_borrow};
    end
  end

  // a borrowed product needs two more edges after its operands
  assign pipeline_enable = correlating || solving || mul_borrow || (|borrow_delay);

  che_clock_gate u_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // read data registers, no logic in front
  logic [31:0] cap_read [2];
  logic [47:0] acc_read [2];
  logic [31:0] gram_read;
  logic [63:0] pinv_read;

  always_ff @(posedge pipeline_clk) begin
    cap_read[0] <= cap_dout0;
    cap_read[1] <= cap_dout1;
    acc_read[0] <= acc_dout0;
    acc_read[1] <= acc_dout1;
    gram_read   <= gram_dout;
    pinv_read   <= pinv_dout;
  end

  // deconvolution input rounding
  logic [15:0] rounded_i [2];
  logic [15:0] rounded_q [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_input_round
    che_est_round #(
      .WIDTH     (24),
      .PRE_SHIFT (0)
    ) u_round_i (
      .clk    (pipeline_clk),
      .value  (acc_read[antenna][23:0]),
      .amount (input_shift),
      .result (rounded_i[antenna])
    );

    che_est_round #(
      .WIDTH     (24),
      .PRE_SHIFT (0)
    ) u_round_q (
      .clk    (pipeline_clk),
      .value  (acc_read[antenna][47:24]),
      .amount (input_shift),
      .result (rounded_q[antenna])
    );
  end

  // derotation by j^-n, n = 7 + step
  function automatic logic [15:0] negate_saturated(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : (~value + 16'd1);
  endfunction

  logic [1:0]  rotation;
  logic [15:0] derotated_i [2];
  logic [15:0] derotated_q [2];

  assign rotation = index_delay[3][1:0] + 2'd3;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      case (rotation)
        2'd0: begin
          derotated_i[antenna] = cap_read[antenna][15:0];
          derotated_q[antenna] = cap_read[antenna][31:16];
        end
        2'd1: begin
          derotated_i[antenna] = cap_read[antenna][31:16];
          derotated_q[antenna] = negate_saturated(cap_read[antenna][15:0]);
        end
        2'd2: begin
          derotated_i[antenna] = negate_saturated(cap_read[antenna][15:0]);
          derotated_q[antenna] = negate_saturated(cap_read[antenna][31:16]);
        end
        default: begin
          derotated_i[antenna] = negate_saturated(cap_read[antenna][31:16]);
          derotated_q[antenna] = cap_read[antenna][15:0];
        end
      endcase
    end
  end

  // broadcast: Gram coefficient (TD) or derotated sample (GSM), one copy per antenna channel
  logic [15:0] broadcast_i [2];
  logic [15:0] broadcast_q [2];

  always_ff @(posedge pipeline_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (gsm) begin
        broadcast_i[antenna] <= derotated_i[antenna];
        broadcast_q[antenna] <= derotated_q[antenna];
      end else begin
        broadcast_i[antenna] <= gram_read[15:0];
        broadcast_q[antenna] <= gram_read[31:16];
      end
    end
  end

  // chip of the step, one copy per antenna channel
  logic [1:0] chip_selected;
  logic [1:0] chip_copy [2];

  always_ff @(posedge pipeline_clk) begin
    chip_selected <= chips[{index_delay[2], 1'b0} +: 2];
    chip_copy[0]  <= chip_selected;
    chip_copy[1]  <= chip_selected;
  end

  // lane samples: shift register (TD) or pseudo-inverse field per lane (GSM)
  logic [15:0] lane_sample_i [2][LANES];
  logic [15:0] lane_sample_q [2][LANES];
  logic [15:0] field [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sub_delay[3]) begin
        field[lane] = pinv_read[16*lane +: 16];
      end else if (LANES + lane < 4) begin
        field[lane] = pinv_read[16*(LANES+lane) +: 16];
      end else begin
        field[lane] = 16'd0;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (gsm) begin
          lane_sample_i[antenna][lane] <= field[lane];
          lane_sample_q[antenna][lane] <= 16'd0;
        end else if (lane < LANES - 1) begin
          lane_sample_i[antenna][lane] <= lane_sample_i[antenna][lane+1];
          lane_sample_q[antenna][lane] <= lane_sample_q[antenna][lane+1];
        end else if (solving) begin
          lane_sample_i[antenna][lane] <= rounded_i[antenna];
          lane_sample_q[antenna][lane] <= rounded_q[antenna];
        end else begin
          lane_sample_i[antenna][lane] <= cap_read[antenna][15:0];
          lane_sample_q[antenna][lane] <= cap_read[antenna][31:16];
        end
      end
    end
  end

  // lanes
  logic               estimate_select;
  logic               correlate_step;
  logic               accumulate_step;
  logic signed [39:0] accumulator_i [2][LANES];
  logic signed [39:0] accumulator_q [2][LANES];
  logic        [23:0] correlation_i [2][LANES];
  logic        [23:0] correlation_q [2][LANES];
  logic signed [15:0] tap_i [2][LANES];
  logic signed [15:0] tap_q [2][LANES];
  logic signed [32:0] product_re [2][LANES];
  logic signed [32:0] product_im [2][LANES];
  logic        [15:0] tap_rounded_i [2];
  logic        [15:0] tap_rounded_q [2];

  assign estimate_select = solving && op_step;
  assign correlate_step  = correlating && op_step;
  assign accumulate_step = op_step_delay[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      che_est_datapath u_datapath (
        .clk              (pipeline_clk),
        .estimate_select  (estimate_select),
        .power_select     (power_issue),
        .sample_i         (lane_sample_i[antenna][lane]),
        .sample_q         (lane_sample_q[antenna][lane]),
        .coefficient_i    (broadcast_i[antenna]),
        .coefficient_q    (broadcast_q[antenna]),
        .borrow_a_i       (mul_a_i[lane*2+antenna]),
        .borrow_a_q       (mul_a_q[lane*2+antenna]),
        .borrow_b_i       (mul_b_i[lane*2+antenna]),
        .borrow_b_q       (mul_b_q[lane*2+antenna]),
        .product_re       (product_re[antenna][lane]),
        .product_im       (product_im[antenna][lane]),
        .accumulate_first (op_first_delay[3]),
        .accumulate_step  (accumulate_step),
        .accumulator_i    (accumulator_i[antenna][lane]),
        .accumulator_q    (accumulator_q[antenna][lane]),
        .tap_load         (tap_loading && (load_lane == 2'(lane))),
        .tap_next_i       (tap_rounded_i[antenna]),
        .tap_next_q       (tap_rounded_q[antenna]),
        .tap_i            (tap_i[antenna][lane]),
        .tap_q            (tap_q[antenna][lane]),
        .chip             (chip_copy[antenna]),
        .correlate_first  (op_first),
        .correlate_step   (correlate_step),
        .correlation_i    (correlation_i[antenna][lane]),
        .correlation_q    (correlation_q[antenna][lane])
      );

      assign mul_re[lane*2+antenna] = product_re[antenna][lane];
      assign mul_im[lane*2+antenna] = product_im[antenna][lane];
    end
  end

  // tap rounding, shared by the lanes of one antenna
  logic [39:0] round_value_i [2];
  logic [39:0] round_value_q [2];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      round_value_i[antenna] = accumulator_i[antenna][0];
      round_value_q[antenna] = accumulator_q[antenna][0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (round_lane == 2'(lane)) begin
          round_value_i[antenna] = accumulator_i[antenna][lane];
          round_value_q[antenna] = accumulator_q[antenna][lane];
        end
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_tap_round
    che_est_round #(
      .WIDTH     (40),
      .PRE_SHIFT (3)
    ) u_round_i (
      .clk    (pipeline_clk),
      .value  (round_value_i[antenna]),
      .amount (tap_shift),
      .result (tap_rounded_i[antenna])
    );

    che_est_round #(
      .WIDTH     (40),
      .PRE_SHIFT (3)
    ) u_round_q (
      .clk    (pipeline_clk),
      .value  (round_value_q[antenna]),
      .amount (tap_shift),
      .result (tap_rounded_q[antenna])
    );
  end

  // threshold on the tap power, which arrives on the imaginary product
  logic keep [2][LANES];

  always_ff @(posedge pipeline_clk) begin
    if (power_delay[3]) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          keep[antenna][lane] <= product_im[antenna][lane][31:0] >= threshold;
        end
      end
    end
  end

  // write data of the lane being written
  logic [47:0] correlation_word [2];
  logic [31:0] tap_word [2];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      correlation_word[antenna] = {correlation_q[antenna][0], correlation_i[antenna][0]};
      tap_word[antenna]         = keep[antenna][0] ? {tap_q[antenna][0], tap_i[antenna][0]} : 32'd0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (write_lane == 2'(lane)) begin
          correlation_word[antenna] = {correlation_q[antenna][lane], correlation_i[antenna][lane]};
          tap_word[antenna]         = keep[antenna][lane] ? {tap_q[antenna][lane], tap_i[antenna][lane]} : 32'd0;
        end
      end
    end
  end

  // memory requests, all zero when unused
  logic acc_reading;
  logic acc_writing;
  logic gsm_reading;
  logic out_writing;
  logic [6:0] sample_index;

  assign sample_index = batch_base[6:0] + position[6:0];
  assign acc_reading  = deconvolving && issuing;
  assign acc_writing  = correlating && write_valid;
  assign gsm_reading  = solving && gsm && issuing && (position[7:4] == 4'd0);
  assign out_writing  = solving && write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en    <= 1'b0;
      acc_en    <= 1'b0;
      acc_we    <= 1'b0;
      acc_addr  <= '0;
      acc_din0  <= '0;
      acc_din1  <= '0;
      gram_en   <= 1'b0;
      pinv_en   <= 1'b0;
      out_en    <= 1'b0;
      out_we    <= 1'b0;
      out_addr  <= '0;
      out_din0  <= '0;
      out_din1  <= '0;
    end else begin
      cap_en <= (correlating && issuing) || gsm_reading;

      acc_en   <= acc_reading || acc_writing;
      acc_we   <= acc_writing;
      acc_addr <= acc_reading ? {1'b0, sample_index} : (acc_writing ? write_tap : 8'd0);
      acc_din0 <= acc_writing ? correlation_word[0] : 48'd0;
      acc_din1 <= acc_writing ? correlation_word[1] : 48'd0;

      gram_en <= deconvolving && step_delay[1];
      pinv_en <= gsm_reading;

      out_en   <= out_writing;
      out_we   <= out_writing;
      out_addr <= out_writing ? write_tap : 8'd0;
      out_din0 <= out_writing ? tap_word[0] : 32'd0;
      out_din1 <= out_writing ? tap_word[1] : 32'd0;
    end
  end

  // addresses of the memories that keep their contents through a reset
  // A reset assertion takes only the enables low at once. The addresses clear on a clock edge,
  // so no address pin moves between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_addr  <= '0;
      gram_addr <= '0;
      pinv_addr <= '0;
    end else begin
      if (correlating && issuing) begin
        cap_addr <= {bank, offset + {1'b0, sample_index}};
      end else if (gsm_reading) begin
        cap_addr <= {bank, offset + 8'd7 + position};
      end else begin
        cap_addr <= '0;
      end

      gram_addr <= (deconvolving && step_delay[1]) ? {code_select, index_delay[1]} : 9'd0;
      pinv_addr <= gsm_reading ? {tsc, batch[1], position[3:0]} : 8'd0;
    end
  end

endmodule
