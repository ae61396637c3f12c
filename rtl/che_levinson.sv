module che_levinson (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  output logic             done,

  input  logic [1:0][39:0] lag_head_i,
  input  logic [1:0][39:0] lag_head_q,
  output logic             lag_rotate,
  output logic             lag_store,
  output logic [1:0][31:0] lag_word,

  output logic             out_en,
  output logic             out_we,
  output logic [7:0]       out_addr,
  output logic [31:0]      out_din0,
  output logic [31:0]      out_din1,

  output logic [3:0][15:0] mul_a_i,
  output logic [3:0][15:0] mul_a_q,
  output logic [3:0][15:0] mul_b_i,
  output logic [3:0][15:0] mul_b_q,
  input  logic [3:0][32:0] product_re,
  input  logic [3:0][32:0] product_im
);

  // Both antennas run the same steps, each on the two multipliers of its own channel.
  // An order takes 24 steps. Lane 0 (multiplier a) carries the serial chain En * X0
  // (step 2), X0 * F (6), Ss * X1 (10 for I, 11 for Q), |k|^2 (16) and E * K2 (20),
  // lane 1 (multiplier 2 + a) the terms a(i) Rn(m-i) (0..2) and k conj(a(m-i)) (16..18).
  // Each product is used 3 steps later.
  localparam logic [4:0] LAST_STEP = 5'd23;

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    ORDER,
    STORE,
    WRITE
  } state_t;

  function automatic logic [15:0] saturate(input logic [34:0] value);
    if (value[34] && !(&value[33:15])) begin
      return 16'h8000;
    end
    if (!value[34] && (|value[33:15])) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  // sequence
  state_t     state;
  logic [4:0] step;
  logic [2:0] order;
  logic [1:0] zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      order <= '0;
      done  <= 1'b0;
    end else begin
      done <= (state == WRITE) && (step == 5'd4);
      step <= step + 5'd1;
      case (state)
        IDLE: begin
          step <= '0;
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (step == 5'd9) begin
            state <= (&zero) ? STORE : ORDER;
            step  <= '0;
            order <= 3'd1;
          end
        end
        ORDER: begin
          if (step == LAST_STEP) begin
            step <= '0;
            if (order == 3'd4) begin
              state <= STORE;
            end else begin
              order <= order + 3'd1;
            end
          end
        end
        STORE: begin
          if (step == 5'd4) begin
            step  <= '0;
            state <= WRITE;
          end
        end
        WRITE: begin
          if (step == 5'd4) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pipeline clock
  logic pipeline_clk;

  che_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || (state != IDLE)),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Rn(l) = R(l) >>> z is taken as bits scale+15..scale of R(l) * 2^14, with scale = z + 14
  // the index of the top bit of R(0)
  // (step 1 takes R(0), then I and Q of R(1..4) in turn, both rings turn after each lag)
  logic [5:0]  top_bit [2];
  logic [5:0]  scale [2];
  logic [7:0]  exponent [2];
  logic [15:0] normal [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [53:0] scaled;

      top_bit[a] = '0;
      for (int b = 0; b < 39; b++) begin
        if (lag_head_i[a][b]) begin
          top_bit[a] = 6'(b);
        end
      end
      scaled    = {(step[0] && (step != 5'd1)) ? lag_head_q[a] : lag_head_i[a], 14'd0};
      normal[a] = 16'(scaled >> scale[a]);
    end
  end

  // state of the recursion, Rn(1..4) and a(1..4) at index 0..3
  logic [14:0] power [2];
  logic [15:0] rn_i [2][4];
  logic [15:0] rn_q [2][4];
  logic [15:0] a_i [2][4];
  logic [15:0] a_q [2][4];
  logic [34:0] sum_i [2];
  logic [34:0] sum_q [2];
  logic [12:0] k_square [2];

  logic        in_order;
  logic        sum_issue;
  logic        sum_add;
  logic        update_issue;
  logic        update_add;
  logic [1:0]  order_index;
  logic [1:0]  lag_index;
  logic [1:0]  partner_index;
  logic [1:0]  add_index;
  logic [15:0] k_i [2];
  logic [15:0] k_q [2];

  assign in_order      = (state == ORDER);
  assign sum_issue     = in_order && (step + 5'd1 < {2'd0, order});
  assign sum_add       = in_order && (step >= 5'd3) && (step < {2'd0, order} + 5'd2);
  assign update_issue  = in_order && (step >= 5'd16) && (step < {2'd0, order} + 5'd15);
  assign update_add    = in_order && (step >= 5'd19) && (step < {2'd0, order} + 5'd18);
  assign order_index   = 2'(order - 3'd1);
  assign lag_index     = 2'({2'd0, order} - step - 5'd2);
  assign partner_index = 2'({2'd0, order} + 5'd14 - step);
  assign add_index     = 2'(step - 5'd19);

  // k is kept in a(m) from step 15 on
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      k_i[a] = a_i[a][order_index];
      k_q[a] = a_q[a][order_index];
    end
  end

  // reciprocal of E
  logic [3:0]  recip_shift [2];
  logic [14:0] recip_normalized [2];
  logic [14:0] recip_seed [2];
  logic [15:0] recip_correction [2];
  logic [14:0] recip_inverse [2];

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    che_reciprocal u_reciprocal (
      .clk             (pipeline_clk),
      .power           (power[a]),
      .normalize       (in_order && (step == 5'd0)),
      .seed_load       (in_order && (step == 5'd1)),
      .correction_load (in_order && (step == 5'd5)),
      .inverse_load    (in_order && (step == 5'd9)),
      .product         (product_re[a][29:14]),
      .shift           (recip_shift[a]),
      .normalized      (recip_normalized[a]),
      .seed            (recip_seed[a]),
      .correction      (recip_correction[a]),
      .inverse         (recip_inverse[a])
    );
  end

  // Ss = sat16(S >>> 12)
  logic [15:0] ss_i [2];
  logic [15:0] ss_q [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      ss_i[a] = saturate({{12{sum_i[a][34]}}, sum_i[a][34:12]});
      ss_q[a] = saturate({{12{sum_q[a][34]}}, sum_q[a][34:12]});
    end
  end

  // k = sat16(-((Ss * X1) >>> (17 - q))), I and Q come one step apart and wait in S
  logic [4:0]  k_shift [2];
  logic [34:0] quotient [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      k_shift[a]  = 5'd17 - {1'b0, recip_shift[a]};
      quotient[a] = 35'($signed(product_re[a]) >>> k_shift[a]);
    end
  end

  // coefficient update a(i) + (k conj(a(m-i)) >>> 12), the product comes with re and im exchanged
  logic [15:0] update_i [2];
  logic [15:0] update_q [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [34:0] total_i;
      logic [34:0] total_q;

      total_i     = {{19{a_i[a][add_index][15]}}, a_i[a][add_index]} + 35'($signed(product_im[2+a][32:12]));
      total_q     = {{19{a_q[a][add_index][15]}}, a_q[a][add_index]} + 35'($signed(product_re[2+a][32:12]));
      update_i[a] = saturate(total_i);
      update_q[a] = saturate(total_q);
    end
  end

  // E = max(1, E - ((E * K2) >>> 12))
  logic [15:0] power_next [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      power_next[a] = {1'b0, power[a]} - {1'b0, product_re[a][26:12]};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int a = 0; a < 2; a++) begin
      case (state)
        NORMALIZE: begin
          if (step == 5'd0) begin
            scale[a]    <= top_bit[a];
            exponent[a] <= 8'(top_bit[a]) - 8'd14;
            zero[a]     <= (lag_head_i[a] == 40'd0);
            for (int i = 0; i < 4; i++) begin
              a_i[a][i] <= '0;
              a_q[a][i] <= '0;
            end
          end else if (step == 5'd1) begin
            power[a] <= normal[a][14:0];
          end else if (step[0]) begin
            rn_q[a][2'((step >> 1) - 5'd1)] <= normal[a];
          end else begin
            rn_i[a][2'((step >> 1) - 5'd1)] <= normal[a];
          end
        end
        ORDER: begin
          if (step == 5'd0) begin
            sum_i[a] <= {{7{rn_i[a][order_index][15]}}, rn_i[a][order_index], 12'd0};
            sum_q[a] <= {{7{rn_q[a][order_index][15]}}, rn_q[a][order_index], 12'd0};
          end else if (sum_add) begin
            sum_i[a] <= sum_i[a] + {{2{product_re[2+a][32]}}, product_re[2+a]};
            sum_q[a] <= sum_q[a] + {{2{product_im[2+a][32]}}, product_im[2+a]};
          end else if (step == 5'd13) begin
            sum_i[a] <= quotient[a];
          end else if (step == 5'd14) begin
            sum_q[a] <= quotient[a];
          end
          if (step == 5'd15) begin
            a_i[a][order_index] <= saturate(35'd0 - sum_i[a]);
            a_q[a][order_index] <= saturate(35'd0 - sum_q[a]);
          end
          if (update_add) begin
            a_i[a][add_index] <= update_i[a];
            a_q[a][add_index] <= update_q[a];
          end
          if (step == 5'd19) begin
            k_square[a] <= (product_im[a][32:12] > 21'd4096) ? 13'd4096 : product_im[a][24:12];
          end
          if (step == LAST_STEP) begin
            power[a] <= (power_next[a] == 16'd0) ? 15'd1 : power_next[a][14:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // multiplier operands
  always_comb begin
    mul_a_i = '0;
    mul_a_q = '0;
    mul_b_i = '0;
    mul_b_q = '0;
    for (int a = 0; a < 2; a++) begin
      if (in_order) begin
        case (step)
          5'd2: begin
            mul_a_i[a] = {1'b0, recip_normalized[a]};
            mul_b_i[a] = {1'b0, recip_seed[a]};
          end
          5'd6: begin
            mul_a_i[a] = {1'b0, recip_seed[a]};
            mul_b_i[a] = recip_correction[a];
          end
          5'd10: begin
            mul_a_i[a] = ss_i[a];
            mul_b_i[a] = {1'b0, recip_inverse[a]};
          end
          5'd11: begin
            mul_a_i[a] = ss_q[a];
            mul_b_i[a] = {1'b0, recip_inverse[a]};
          end
          5'd16: begin
            mul_a_i[a] = k_i[a];
            mul_a_q[a] = k_q[a];
            mul_b_i[a] = k_q[a];
            mul_b_q[a] = k_i[a];
          end
          5'd20: begin
            mul_a_i[a] = {1'b0, power[a]};
            mul_b_i[a] = {3'd0, k_square[a]};
          end
          default: begin
          end
        endcase
        if (sum_issue) begin
          mul_a_i[2+a] = a_i[a][step[1:0]];
          mul_a_q[2+a] = a_q[a][step[1:0]];
          mul_b_i[2+a] = rn_i[a][lag_index];
          mul_b_q[2+a] = rn_q[a][lag_index];
        end
        if (update_issue) begin
          mul_a_i[2+a] = a_i[a][partner_index];
          mul_a_q[2+a] = a_q[a][partner_index];
          mul_b_i[2+a] = k_q[a];
          mul_b_q[2+a] = k_i[a];
        end
      end
    end
  end

  // result words into both lag rings, zero for an antenna whose R(0) is 0, then out to OUT[128..132]
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      lag_word[a] = '0;
      if ((state == STORE) && !zero[a]) begin
        if (step == 5'd4) begin
          lag_word[a] = {exponent[a], 8'h00, 1'b0, power[a]};
        end else begin
          lag_word[a] = {a_q[a][step[1:0]], a_i[a][step[1:0]]};
        end
      end
    end
  end

  assign lag_rotate = ((state == NORMALIZE) && step[0]) || (state == WRITE);
  assign lag_store  = (state == STORE);

  assign out_en   = (state == WRITE);
  assign out_we   = (state == WRITE);
  assign out_addr = (state == WRITE) ? {5'b10000, step[2:0]} : 8'd0;
  assign out_din0 = (state == WRITE) ? lag_head_i[0][31:0] : 32'd0;
  assign out_din1 = (state == WRITE) ? lag_head_i[1][31:0] : 32'd0;

endmodule
