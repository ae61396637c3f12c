module che #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        irq,
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [12:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                     core_rst_sync_n;
  logic                     axil_rst_sync_n;
  logic                     dfe_rst_sync_n;

  logic [1:0]               window_req;
  logic [1:0][8:0]          window_len;
  logic [1:0][1:0]          window_seq;
  logic                     capture_active;
  logic [1:0]               bank_busy;
  logic [1:0]               bank_ack;
  logic                     core_ready;

  logic                     cap_a_en;
  logic [8:0]               cap_a_addr;
  logic [31:0]              cap_a_din0;
  logic [31:0]              cap_a_din1;
  logic                     cap_b_en;
  logic [8:0]               cap_b_addr;
  logic [31:0]              cap_b_dout0;
  logic [31:0]              cap_b_dout1;

  logic                     ctrl_enable;
  logic                     start_req;
  logic                     start_ack;
  logic                     cfg_mode;
  logic [2:0]               cfg_tsc;
  logic [1:0]               cfg_code_select;
  logic [7:0]               cfg_offset;
  logic [3:0]               cfg_shift;
  logic [31:0]              cfg_threshold;
  logic [255:0]             cfg_chips;
  logic                     status_busy;
  logic                     status_record_pending;
  logic                     event_record;
  logic                     event_drop_short;
  logic                     event_drop_long;
  logic                     event_drop_cut;
  logic                     event_stall;
  logic                     event_slot_cycles;
  logic [15:0]              slot_cycles;

  logic                     access_valid;
  logic                     access_write;
  logic [12:2]              access_addr;
  logic [31:0]              access_wdata;
  logic [3:0]               access_wstrb;
  logic                     access_done;
  logic                     access_error;
  logic [31:0]              access_rdata;

  logic                     mem_req;
  logic                     mem_write;
  logic                     mem_pinv;
  logic [8:0]               mem_addr;
  logic [31:0]              mem_wdata;
  logic [3:0]               mem_wstrb;
  logic                     mem_ack;
  logic                     mem_error;
  logic [31:0]              mem_rdata;

  logic                     est_start;
  logic                     slot_mode;
  logic [2:0]               slot_tsc;
  logic [1:0]               slot_code_select;
  logic [7:0]               slot_offset;
  logic [3:0]               slot_shift;
  logic [31:0]              slot_threshold;
  logic [255:0]             slot_chips;
  logic                     slot_bank;
  logic                     out_free;
  logic                     est_busy;
  logic                     est_stalled;
  logic                     est_done;
  logic                     fit_start;
  logic                     fit_busy;
  logic                     fit_samples_done;
  logic                     fit_done;
  logic                     output_start;
  logic                     output_mode;
  logic                     record_sent;

  logic                     est_cap_en;
  logic [8:0]               est_cap_addr;
  logic                     est_acc_en;
  logic                     est_acc_we;
  logic [7:0]               est_acc_addr;
  logic [47:0]              est_acc_din0;
  logic [47:0]              est_acc_din1;
  logic [47:0]              acc_dout0;
  logic [47:0]              acc_dout1;
  logic                     est_gram_en;
  logic [8:0]               est_gram_addr;
  logic                     est_pinv_en;
  logic [7:0]               est_pinv_addr;
  logic                     est_out_en;
  logic                     est_out_we;
  logic [7:0]               est_out_addr;
  logic [31:0]              est_out_din0;
  logic [31:0]              est_out_din1;

  logic                     fit_cap_en;
  logic [8:0]               fit_cap_addr;
  logic                     fit_out_en;
  logic                     fit_out_we;
  logic [7:0]               fit_out_addr;
  logic [31:0]              fit_out_din0;
  logic [31:0]              fit_out_din1;

  logic                     seq_gram_en;
  logic                     seq_gram_we;
  logic [8:0]               seq_gram_addr;
  logic [31:0]              seq_gram_din;
  logic [31:0]              seq_gram_mask;
  logic                     seq_pinv_en;
  logic                     seq_pinv_we;
  logic [7:0]               seq_pinv_addr;
  logic [63:0]              seq_pinv_din;
  logic [63:0]              seq_pinv_mask;

  logic                     output_out_en0;
  logic                     output_out_en1;
  logic [7:0]               output_out_addr;

  logic                     gram_en;
  logic [8:0]               gram_addr;
  logic [31:0]              gram_dout;
  logic                     pinv_en;
  logic [7:0]               pinv_addr;
  logic [63:0]              pinv_dout;
  logic                     out0_en;
  logic                     out1_en;
  logic                     out_we;
  logic [7:0]               out_addr;
  logic [31:0]              out_din0;
  logic [31:0]              out_din1;
  logic [31:0]              out_dout0;
  logic [31:0]              out_dout1;

  logic                     mul_borrow;
  logic [LANES*2-1:0][15:0] mul_a_i;
  logic [LANES*2-1:0][15:0] mul_a_q;
  logic [LANES*2-1:0][15:0] mul_b_i;
  logic [LANES*2-1:0][15:0] mul_b_q;
  logic [LANES*2-1:0][32:0] mul_re;
  logic [LANES*2-1:0][32:0] mul_im;

  // the layout stitches the scan chains and rewires these
  assign scan_out = 8'd0;

  // resets
  che_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  che_reset_sync u_axil_reset (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axil_rst_sync_n)
  );

  che_reset_sync u_dfe_reset (
    .clk        (dfe_clk),
    .rst_n      (dfe_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (dfe_rst_sync_n)
  );

  // capture
  che_capture u_capture (
    .clk            (dfe_clk),
    .rst_n          (dfe_rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .window_req     (window_req),
    .window_len     (window_len),
    .window_seq     (window_seq),
    .capture_active (capture_active),
    .bank_busy      (bank_busy),
    .bank_ack       (bank_ack),
    .core_ready     (core_ready),
    .cap_en         (cap_a_en),
    .cap_addr       (cap_a_addr),
    .cap_din0       (cap_a_din0),
    .cap_din1       (cap_a_din1)
  );

  assign cap_b_en = est_cap_en | fit_cap_en;
  assign cap_b_addr = est_cap_addr | fit_cap_addr;

  che_sram_cap u_cap0 (
    .a_clk  (dfe_clk),
    .a_en   (cap_a_en),
    .a_we   (cap_a_en),
    .a_addr (cap_a_addr),
    .a_din  (cap_a_din0),
    .a_mask ('1),
    .b_clk  (core_clk),
    .b_en   (cap_b_en),
    .b_addr (cap_b_addr),
    .b_dout (cap_b_dout0)
  );

  che_sram_cap u_cap1 (
    .a_clk  (dfe_clk),
    .a_en   (cap_a_en),
    .a_we   (cap_a_en),
    .a_addr (cap_a_addr),
    .a_din  (cap_a_din1),
    .a_mask ('1),
    .b_clk  (core_clk),
    .b_en   (cap_b_en),
    .b_addr (cap_b_addr),
    .b_dout (cap_b_dout1)
  );

  // register bank
  che_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .rst_n          (axil_rst_sync_n),
    .core_ready     (core_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  che_regbank u_regbank (
    .clk                   (axil_clk),
    .rst_n                 (axil_rst_sync_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_wstrb          (access_wstrb),
    .access_done           (access_done),
    .access_error          (access_error),
    .access_rdata          (access_rdata),
    .core_ready            (core_ready),
    .start_ack             (start_ack),
    .status_busy           (status_busy),
    .status_record_pending (status_record_pending),
    .status_bank_held      (bank_busy),
    .event_record          (event_record),
    .event_drop_short      (event_drop_short),
    .event_drop_long       (event_drop_long),
    .event_drop_cut        (event_drop_cut),
    .event_stall           (event_stall),
    .event_slot_cycles     (event_slot_cycles),
    .slot_cycles           (slot_cycles),
    .ctrl_enable           (ctrl_enable),
    .start_req             (start_req),
    .cfg_mode              (cfg_mode),
    .cfg_tsc               (cfg_tsc),
    .cfg_code_select       (cfg_code_select),
    .cfg_offset            (cfg_offset),
    .cfg_shift             (cfg_shift),
    .cfg_threshold         (cfg_threshold),
    .cfg_chips             (cfg_chips),
    .mem_req               (mem_req),
    .mem_write             (mem_write),
    .mem_pinv              (mem_pinv),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_wstrb             (mem_wstrb),
    .mem_ack               (mem_ack),
    .mem_error             (mem_error),
    .mem_rdata             (mem_rdata),
    .irq                   (irq)
  );

  // sequencer
  che_sequencer u_sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .window_req            (window_req),
    .window_len            (window_len),
    .window_seq            (window_seq),
    .capture_active        (capture_active),
    .bank_busy             (bank_busy),
    .bank_ack              (bank_ack),
    .core_ready            (core_ready),
    .ctrl_enable           (ctrl_enable),
    .start_req             (start_req),
    .cfg_mode              (cfg_mode),
    .cfg_tsc               (cfg_tsc),
    .cfg_code_select       (cfg_code_select),
    .cfg_offset            (cfg_offset),
    .cfg_shift             (cfg_shift),
    .cfg_threshold         (cfg_threshold),
    .cfg_chips             (cfg_chips),
    .start_ack             (start_ack),
    .status_busy           (status_busy),
    .status_record_pending (status_record_pending),
    .event_record          (event_record),
    .event_drop_short      (event_drop_short),
    .event_drop_long       (event_drop_long),
    .event_drop_cut        (event_drop_cut),
    .event_stall           (event_stall),
    .event_slot_cycles     (event_slot_cycles),
    .slot_cycles           (slot_cycles),
    .mem_req               (mem_req),
    .mem_write             (mem_write),
    .mem_pinv              (mem_pinv),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_wstrb             (mem_wstrb),
    .mem_ack               (mem_ack),
    .mem_error             (mem_error),
    .mem_rdata             (mem_rdata),
    .gram_en               (seq_gram_en),
    .gram_we               (seq_gram_we),
    .gram_addr             (seq_gram_addr),
    .gram_din              (seq_gram_din),
    .gram_mask             (seq_gram_mask),
    .gram_dout             (gram_dout),
    .pinv_en               (seq_pinv_en),
    .pinv_we               (seq_pinv_we),
    .pinv_addr             (seq_pinv_addr),
    .pinv_din              (seq_pinv_din),
    .pinv_mask             (seq_pinv_mask),
    .pinv_dout             (pinv_dout),
    .est_start             (est_start),
    .slot_mode             (slot_mode),
    .slot_tsc              (slot_tsc),
    .slot_code_select      (slot_code_select),
    .slot_offset           (slot_offset),
    .slot_shift            (slot_shift),
    .slot_threshold        (slot_threshold),
    .slot_chips            (slot_chips),
    .slot_bank             (slot_bank),
    .est_stalled           (est_stalled),
    .est_done              (est_done),
    .out_free              (out_free),
    .fit_start             (fit_start),
    .fit_samples_done      (fit_samples_done),
    .fit_done              (fit_done),
    .output_start          (output_start),
    .output_mode           (output_mode),
    .record_sent           (record_sent)
  );

  // lanes, correlation and deconvolution
  che_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .start       (est_start),
    .mode        (slot_mode),
    .tsc         (slot_tsc),
    .code_select (slot_code_select),
    .offset      (slot_offset),
    .shift       (slot_shift),
    .threshold   (slot_threshold),
    .chips       (slot_chips),
    .bank        (slot_bank),
    .out_free    (out_free),
    .busy        (est_busy),
    .stalled     (est_stalled),
    .done        (est_done),
    .cap_en      (est_cap_en),
    .cap_addr    (est_cap_addr),
    .cap_dout0   (cap_b_dout0),
    .cap_dout1   (cap_b_dout1),
    .acc_en      (est_acc_en),
    .acc_we      (est_acc_we),
    .acc_addr    (est_acc_addr),
    .acc_din0    (est_acc_din0),
    .acc_din1    (est_acc_din1),
    .acc_dout0   (acc_dout0),
    .acc_dout1   (acc_dout1),
    .gram_en     (est_gram_en),
    .gram_addr   (est_gram_addr),
    .gram_dout   (gram_dout),
    .pinv_en     (est_pinv_en),
    .pinv_addr   (est_pinv_addr),
    .pinv_dout   (pinv_dout),
    .out_en      (est_out_en),
    .out_we      (est_out_we),
    .out_addr    (est_out_addr),
    .out_din0    (est_out_din0),
    .out_din1    (est_out_din1),
    .mul_borrow  (mul_borrow),
    .mul_a_i     (mul_a_i),
    .mul_a_q     (mul_a_q),
    .mul_b_i     (mul_b_i),
    .mul_b_q     (mul_b_q),
    .mul_re      (mul_re),
    .mul_im      (mul_im)
  );

  che_sram_acc u_acc0 (
    .clk  (core_clk),
    .en   (est_acc_en),
    .we   (est_acc_we),
    .addr (est_acc_addr),
    .din  (est_acc_din0),
    .mask ('1),
    .dout (acc_dout0)
  );

  che_sram_acc u_acc1 (
    .clk  (core_clk),
    .en   (est_acc_en),
    .we   (est_acc_we),
    .addr (est_acc_addr),
    .din  (est_acc_din1),
    .mask ('1),
    .dout (acc_dout1)
  );

  assign gram_en = est_gram_en | seq_gram_en;
  assign gram_addr = est_gram_addr | seq_gram_addr;

  che_sram_gram u_gram (
    .clk  (core_clk),
    .en   (gram_en),
    .we   (seq_gram_we),
    .addr (gram_addr),
    .din  (seq_gram_din),
    .mask (seq_gram_mask),
    .dout (gram_dout)
  );

  assign pinv_en = est_pinv_en | seq_pinv_en;
  assign pinv_addr = est_pinv_addr | seq_pinv_addr;

  che_sram_pinv u_pinv (
    .clk  (core_clk),
    .en   (pinv_en),
    .we   (seq_pinv_we),
    .addr (pinv_addr),
    .din  (seq_pinv_din),
    .mask (seq_pinv_mask),
    .dout (pinv_dout)
  );

  // residual and levinson-durbin
  che_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (fit_start),
    .mode         (slot_mode),
    .tsc          (slot_tsc),
    .offset       (slot_offset),
    .chips        (slot_chips),
    .bank         (slot_bank),
    .busy         (fit_busy),
    .samples_done (fit_samples_done),
    .done         (fit_done),
    .cap_en       (fit_cap_en),
    .cap_addr     (fit_cap_addr),
    .cap_dout0    (cap_b_dout0),
    .cap_dout1    (cap_b_dout1),
    .out_en       (fit_out_en),
    .out_we       (fit_out_we),
    .out_addr     (fit_out_addr),
    .out_din0     (fit_out_din0),
    .out_din1     (fit_out_din1),
    .out_dout0    (out_dout0),
    .out_dout1    (out_dout1),
    .mul_borrow   (mul_borrow),
    .mul_a_i      (mul_a_i),
    .mul_a_q      (mul_a_q),
    .mul_b_i      (mul_b_i),
    .mul_b_q      (mul_b_q),
    .mul_re       (mul_re),
    .mul_im       (mul_im)
  );

  // output memories and stream
  che_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .start         (output_start),
    .mode          (output_mode),
    .record_sent   (record_sent),
    .out_en0       (output_out_en0),
    .out_en1       (output_out_en1),
    .out_addr      (output_out_addr),
    .out_dout0     (out_dout0),
    .out_dout1     (out_dout1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  assign out0_en = est_out_en | fit_out_en | output_out_en0;
  assign out1_en = est_out_en | fit_out_en | output_out_en1;
  assign out_we = est_out_we | fit_out_we;
  assign out_addr = est_out_addr | fit_out_addr | output_out_addr;
  assign out_din0 = est_out_din0 | fit_out_din0;
  assign out_din1 = est_out_din1 | fit_out_din1;

  che_sram_out u_out0 (
    .clk  (core_clk),
    .en   (out0_en),
    .we   (out_we),
    .addr (out_addr),
    .din  (out_din0),
    .mask ('1),
    .dout (out_dout0)
  );

  che_sram_out u_out1 (
    .clk  (core_clk),
    .en   (out1_en),
    .we   (out_we),
    .addr (out_addr),
    .din  (out_din1),
    .mask ('1),
    .dout (out_dout1)
  );

  // one user per memory port and cycle
  property one_user(logic [2:0] enables);
    @(posedge core_clk) disable iff (!core_rst_sync_n) $onehot0(enables);
  endproperty

  assert property (one_user({1'b0, est_cap_en, fit_cap_en}));
  assert property (one_user({1'b0, est_gram_en, seq_gram_en}));
  assert property (one_user({1'b0, est_pinv_en, seq_pinv_en}));
  assert property (one_user({est_out_en, fit_out_en, output_out_en0}));
  assert property (one_user({est_out_en, fit_out_en, output_out_en1}));

  // a start makes the unit busy
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) est_start |=> est_busy);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) fit_start |=> fit_busy);

endmodule
