module che_est_round #(
  parameter int WIDTH     = 24,
  parameter int PRE_SHIFT = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       amount,
  output logic [15:0]      result
);

  // the appended zero makes bit 0 of the shifted word the rounding bit
  logic signed [WIDTH:0]   extended;
  logic signed [WIDTH:0]   scaled;
  logic signed [WIDTH:0]   shifted;
  logic        [WIDTH-1:0] quotient;
  logic                    above;
  logic                    below;

  assign extended = {value, 1'b0};
  assign scaled   = extended >>> PRE_SHIFT;
  assign shifted  = scaled >>> amount;
  assign quotient = shifted[WIDTH:1];

  // saturation flags
  assign above = !quotient[WIDTH-1] && ((|quotient[WIDTH-2:15]) || (&quotient[14:0]));
  assign below = quotient[WIDTH-1] && !(&quotient[WIDTH-2:15]);

  logic [15:0] low;
  logic        round_bit;
  logic        saturate_high;
  logic        saturate_low;

  always_ff @(posedge clk) begin
    low           <= quotient[15:0];
    round_bit     <= shifted[0];
    saturate_high <= above;
    saturate_low  <= below;
  end

  // the quotient is below 32767 here, so adding the rounding bit cannot wrap
  always_comb begin
    if (saturate_high) begin
      result = 16'h7fff;
    end else if (saturate_low) begin
      result = 16'h8000;
    end else begin
      result = low + {15'd0, round_bit};
    end
  end

endmodule
