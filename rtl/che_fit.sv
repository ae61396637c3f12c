module che_fit #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic                     mode,
  input  logic [2:0]               tsc,
  input  logic [7:0]               offset,
  input  logic [255:0]             chips,
  input  logic                     bank,
  output logic                     busy,
  output logic                     samples_done,
  output logic                     done,

  output logic                     cap_en,
  output logic [8:0]               cap_addr,
  input  logic [31:0]              cap_dout0,
  input  logic [31:0]              cap_dout1,

  output logic                     out_en,
  output logic                     out_we,
  output logic [7:0]               out_addr,
  output logic [31:0]              out_din0,
  output logic [31:0]              out_din1,
  input  logic [31:0]              out_dout0,
  input  logic [31:0]              out_dout1,

  output logic                     mul_borrow,
  output logic [LANES*2-1:0][15:0] mul_a_i,
  output logic [LANES*2-1:0][15:0] mul_a_q,
  output logic [LANES*2-1:0][15:0] mul_b_i,
  output logic [LANES*2-1:0][15:0] mul_b_q,
  // only the products of lanes 0 and 1 are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*2-1:0][32:0] mul_re,
  input  logic [LANES*2-1:0][32:0] mul_im
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic residual_done;
  logic levinson_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (levinson_done) begin
      busy <= 1'b0;
    end
  end

  assign mul_borrow = busy;
  assign done       = levinson_done;

  // the fit takes both multipliers of each antenna in lanes 0 and 1
  if (LANES < 2) begin : g_lanes
    $error("che_fit needs LANES >= 2, not %0d", LANES);
  end

  // products come from the lane registers, three cycles after the operands,
  // at index lane * 2 + antenna
  logic [3:0][32:0] product_re;
  logic [3:0][32:0] product_im;

  assign product_re = mul_re[3:0];
  assign product_im = mul_im[3:0];

  // units
  logic [1:0][15:0] residual_a_i;
  logic [1:0][15:0] residual_a_q;
  logic [1:0][15:0] residual_b_i;
  logic [1:0][15:0] residual_b_q;
  logic [3:0][15:0] levinson_a_i;
  logic [3:0][15:0] levinson_a_q;
  logic [3:0][15:0] levinson_b_i;
  logic [3:0][15:0] levinson_b_q;
  logic             residual_out_en;
  logic [7:0]       residual_out_addr;
  logic             levinson_out_en;
  logic [7:0]       levinson_out_addr;
  logic             lag_rotate;
  logic             lag_store;
  logic [1:0][31:0] lag_word;
  logic [1:0][39:0] lag_head_i;
  logic [1:0][39:0] lag_head_q;

  che_residual u_residual (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .mode         (mode),
    .tsc          (tsc),
    .offset       (offset),
    .chips        (chips),
    .bank         (bank),
    .samples_done (samples_done),
    .done         (residual_done),
    .cap_en       (cap_en),
    .cap_addr     (cap_addr),
    .cap_dout0    (cap_dout0),
    .cap_dout1    (cap_dout1),
    .out_en       (residual_out_en),
    .out_addr     (residual_out_addr),
    .out_dout0    (out_dout0),
    .out_dout1    (out_dout1),
    .mul_a_i      (residual_a_i),
    .mul_a_q      (residual_a_q),
    .mul_b_i      (residual_b_i),
    .mul_b_q      (residual_b_q),
    .product_re   (product_re[1:0]),
    .product_im   (product_im[1:0]),
    .lag_rotate   (lag_rotate),
    .lag_store    (lag_store),
    .lag_word     (lag_word),
    .lag_head_i   (lag_head_i),
    .lag_head_q   (lag_head_q)
  );

  che_levinson u_levinson (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (residual_done),
    .done       (levinson_done),
    .lag_head_i (lag_head_i),
    .lag_head_q (lag_head_q),
    .lag_rotate (lag_rotate),
    .lag_store  (lag_store),
    .lag_word   (lag_word),
    .out_en     (levinson_out_en),
    .out_we     (out_we),
    .out_addr   (levinson_out_addr),
    .out_din0   (out_din0),
    .out_din1   (out_din1),
    .mul_a_i    (levinson_a_i),
    .mul_a_q    (levinson_a_q),
    .mul_b_i    (levinson_b_i),
    .mul_b_q    (levinson_b_q),
    .product_re (product_re),
    .product_im (product_im)
  );

  // idle requests are zero, so the two units share the ports by OR
  assign out_en   = residual_out_en | levinson_out_en;
  assign out_addr = residual_out_addr | levinson_out_addr;

  always_comb begin
    mul_a_i      = '0;
    mul_a_q      = '0;
    mul_b_i      = '0;
    mul_b_q      = '0;
    mul_a_i[3:0] = {32'd0, residual_a_i} | levinson_a_i;
    mul_a_q[3:0] = {32'd0, residual_a_q} | levinson_a_q;
    mul_b_i[3:0] = {32'd0, residual_b_i} | levinson_b_i;
    mul_b_q[3:0] = {32'd0, residual_b_q} | levinson_b_q;
  end

  // fit deadline
  // The lags of both antennas are complete at residual_done, and OUT[128..132] of both are
  // written with one enable and address, so one count covers both. Only the assertion reads
  // the count, so synthesis removes it. The count reaches the limit only while the write
  // is still due, and the write must come in that cycle at the latest.
  localparam int FIT_LIMIT = 120;

  logic       fit_last_write;
  logic [7:0] fit_cycles;

  assign fit_last_write = levinson_out_en && out_we && (levinson_out_addr == 8'd132);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_cycles <= '0;
    end else if (residual_done) begin
      fit_cycles <= 8'd1;
    end else if (fit_last_write) begin
      fit_cycles <= '0;
    end else if (fit_cycles != 8'd0) begin
      fit_cycles <= fit_cycles + 8'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (fit_cycles == 8'(FIT_LIMIT)) |-> fit_last_write)
    else $error("OUT[132] of antennas 0 and 1 not written within %0d cycles of the last lag", FIT_LIMIT);

endmodule
