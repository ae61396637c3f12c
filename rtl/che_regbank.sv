module che_regbank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [12:2]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,
  input  logic         core_ready,
  input  logic         start_ack,
  input  logic         status_busy,
  input  logic         status_record_pending,
  input  logic [1:0]   status_bank_held,
  input  logic         event_record,
  input  logic         event_drop_short,
  input  logic         event_drop_long,
  input  logic         event_drop_cut,
  input  logic         event_stall,
  input  logic         event_slot_cycles,
  input  logic [15:0]  slot_cycles,
  output logic         ctrl_enable,
  output logic         start_req,
  output logic         cfg_mode,
  output logic [2:0]   cfg_tsc,
  output logic [1:0]   cfg_code_select,
  output logic [7:0]   cfg_offset,
  output logic [3:0]   cfg_shift,
  output logic [31:0]  cfg_threshold,
  output logic [255:0] cfg_chips,
  output logic         mem_req,
  output logic         mem_write,
  output logic         mem_pinv,
  output logic [8:0]   mem_addr,
  output logic [31:0]  mem_wdata,
  output logic [3:0]   mem_wstrb,
  input  logic         mem_ack,
  input  logic         mem_error,
  input  logic [31:0]  mem_rdata,
  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h43484501;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_CMD = 4'h2;
  localparam logic [3:0] ADDR_CONFIG = 4'h3;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h4;
  localparam logic [3:0] ADDR_STATUS = 4'h5;
  localparam logic [3:0] ADDR_SLOTS_DONE = 4'h6;
  localparam logic [3:0] ADDR_DROPS = 4'h7;
  localparam logic [3:0] ADDR_STALLS = 4'h8;
  localparam logic [3:0] ADDR_IRQ_STATUS = 4'h9;
  localparam logic [3:0] ADDR_IRQ_ENABLE = 4'hA;
  localparam logic [3:0] ADDR_SLOT_CYCLES = 4'hB;

  logic [31:0]          byte_mask;
  logic                 reg_space;
  logic                 code_space;
  logic                 mem_space;
  logic                 mapped;
  logic [3:0]           reg_index;
  logic                 reg_write;
  logic                 start_write;
  logic                 start_ignored;
  logic                 mem_finish;
  logic [31:0]          config_word;
  logic [31:0]          config_next;
  logic [31:0]          read_value;
  logic [3:0][7:0][31:0] code;
  logic [15:0]          slots_done;
  logic [7:0]           drop_short_count;
  logic [7:0]           drop_long_count;
  logic [7:0]           drop_cut_count;
  logic [15:0]          stall_count;
  logic [15:0]          slot_cycles_value;
  logic [2:0]           irq_status;
  logic [2:0]           irq_enable;
  logic [2:0]           irq_event;

  // address decode
  assign reg_index = access_addr[5:2];
  assign reg_space = (access_addr[12:6] == 7'd0) && (reg_index <= ADDR_SLOT_CYCLES);
  assign code_space = access_addr[12:7] == 6'b000010;
  assign mem_space = access_addr[12] ^ access_addr[11];
  assign mapped = reg_space | code_space | mem_space;
  assign reg_write = access_valid & access_write & reg_space;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign byte_mask[8*i +: 8] = {8{access_wstrb[i]}};
  end

  // settings for the core
  assign config_word = {4'd0, cfg_shift, 4'd0, cfg_offset, 2'd0, cfg_code_select, 1'b0, cfg_tsc, 3'd0, cfg_mode};
  assign config_next = (config_word & ~byte_mask) | (access_wdata & byte_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cfg_mode <= 1'b0;
      cfg_tsc <= 3'd0;
      cfg_code_select <= 2'd0;
      cfg_offset <= 8'd16;
      cfg_shift <= 4'd0;
      cfg_threshold <= 32'd0;
    end else if (reg_write) begin
      if (reg_index == ADDR_CTRL && access_wstrb[0]) begin
        ctrl_enable <= access_wdata[0];
      end
      if (reg_index == ADDR_CONFIG) begin
        cfg_mode <= config_next[0];
        cfg_tsc <= config_next[6:4];
        cfg_code_select <= config_next[9:8];
        cfg_offset <= config_next[19:12];
        cfg_shift <= config_next[27:24];
      end
      if (reg_index == ADDR_THRESHOLD) begin
        cfg_threshold <= (cfg_threshold & ~byte_mask) | (access_wdata & byte_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= '0;
    end else if (access_valid && access_write && code_space) begin
      code[access_addr[6:5]][access_addr[4:2]] <= (code[access_addr[6:5]][access_addr[4:2]] & ~byte_mask) | (access_wdata & byte_mask);
    end
  end

  assign cfg_chips = code[cfg_code_select];

  // start command
  // the request falls while the core is in reset, which cancels it
  assign start_write = reg_write & (reg_index == ADDR_CMD) & access_wstrb[0] & access_wdata[0];
  assign start_ignored = start_write & start_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else begin
      start_req <= core_ready & ~start_ack & (start_req | start_write);
    end
  end

  // gram and pinv through the core
  assign mem_finish = mem_req & (mem_ack | ~core_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      mem_pinv <= 1'b0;
      mem_addr <= 9'd0;
      mem_wdata <= 32'd0;
      mem_wstrb <= 4'd0;
    end else if (access_valid && mem_space) begin
      mem_req <= 1'b1;
      mem_write <= access_write;
      mem_pinv <= access_addr[12];
      mem_addr <= access_addr[10:2];
      mem_wdata <= access_wdata;
      mem_wstrb <= access_wstrb;
    end else if (mem_finish) begin
      mem_req <= 1'b0;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (code_space) begin
      read_value = code[access_addr[6:5]][access_addr[4:2]];
    end else if (reg_space) begin
      case (reg_index)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
        ADDR_CONFIG:      read_value = config_word;
        ADDR_THRESHOLD:   read_value = cfg_threshold;
        ADDR_STATUS:      read_value = {26'd0, status_bank_held, core_ready, start_req, status_record_pending, status_busy};
        ADDR_SLOTS_DONE:  read_value = {16'd0, slots_done};
        ADDR_DROPS:       read_value = {8'd0, drop_cut_count, drop_long_count, drop_short_count};
        ADDR_STALLS:      read_value = {16'd0, stall_count};
        ADDR_IRQ_STATUS:  read_value = {29'd0, irq_status};
        ADDR_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
        ADDR_SLOT_CYCLES: read_value = {16'd0, slot_cycles_value};
        default:          read_value = 32'd0;
      endcase
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      access_done <= (access_valid & ~mem_space) | mem_finish;
      if (access_valid && !mem_space) begin
        access_error <= ~mapped;
        access_rdata <= read_value;
      end else if (mem_finish) begin
        access_error <= ~core_ready | mem_error;
        access_rdata <= (core_ready && !mem_error) ? mem_rdata : 32'd0;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_done <= 16'd0;
      drop_short_count <= 8'd0;
      drop_long_count <= 8'd0;
      drop_cut_count <= 8'd0;
      stall_count <= 16'd0;
      slot_cycles_value <= 16'd0;
    end else begin
      if (event_record) begin
        slots_done <= slots_done + 16'd1;
      end
      if (event_drop_short && drop_short_count != 8'hff) begin
        drop_short_count <= drop_short_count + 8'd1;
      end
      if (event_drop_long && drop_long_count != 8'hff) begin
        drop_long_count <= drop_long_count + 8'd1;
      end
      if (event_drop_cut && drop_cut_count != 8'hff) begin
        drop_cut_count <= drop_cut_count + 8'd1;
      end
      if (event_stall && stall_count != 16'hffff) begin
        stall_count <= stall_count + 16'd1;
      end
      if (event_slot_cycles) begin
        slot_cycles_value <= slot_cycles;
      end
    end
  end

  // interrupt
  assign irq_event = {start_ignored, event_drop_short | event_drop_long | event_drop_cut, event_record};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (reg_write && reg_index == ADDR_IRQ_STATUS && access_wstrb[0]) begin
        irq_status <= (irq_status & ~access_wdata[2:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (reg_write && reg_index == ADDR_IRQ_ENABLE && access_wstrb[0]) begin
        irq_enable <= access_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
