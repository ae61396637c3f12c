module che_levinson (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  output logic             done,

  input  logic [1:0][39:0] lag_head_i,
  input  logic [1:0][39:0] lag_head_q,
  output logic [1:0]       lag_rotate,
  output logic [1:0]       lag_store,
  output logic [31:0]      lag_word,

  output logic             out_en,
  output logic             out_we,
  output logic [7:0]       out_addr,
  output logic [31:0]      out_din0,
  output logic [31:0]      out_din1,

  output logic [1:0][15:0] mul_a_i,
  output logic [1:0][15:0] mul_a_q,
  output logic [1:0][15:0] mul_b_i,
  output logic [1:0][15:0] mul_b_q,
  input  logic [1:0][32:0] product_re,
  input  logic [1:0][32:0] product_im
);

  // An order takes 24 steps. Multiplier 0 carries the serial chain En * X0 (step 2),
  // X0 * F (6), Ss * X1 (10 for I, 11 for Q), |k|^2 (16) and E * K2 (20), multiplier 1
  // the terms a(i) Rn(m-i) (0..2) and k conj(a(m-i)) (16..18). Each product is used
  // 3 steps later.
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
  logic       antenna;
  logic       zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      step    <= '0;
      order   <= '0;
      antenna <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= (state == WRITE) && (step == 5'd4);
      step <= step + 5'd1;
      case (state)
        IDLE: begin
          step <= '0;
          if (start) begin
            state   <= NORMALIZE;
            antenna <= 1'b0;
          end
        end
        NORMALIZE: begin
          if (step == 5'd9) begin
            state <= zero ? STORE : ORDER;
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
            step    <= '0;
            antenna <= 1'b1;
            state   <= antenna ? WRITE : NORMALIZE;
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
  // (step 1 takes R(0), then I and Q of R(1..4) in turn, the ring turns after each lag)
  logic [39:0] head_i;
  logic [39:0] head_q;
  logic [5:0]  top_bit;
  logic [5:0]  scale;
  logic [7:0]  exponent;
  logic [53:0] scaled;
  logic [15:0] normal;

  assign head_i = lag_head_i[antenna];
  assign head_q = lag_head_q[antenna];
  assign scaled = {(step[0] && (step != 5'd1)) ? head_q : head_i, 14'd0};
  assign normal = 16'(scaled >> scale);

  always_comb begin
    top_bit = '0;
    for (int b = 0; b < 39; b++) begin
      if (head_i[b]) begin
        top_bit = 6'(b);
      end
    end
  end

  // state of the recursion, Rn(1..4) and a(1..4) at index 0..3
  logic [14:0] power;
  logic [15:0] rn_i [4];
  logic [15:0] rn_q [4];
  logic [15:0] a_i [4];
  logic [15:0] a_q [4];
  logic [34:0] sum_i;
  logic [34:0] sum_q;
  logic [12:0] k_square;

  logic        in_order;
  logic        sum_issue;
  logic        sum_add;
  logic        update_issue;
  logic        update_add;
  logic [1:0]  order_index;
  logic [1:0]  lag_index;
  logic [1:0]  partner_index;
  logic [1:0]  add_index;
  logic [15:0] k_i;
  logic [15:0] k_q;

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
  assign k_i = a_i[order_index];
  assign k_q = a_q[order_index];

  // reciprocal of E
  logic [3:0]  recip_shift;
  logic [14:0] recip_normalized;
  logic [14:0] recip_seed;
  logic [15:0] recip_correction;
  logic [14:0] recip_inverse;

  che_reciprocal u_reciprocal (
    .clk             (pipeline_clk),
    .power           (power),
    .normalize       (in_order && (step == 5'd0)),
    .seed_load       (in_order && (step == 5'd1)),
    .correction_load (in_order && (step == 5'd5)),
    .inverse_load    (in_order && (step == 5'd9)),
    .product         (product_re[0][29:14]),
    .shift           (recip_shift),
    .normalized      (recip_normalized),
    .seed            (recip_seed),
    .correction      (recip_correction),
    .inverse         (recip_inverse)
  );

  // Ss = sat16(S >>> 12)
  logic [15:0] ss_i;
  logic [15:0] ss_q;

  assign ss_i = saturate({{12{sum_i[34]}}, sum_i[34:12]});
  assign ss_q = saturate({{12{sum_q[34]}}, sum_q[34:12]});

  // k = sat16(-((Ss * X1) >>> (17 - q))), I and Q come one step apart and wait in S
  logic [4:0]  k_shift;
  logic [34:0] quotient;

  assign k_shift  = 5'd17 - {1'b0, recip_shift};
  assign quotient = 35'($signed(product_re[0]) >>> k_shift);

  // coefficient update a(i) + (k conj(a(m-i)) >>> 12), the product comes with re and im exchanged
  logic [15:0] update_i;
  logic [15:0] update_q;

  always_comb begin
    logic [34:0] total_i;
    logic [34:0] total_q;

    total_i  = {{19{a_i[add_index][15]}}, a_i[add_index]} + 35'($signed(product_im[1][32:12]));
    total_q  = {{19{a_q[add_index][15]}}, a_q[add_index]} + 35'($signed(product_re[1][32:12]));
    update_i = saturate(total_i);
    update_q = saturate(total_q);
  end

  // E = max(1, E - ((E * K2) >>> 12))
  logic [15:0] power_next;

  assign power_next = {1'b0, power} - {1'b0, product_re[0][26:12]};

  always_ff @(posedge pipeline_clk) begin
    case (state)
      NORMALIZE: begin
        if (step == 5'd0) begin
          scale    <= top_bit;
          exponent <= 8'(top_bit) - 8'd14;
          zero     <= (head_i == 40'd0);
          for (int i = 0; i < 4; i++) begin
            a_i[i] <= '0;
            a_q[i] <= '0;
          end
        end else if (step == 5'd1) begin
          power <= normal[14:0];
        end else if (step[0]) begin
          rn_q[2'((step >> 1) - 5'd1)] <= normal;
        end else begin
          rn_i[2'((step >> 1) - 5'd1)] <= normal;
        end
      end
      ORDER: begin
        if (step == 5'd0) begin
          sum_i <= {{7{rn_i[order_index][15]}}, rn_i[order_index], 12'd0};
          sum_q <= {{7{rn_q[order_index][15]}}, rn_q[order_index], 12'd0};
        end else if (sum_add) begin
          sum_i <= sum_i + {{2{product_re[1][32]}}, product_re[1]};
          sum_q <= sum_q + {{2{product_im[1][32]}}, product_im[1]};
        end else if (step == 5'd13) begin
          sum_i <= quotient;
        end else if (step == 5'd14) begin
          sum_q <= quotient;
        end
        if (step == 5'd15) begin
          a_i[order_index] <= saturate(35'd0 - sum_i);
          a_q[order_index] <= saturate(35'd0 - sum_q);
        end
        if (update_add) begin
          a_i[add_index] <= update_i;
          a_q[add_index] <= update_q;
        end
        if (step == 5'd19) begin
          k_square <= (product_im[0][32:12] > 21'd4096) ? 13'd4096 : product_im[0][24:12];
        end
        if (step == LAST_STEP) begin
          power <= (power_next == 16'd0) ? 15'd1 : power_next[14:0];
        end
      end
      default: begin
      end
    endcase
  end

  // multiplier operands
  always_comb begin
    mul_a_i = '0;
    mul_a_q = '0;
    mul_b_i = '0;
    mul_b_q = '0;
    if (in_order) begin
      case (step)
        5'd2: begin
          mul_a_i[0] = {1'b0, recip_normalized};
          mul_b_i[0] = {1'b0, recip_seed};
        end
        5'd6: begin
          mul_a_i[0] = {1'b0, recip_seed};
          mul_b_i[0] = recip_correction;
        end
        5'd10: begin
          mul_a_i[0] = ss_i;
          mul_b_i[0] = {1'b0, recip_inverse};
        end
        5'd11: begin
          mul_a_i[0] = ss_q;
          mul_b_i[0] = {1'b0, recip_inverse};
        end
        5'd16: begin
          mul_a_i[0] = k_i;
          mul_a_q[0] = k_q;
          mul_b_i[0] = k_q;
          mul_b_q[0] = k_i;
        end
        5'd20: begin
          mul_a_i[0] = {1'b0, power};
          mul_b_i[0] = {3'd0, k_square};
        end
        default: begin
        end
      endcase
      if (sum_issue) begin
        mul_a_i[1] = a_i[step[1:0]];
        mul_a_q[1] = a_q[step[1:0]];
        mul_b_i[1] = rn_i[lag_index];
        mul_b_q[1] = rn_q[lag_index];
      end
      if (update_issue) begin
        mul_a_i[1] = a_i[partner_index];
        mul_a_q[1] = a_q[partner_index];
        mul_b_i[1] = k_q;
        mul_b_q[1] = k_i;
      end
    end
  end

  // result words into the lag ring of the antenna, then both rings out to OUT[128..132]
  always_comb begin
    lag_word = '0;
    if ((state == STORE) && !zero) begin
      if (step == 5'd4) begin
        lag_word = {exponent, 8'h00, 1'b0, power};
      end else begin
        lag_word = {a_q[step[1:0]], a_i[step[1:0]]};
      end
    end
  end

  always_comb begin
    lag_rotate = '0;
    lag_store  = '0;
    if ((state == NORMALIZE) && step[0]) begin
      lag_rotate[antenna] = 1'b1;
    end
    if (state == STORE) begin
      lag_store[antenna] = 1'b1;
    end
    if (state == WRITE) begin
      lag_rotate = 2'b11;
    end
  end

  assign out_en   = (state == WRITE);
  assign out_we   = (state == WRITE);
  assign out_addr = (state == WRITE) ? {5'b10000, step[2:0]} : 8'd0;
  assign out_din0 = (state == WRITE) ? lag_head_i[0][31:0] : 32'd0;
  assign out_din1 = (state == WRITE) ? lag_head_i[1][31:0] : 32'd0;

endmodule
