module che_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      window_req,
  input  logic [1:0][8:0] window_len,
  input  logic [1:0][1:0] window_seq,
  input  logic            capture_active,
  output logic [1:0]      bank_busy,
  output logic [1:0]      bank_ack,
  output logic            core_ready,
  input  logic            ctrl_enable,
  input  logic            start_req,
  input  logic            cfg_mode,
  input  logic [2:0]      cfg_tsc,
  input  logic [1:0]      cfg_code_select,
  input  logic [7:0]      cfg_offset,
  input  logic [3:0]      cfg_shift,
  input  logic [31:0]     cfg_threshold,
  input  logic [255:0]    cfg_chips,
  output logic            start_ack,
  output logic            status_busy,
  output logic            status_record_pending,
  output logic            event_record,
  output logic            event_drop_short,
  output logic            event_drop_long,
  output logic            event_drop_cut,
  output logic            event_stall,
  output logic            event_slot_cycles,
  output logic [15:0]     slot_cycles,
  input  logic            mem_req,
  input  logic            mem_write,
  input  logic            mem_pinv,
  input  logic [8:0]      mem_addr,
  input  logic [31:0]     mem_wdata,
  input  logic [3:0]      mem_wstrb,
  output logic            mem_ack,
  output logic            mem_error,
  output logic [31:0]     mem_rdata,
  output logic            gram_en,
  output logic            gram_we,
  output logic [8:0]      gram_addr,
  output logic [31:0]     gram_din,
  output logic [31:0]     gram_mask,
  input  logic [31:0]     gram_dout,
  output logic            pinv_en,
  output logic            pinv_we,
  output logic [7:0]      pinv_addr,
  output logic [63:0]     pinv_din,
  output logic [63:0]     pinv_mask,
  input  logic [63:0]     pinv_dout,
  output logic            est_start,
  output logic            slot_mode,
  output logic [2:0]      slot_tsc,
  output logic [1:0]      slot_code_select,
  output logic [7:0]      slot_offset,
  output logic [3:0]      slot_shift,
  output logic [31:0]     slot_threshold,
  output logic [255:0]    slot_chips,
  output logic            slot_bank,
  input  logic            est_stalled,
  input  logic            est_done,
  output logic            out_free,
  output logic            fit_start,
  input  logic            fit_samples_done,
  input  logic            fit_done,
  output logic            output_start,
  output logic            output_mode,
  input  logic            record_sent
);

  localparam int EVENTS = 6;

  logic [1:0]        req_seen;
  logic              active_seen;
  logic [1:0]        req_last;
  logic              active_last;
  logic              active_fall;
  logic              cut_check;
  logic              req_rise;
  logic [1:0]        req_rise_last;
  logic              window_cut;
  logic [1:0]        discover;
  logic [1:0]        pending;
  logic [1:0]        released;
  logic [1:0][8:0]   held_len;
  logic              older;
  logic              candidate;
  logic [8:0]        candidate_len;
  logic [9:0]        needed_len;
  logic              too_long;
  logic              too_short;
  logic              start_armed;
  logic              start_wanted;
  logic              drop_hold;
  logic              decide;
  logic              drop_long;
  logic              drop_short;
  logic [1:0]        drop_long_held;
  logic [1:0]        drop_short_held;
  logic [1:0]        handed_back;
  logic              drop_waiting;
  logic              slot_go;
  logic              est_stage;
  logic              cap_held;
  logic              fit_stage;
  logic              fit_mode;
  logic [15:0]       est_cycles;
  logic              slot_locked;
  logic              mem_decide;
  logic              mem_refuse;
  logic              mem_issue;
  logic              mem_read;
  logic              mem_select;
  logic [31:0]       write_mask;
  logic              slot_clk;
  logic              read_clk;
  logic [31:0]       gram_word;
  logic [63:0]       pinv_word;
  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] event_last;
  logic [EVENTS-1:0] event_pulse;

  // capture side levels
  // req ends the hand-off that counts a drop, so it resets on a clock edge and an assertion never
  // shows a hand-off that did not happen
  che_sync #(
    .WIDTH      (2),
    .SYNC_RESET (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (window_req),
    .q     (req_seen)
  );

  che_sync u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_active),
    .q     (active_seen)
  );

  // window cut by a dfe reset
  // capture_active falls with a new req at a window's end and alone when dfe_rst_n
  // cuts the window. The two synchronizers can differ by one cycle, so a req rise
  // one cycle either side of the fall marks a normal end.
  assign active_fall = active_last & ~active_seen;
  assign req_rise = |(req_seen & ~req_last);
  assign window_cut = cut_check & ~req_rise & ~(|req_rise_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last <= 2'b00;
      active_last <= 1'b0;
      cut_check <= 1'b0;
      req_rise_last <= 2'b00;
    end else begin
      req_last <= req_seen;
      active_last <= active_seen;
      cut_check <= active_fall;
      req_rise_last <= {req_rise_last[0], req_rise};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // window discovery and order
  assign discover = req_seen & ~bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_len <= '0;
      older <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (discover[b]) begin
          held_len[b] <= window_len[b];
        end
      end
      if (discover == 2'b11) begin
        older <= (window_seq[0] + 2'd1 == window_seq[1]) ? 1'b0 : 1'b1;
      end else if (discover[0]) begin
        older <= 1'b1;
      end else if (discover[1]) begin
        older <= 1'b0;
      end
    end
  end

  // slot start and length check
  assign candidate = (pending == 2'b11) ? older : pending[1];
  assign candidate_len = held_len[candidate];
  assign needed_len = {2'b00, cfg_offset} + (cfg_mode ? 10'd26 : 10'd128);
  assign too_long = candidate_len > 9'd256;
  assign too_short = {1'b0, candidate_len} < needed_len;

  assign start_wanted = start_req & start_armed & ~start_ack;
  // a drop waits until the one before it is handed back, so that two drop events never
  // fall in neighbouring cycles
  assign drop_waiting = |(drop_long_held | drop_short_held);
  assign decide = (ctrl_enable | start_wanted) & (|pending) & ~est_stage & ~fit_start & ~cap_held & ~drop_hold
                  & ~(drop_waiting & (too_long | too_short));
  assign drop_long = decide & too_long;
  assign drop_short = decide & ~too_long & too_short;
  assign slot_go = decide & ~too_long & ~too_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      released <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (discover[b]) begin
          pending[b] <= 1'b1;
        end else if (decide && candidate == 1'(b)) begin
          pending[b] <= 1'b0;
        end

        if ((drop_long || drop_short) && candidate == 1'(b)) begin
          released[b] <= 1'b1;
        end else if (fit_samples_done && slot_bank == 1'(b)) begin
          released[b] <= 1'b1;
        end else if (!bank_ack[b]) begin
          released[b] <= 1'b0;
        end
      end
    end
  end

  // bank handshake levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_ack <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (discover[b]) begin
          bank_busy[b] <= 1'b1;
        end else if (released[b] && !bank_ack[b]) begin
          bank_busy[b] <= 1'b0;
        end

        if (decide && candidate == 1'(b)) begin
          bank_ack[b] <= 1'b1;
        end else if (!req_seen[b]) begin
          bank_ack[b] <= 1'b0;
        end
      end
    end
  end

  // drops count when the capture side takes the bank back, so a core reset before that point
  // finds the window again and counts it once then
  assign handed_back = bank_ack & ~req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_long_held <= 2'b00;
      drop_short_held <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((drop_long || drop_short) && candidate == 1'(b)) begin
          drop_long_held[b] <= drop_long;
          drop_short_held[b] <= drop_short;
        end else if (handed_back[b]) begin
          drop_long_held[b] <= 1'b0;
          drop_short_held[b] <= 1'b0;
        end
      end
    end
  end

  // start command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (!start_req) begin
      start_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
    end else if (slot_go && start_wanted) begin
      start_ack <= 1'b1;
    end else if (!start_req) begin
      start_ack <= 1'b0;
    end
  end

  // slot settings
  che_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_go),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mode <= 1'b0;
      slot_tsc <= 3'd0;
      slot_code_select <= 2'd0;
      slot_offset <= 8'd0;
      slot_shift <= 4'd0;
      slot_threshold <= 32'd0;
      slot_chips <= '0;
      slot_bank <= 1'b0;
    end else begin
      slot_mode <= cfg_mode;
      slot_tsc <= cfg_tsc;
      slot_code_select <= cfg_code_select;
      slot_offset <= cfg_offset;
      slot_shift <= cfg_shift;
      slot_threshold <= cfg_threshold;
      slot_chips <= cfg_chips;
      slot_bank <= candidate;
    end
  end

  // unit stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_start <= 1'b0;
      est_stage <= 1'b0;
      fit_start <= 1'b0;
      cap_held <= 1'b0;
      fit_stage <= 1'b0;
      fit_mode <= 1'b0;
      output_start <= 1'b0;
      out_free <= 1'b1;
      drop_hold <= 1'b0;
    end else begin
      est_start <= slot_go;
      fit_start <= est_done;
      output_start <= fit_done;
      drop_hold <= drop_long | drop_short;

      if (slot_go) begin
        est_stage <= 1'b1;
      end else if (est_done) begin
        est_stage <= 1'b0;
      end

      if (fit_start) begin
        cap_held <= 1'b1;
      end else if (fit_samples_done) begin
        cap_held <= 1'b0;
      end

      if (fit_start) begin
        fit_stage <= 1'b1;
        fit_mode <= slot_mode;
      end else if (fit_done) begin
        fit_stage <= 1'b0;
      end

      if (est_done) begin
        out_free <= 1'b0;
      end else if (record_sent) begin
        out_free <= 1'b1;
      end
    end
  end

  assign output_mode = fit_mode;

  // slot cycle count, held after the record is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_cycles <= 16'd0;
    end else if (slot_go) begin
      est_cycles <= 16'd1;
    end else if (est_stage && est_cycles != 16'hffff) begin
      est_cycles <= est_cycles + 16'd1;
    end
  end

  // no reset: the count travels with its event, which the register bank takes after a core reset
  // has begun, and every slot loads it afresh
  always_ff @(posedge clk) begin
    if (est_done) begin
      slot_cycles <= (est_cycles == 16'hffff) ? est_cycles : est_cycles + 16'd1;
    end else if ((fit_start || fit_stage) && !fit_done && slot_cycles != 16'hffff) begin
      slot_cycles <= slot_cycles + 16'd1;
    end
  end

  // register bank levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_record_pending <= 1'b0;
    end else begin
      status_busy <= est_stage | fit_start | fit_stage;
      status_record_pending <= ~out_free;
    end
  end

  // events last two core cycles, which one axil_clk edge sees
  // A core reset stops new events but lets a begun pulse run its two cycles, so the register bank
  // still counts it.
  assign event_now = {fit_done, est_stalled, window_cut, |(handed_back & drop_long_held),
                      |(handed_back & drop_short_held), record_sent};

  always_ff @(posedge clk) begin
    event_last <= rst_n ? event_now : '0;
    event_pulse <= (rst_n ? event_now : '0) | event_last;
  end

  assign event_record = event_pulse[0];
  assign event_drop_short = event_pulse[1];
  assign event_drop_long = event_pulse[2];
  assign event_drop_cut = event_pulse[3];
  assign event_stall = event_pulse[4];
  assign event_slot_cycles = event_pulse[5];

  // gram and pinv access for the register bank
  // a slot that starts in the same cycle refuses the access, which then never meets the estimator
  assign slot_locked = est_stage | fit_start | fit_stage | slot_go;
  assign mem_decide = mem_req & ~mem_ack & ~mem_issue & ~mem_read & ~mem_select;
  assign mem_refuse = mem_decide & slot_locked;

  // mem_issue drives the GRAM and PINV write enable, address, data and mask together, so it
  // resets on a clock edge: a write that a reset assertion meets either completes at that edge or
  // does not begin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_issue <= 1'b0;
    end else begin
      mem_issue <= mem_decide & ~slot_locked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_select <= 1'b0;
    end else begin
      mem_read <= mem_issue;
      mem_select <= mem_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
      mem_error <= 1'b0;
      mem_rdata <= 32'd0;
    end else begin
      if (mem_refuse || mem_select) begin
        mem_ack <= 1'b1;
      end else if (!mem_req) begin
        mem_ack <= 1'b0;
      end

      if (mem_refuse) begin
        mem_error <= 1'b1;
      end else if (mem_select) begin
        mem_error <= 1'b0;
      end

      if (mem_select) begin
        mem_rdata <= !mem_pinv ? gram_word : mem_addr[0] ? pinv_word[63:32] : pinv_word[31:0];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i +: 8] = {8{mem_wstrb[i]}};
  end

  assign gram_en = mem_issue & ~mem_pinv;
  assign gram_we = gram_en & mem_write;
  assign gram_addr = gram_en ? mem_addr : 9'd0;
  assign gram_din = gram_we ? mem_wdata : 32'd0;
  assign gram_mask = gram_we ? write_mask : 32'd0;

  assign pinv_en = mem_issue & mem_pinv;
  assign pinv_we = pinv_en & mem_write;
  assign pinv_addr = pinv_en ? mem_addr[8:1] : 8'd0;
  assign pinv_din = pinv_we ? {mem_wdata, mem_wdata} : 64'd0;
  assign pinv_mask = !pinv_we ? 64'd0 : mem_addr[0] ? {write_mask, 32'd0} : {32'd0, write_mask};

  che_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (mem_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_word <= 32'd0;
      pinv_word <= 64'd0;
    end else begin
      gram_word <= gram_dout;
      pinv_word <= pinv_dout;
    end
  end

endmodule
