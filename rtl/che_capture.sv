module che_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tuser,
  output logic [1:0]      window_req,
  output logic [1:0][8:0] window_len,
  output logic [1:0][1:0] window_seq,
  output logic            capture_active,
  input  logic [1:0]      bank_busy,
  input  logic [1:0]      bank_ack,
  input  logic            core_ready,
  output logic            cap_en,
  output logic [8:0]      cap_addr,
  output logic [31:0]     cap_din0,
  output logic [31:0]     cap_din1
);

  logic [1:0] busy_seen;
  logic [1:0] ack_seen;
  logic       core_seen;
  logic       write_bank;
  logic [8:0] beat_count;
  logic [1:0] next_seq;
  logic       prefer_bank;
  logic [1:0] bank_free;
  logic       new_bank;
  logic       bank;
  logic [8:0] count;
  logic [8:0] count_next;
  logic       beat;
  logic       open;
  logic       take;
  logic       close;

  // core levels, read as owned from reset until the real values arrive
  // They choose the bank of an opening beat, so they reset on a clock edge.
  che_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b1111),
    .SYNC_RESET  (1'b1)
  ) u_bank_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bank_busy, bank_ack}),
    .q     ({busy_seen, ack_seen})
  );

  che_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_seen)
  );

  // bank choice
  assign bank_free = ~window_req & ~ack_seen & ~busy_seen;
  assign new_bank = bank_free[prefer_bank] ? prefer_bank : ~prefer_bank;
  assign bank = capture_active ? write_bank : new_bank;

  // beat acceptance
  assign s_axis_tready = core_seen & (capture_active | (|bank_free));
  assign beat = s_axis_tvalid & s_axis_tready;
  assign open = beat & ~capture_active & s_axis_tuser;
  assign take = open | (beat & capture_active);
  assign close = take & s_axis_tlast;

  assign count = capture_active ? beat_count : 9'd0;
  assign count_next = (count == 9'd257) ? count : count + 9'd1;

  // capture memory write
  assign cap_en = take & ~count[8];
  assign cap_addr = {bank, count[7:0]};
  assign cap_din0 = s_axis_tdata[31:0];
  assign cap_din1 = s_axis_tdata[63:32];

  // window state
  // It drives the memory address and the length check of the enable, so a reset clears it on a
  // clock edge and never moves those pins between edges. core_seen takes s_axis_tready and the
  // enable low at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      beat_count <= 9'd0;
      next_seq <= 2'd0;
      prefer_bank <= 1'b0;
    end else begin
      if (open) begin
        write_bank <= new_bank;
      end
      if (take) begin
        beat_count <= count_next;
      end
      if (close) begin
        next_seq <= next_seq + 2'd1;
        prefer_bank <= ~bank;
      end
    end
  end

  // hand-off registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
    end else if (close) begin
      capture_active <= 1'b0;
    end else if (open) begin
      capture_active <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_req[b] <= 1'b0;
        window_len[b] <= 9'd0;
        window_seq[b] <= 2'd0;
      end else if (close && bank == b) begin
        window_req[b] <= 1'b1;
        window_len[b] <= count_next;
        window_seq[b] <= next_seq;
      end else if (ack_seen[b]) begin
        window_req[b] <= 1'b0;
      end
    end
  end

endmodule
