module che_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_stage <= {STAGES{RESET_VALUE}};
      end else begin
        sync_stage <= {sync_stage[STAGES-2:0], d};
      end
    end
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage <= {STAGES{RESET_VALUE}};
      end else begin
        sync_stage <= {sync_stage[STAGES-2:0], d};
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
