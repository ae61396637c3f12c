module che_reciprocal (
  input  logic        clk,
  input  logic [14:0] power,
  input  logic        normalize,
  input  logic        seed_load,
  input  logic        correction_load,
  input  logic        inverse_load,
  input  logic [15:0] product,
  output logic [3:0]  shift,
  output logic [14:0] normalized,
  output logic [14:0] seed,
  output logic [15:0] correction,
  output logic [14:0] inverse
);

  // normalize to [2^14, 2^15)
  logic [3:0] zeros;

  always_comb begin
    zeros = 4'd14;
    for (int b = 0; b < 15; b++) begin
      if (power[b]) begin
        zeros = 4'(14 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (normalize) begin
      shift      <= zeros;
      normalized <= power << zeros;
    end
  end

  // seed(t) = min(32767, floor(2^29 / (2^14 + 512 t + 256) + 1/2))
  logic [14:0] table_value;

  always_comb begin
    case (normalized[13:9])
      5'd0:   table_value = 15'd32264;
      5'd1:   table_value = 15'd31301;
      5'd2:   table_value = 15'd30394;
      5'd3:   table_value = 15'd29537;
      5'd4:   table_value = 15'd28728;
      5'd5:   table_value = 15'd27962;
      5'd6:   table_value = 15'd27236;
      5'd7:   table_value = 15'd26546;
      5'd8:   table_value = 15'd25891;
      5'd9:   table_value = 15'd25267;
      5'd10:  table_value = 15'd24672;
      5'd11:  table_value = 15'd24105;
      5'd12:  table_value = 15'd23564;
      5'd13:  table_value = 15'd23046;
      5'd14:  table_value = 15'd22550;
      5'd15:  table_value = 15'd22075;
      5'd16:  table_value = 15'd21620;
      5'd17:  table_value = 15'd21183;
      5'd18:  table_value = 15'd20764;
      5'd19:  table_value = 15'd20361;
      5'd20:  table_value = 15'd19973;
      5'd21:  table_value = 15'd19600;
      5'd22:  table_value = 15'd19240;
      5'd23:  table_value = 15'd18893;
      5'd24:  table_value = 15'd18559;
      5'd25:  table_value = 15'd18236;
      5'd26:  table_value = 15'd17924;
      5'd27:  table_value = 15'd17623;
      5'd28:  table_value = 15'd17332;
      5'd29:  table_value = 15'd17050;
      5'd30:  table_value = 15'd16777;
      5'd31:  table_value = 15'd16513;
    endcase
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed <= table_value;
    end
  end

  // one Newton-Raphson step, product holds bits 29..14 of P = En * X0, then of X0 * F
  always_ff @(posedge clk) begin
    if (correction_load) begin
      correction <= 16'h8000 - {1'b0, product[15:1]};
    end
    if (inverse_load) begin
      inverse <= product[15] ? 15'h7fff : product[14:0];
    end
  end

endmodule
