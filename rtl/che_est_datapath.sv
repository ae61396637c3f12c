module che_est_datapath (
  input  logic               clk,

  input  logic               estimate_select,
  input  logic               power_select,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [15:0] coefficient_i,
  input  logic signed [15:0] coefficient_q,
  input  logic signed [15:0] borrow_a_i,
  input  logic signed [15:0] borrow_a_q,
  input  logic signed [15:0] borrow_b_i,
  input  logic signed [15:0] borrow_b_q,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im,

  input  logic               accumulate_first,
  input  logic               accumulate_step,
  output logic signed [39:0] accumulator_i,
  output logic signed [39:0] accumulator_q,

  input  logic               tap_load,
  input  logic signed [15:0] tap_next_i,
  input  logic signed [15:0] tap_next_q,
  output logic signed [15:0] tap_i,
  output logic signed [15:0] tap_q,

  input  logic [1:0]         chip,
  input  logic               correlate_first,
  input  logic               correlate_step,
  output logic [23:0]        correlation_i,
  output logic [23:0]        correlation_q
);

  // operands
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [15:0] operand_b_i;
  logic signed [15:0] operand_b_q;

  // the power a * swap(a) comes out on the imaginary part, so no operand is negated
  always_ff @(posedge clk) begin
    if (estimate_select) begin
      operand_a_i <= sample_i;
      operand_a_q <= sample_q;
      operand_b_i <= coefficient_i;
      operand_b_q <= coefficient_q;
    end else if (power_select) begin
      operand_a_i <= tap_i;
      operand_a_q <= tap_q;
      operand_b_i <= tap_q;
      operand_b_q <= tap_i;
    end else begin
      operand_a_i <= borrow_a_i;
      operand_a_q <= borrow_a_q;
      operand_b_i <= borrow_b_i;
      operand_b_q <= borrow_b_q;
    end
  end

  // partial products
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= operand_a_i * operand_b_i;
    product_qq <= operand_a_q * operand_b_q;
    product_iq <= operand_a_i * operand_b_q;
    product_qi <= operand_a_q * operand_b_i;
  end

  // complex product
  always_ff @(posedge clk) begin
    product_re <= product_ii - product_qq;
    product_im <= product_iq + product_qi;
  end

  // multiply-accumulate
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [39:0] term_i;
  logic signed [39:0] term_q;

  assign base_i = accumulate_first ? 40'sd0 : accumulator_i;
  assign base_q = accumulate_first ? 40'sd0 : accumulator_q;
  assign term_i = {{7{product_re[32]}}, product_re};
  assign term_q = {{7{product_im[32]}}, product_im};

  always_ff @(posedge clk) begin
    if (accumulate_step) begin
      accumulator_i <= base_i + term_i;
      accumulator_q <= base_q + term_q;
    end
  end

  // rounded tap
  always_ff @(posedge clk) begin
    if (tap_load) begin
      tap_i <= tap_next_i;
      tap_q <= tap_next_q;
    end
  end

  // correlation, sample times conj(j^chip)
  logic [15:0] source_i;
  logic [15:0] source_q;
  logic        negate_i;
  logic        negate_q;
  logic [23:0] addend_i;
  logic [23:0] addend_q;

  assign source_i = chip[0] ? sample_q : sample_i;
  assign source_q = chip[0] ? sample_i : sample_q;
  assign negate_i = chip[1];
  assign negate_q = chip[1] ^ chip[0];
  assign addend_i = {{8{source_i[15]}}, source_i} ^ {24{negate_i}};
  assign addend_q = {{8{source_q[15]}}, source_q} ^ {24{negate_q}};

  always_ff @(posedge clk) begin
    if (correlate_step) begin
      correlation_i <= (correlate_first ? 24'd0 : correlation_i) + addend_i + {23'd0, negate_i};
      correlation_q <= (correlate_first ? 24'd0 : correlation_q) + addend_q + {23'd0, negate_q};
    end
  end

endmodule
