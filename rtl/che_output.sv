module che_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        mode,
  output logic        record_sent,
  output logic        out_en0,
  output logic        out_en1,
  output logic [7:0]  out_addr,
  input  logic [31:0] out_dout0,
  input  logic [31:0] out_dout1,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam logic [7:0] LAST_ADDR = 8'd132;
  localparam logic [7:0] GSM_LAST_TAP = 8'd7;
  localparam logic [7:0] GSM_FIRST_FIT = 8'd128;

  logic        run;
  logic        gsm;
  logic        antenna;
  logic [7:0]  address;
  logic        last_word;
  logic        issue;
  logic        read_pending;
  logic        read_antenna;
  logic        read_last;
  logic        word_ready;
  logic        word_antenna;
  logic        word_last;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        take;
  logic        word_clk;

  // one word is read ahead while the previous one waits on the stream
  assign take = ~m_axis_tvalid | m_axis_tready;
  assign issue = run & ~read_pending & (~word_ready | ~m_axis_tvalid);
  assign last_word = antenna & (address == LAST_ADDR);

  assign out_en0 = issue & ~antenna;
  assign out_en1 = issue & antenna;
  assign out_addr = issue ? address : 8'd0;

  // read order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      gsm <= 1'b0;
      antenna <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      run <= 1'b1;
      gsm <= mode;
      antenna <= 1'b0;
      address <= 8'd0;
    end else if (issue) begin
      if (address == LAST_ADDR) begin
        run <= ~antenna;
        antenna <= 1'b1;
        address <= 8'd0;
      end else if (gsm && address == GSM_LAST_TAP) begin
        address <= GSM_FIRST_FIT;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_antenna <= 1'b0;
      read_last <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      read_pending <= issue;
      read_antenna <= antenna;
      read_last <= last_word;
      word_ready <= read_pending | (word_ready & ~take);
    end
  end

  // read data
  che_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= 32'd0;
      word1 <= 32'd0;
      word_antenna <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word0 <= out_dout0;
      word1 <= out_dout1;
      word_antenna <= read_antenna;
      word_last <= read_last;
    end
  end

  // stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (take) begin
      m_axis_tvalid <= word_ready;
      if (word_ready) begin
        m_axis_tdata <= word_antenna ? word1 : word0;
        m_axis_tlast <= word_last;
      end
    end
  end

  assign record_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast;

endmodule
