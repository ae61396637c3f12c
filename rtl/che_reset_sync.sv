module che_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] reset_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  // test mode passes the reset pin straight to the flops for scan
  assign rst_sync_n = test_mode ? rst_n : reset_stage[1];

endmodule
