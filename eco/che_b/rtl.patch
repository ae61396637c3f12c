diff -ruN a/rtl/che.sv b/rtl/che.sv
--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -297,6 +297,7 @@
   che_regbank u_regbank (
     .clk                   (axil_clk),
     .rst_n                 (axil_rst_sync_n),
+    .scan_en               (scan_en),
     .access_valid          (access_valid),
     .access_write          (access_write),
     .access_addr           (access_addr),
diff -ruN a/rtl/che_est_datapath.sv b/rtl/che_est_datapath.sv
--- a/rtl/che_est_datapath.sv
+++ b/rtl/che_est_datapath.sv
@@ -1,5 +1,6 @@
 module che_est_datapath (
   input  logic               clk,
+  input  logic               multiply_clk,
 
   input  logic               estimate_select,
   input  logic               power_select,
@@ -39,7 +40,7 @@
   logic signed [15:0] operand_b_q;
 
   // the power a * swap(a) comes out on the imaginary part, so no operand is negated
-  always_ff @(posedge clk) begin
+  always_ff @(posedge multiply_clk) begin
     if (estimate_select) begin
       operand_a_i <= sample_i;
       operand_a_q <= sample_q;
@@ -64,7 +65,7 @@
   logic signed [31:0] product_iq;
   logic signed [31:0] product_qi;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge multiply_clk) begin
     product_ii <= operand_a_i * operand_b_i;
     product_qq <= operand_a_q * operand_b_q;
     product_iq <= operand_a_i * operand_b_q;
@@ -72,7 +73,7 @@
   end
 
   // complex product
-  always_ff @(posedge clk) begin
+  always_ff @(posedge multiply_clk) begin
     product_re <= product_ii - product_qq;
     product_im <= product_iq + product_qi;
   end
diff -ruN a/rtl/che_estimator.sv b/rtl/che_estimator.sv
--- a/rtl/che_estimator.sv
+++ b/rtl/che_estimator.sv
@@ -375,6 +375,11 @@
   // a borrowed product needs two more edges after its operands
   assign pipeline_enable = correlating || solving || mul_borrow || (|borrow_delay);
 
+  // the multipliers are idle in correlation, so their registers have a clock of their own
+  logic multiply_enable;
+
+  assign multiply_enable = solving || mul_borrow || (|borrow_delay);
+
   che_clock_gate u_gate (
     .clk       (clk),
     .enable    (pipeline_enable),
@@ -388,13 +393,20 @@
   logic [31:0] gram_read;
   logic [63:0] pinv_read;
 
+  // each loads only in the passes that read its memory
   always_ff @(posedge pipeline_clk) begin
-    cap_read[0] <= cap_dout0;
-    cap_read[1] <= cap_dout1;
-    acc_read[0] <= acc_dout0;
-    acc_read[1] <= acc_dout1;
-    gram_read   <= gram_dout;
-    pinv_read   <= pinv_dout;
+    if (correlating || gsm) begin
+      cap_read[0] <= cap_dout0;
+      cap_read[1] <= cap_dout1;
+    end
+    if (deconvolving) begin
+      acc_read[0] <= acc_dout0;
+      acc_read[1] <= acc_dout1;
+      gram_read   <= gram_dout;
+    end
+    if (gsm) begin
+      pinv_read <= pinv_dout;
+    end
   end
 
   // deconvolution input rounding
@@ -462,13 +474,15 @@
   logic [15:0] broadcast_q [2];
 
   always_ff @(posedge pipeline_clk) begin
-    for (int antenna = 0; antenna < 2; antenna++) begin
-      if (gsm) begin
-        broadcast_i[antenna] <= derotated_i[antenna];
-        broadcast_q[antenna] <= derotated_q[antenna];
-      end else begin
-        broadcast_i[antenna] <= gram_read[15:0];
-        broadcast_q[antenna] <= gram_read[31:16];
+    if (solving) begin
+      for (int antenna = 0; antenna < 2; antenna++) begin
+        if (gsm) begin
+          broadcast_i[antenna] <= derotated_i[antenna];
+          broadcast_q[antenna] <= derotated_q[antenna];
+        end else begin
+          broadcast_i[antenna] <= gram_read[15:0];
+          broadcast_q[antenna] <= gram_read[31:16];
+        end
       end
     end
   end
@@ -541,8 +555,18 @@
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
+      logic multiply_clk;
+
+      che_clock_gate u_multiply_gate (
+        .clk       (clk),
+        .enable    (multiply_enable),
+        .scan_en   (scan_en),
+        .gated_clk (multiply_clk)
+      );
+
       che_est_datapath u_datapath (
         .clk              (pipeline_clk),
+        .multiply_clk     (multiply_clk),
         .estimate_select  (estimate_select),
         .power_select     (power_issue),
         .sample_i         (lane_sample_i[antenna][lane]),
@@ -664,29 +688,43 @@
       acc_en    <= 1'b0;
       acc_we    <= 1'b0;
       acc_addr  <= '0;
-      acc_din0  <= '0;
-      acc_din1  <= '0;
       gram_en   <= 1'b0;
       pinv_en   <= 1'b0;
       out_en    <= 1'b0;
       out_we    <= 1'b0;
-      out_addr  <= '0;
-      out_din0  <= '0;
-      out_din1  <= '0;
     end else begin
       cap_en <= (correlating && issuing) || gsm_reading;
 
       acc_en   <= acc_reading || acc_writing;
       acc_we   <= acc_writing;
       acc_addr <= acc_reading ? {1'b0, sample_index} : (acc_writing ? write_tap : 8'd0);
-      acc_din0 <= acc_writing ? correlation_word[0] : 48'd0;
-      acc_din1 <= acc_writing ? correlation_word[1] : 48'd0;
 
       gram_en <= deconvolving && step_delay[1];
       pinv_en <= gsm_reading;
 
-      out_en   <= out_writing;
-      out_we   <= out_writing;
+      out_en <= out_writing;
+      out_we <= out_writing;
+    end
+  end
+
+  // address and write data change only with a request and in the cycle after it, when
+  // they return to zero
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acc_din0 <= '0;
+      acc_din1 <= '0;
+    end else if (acc_writing || acc_we) begin
+      acc_din0 <= acc_writing ? correlation_word[0] : 48'd0;
+      acc_din1 <= acc_writing ? correlation_word[1] : 48'd0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_addr <= '0;
+      out_din0 <= '0;
+      out_din1 <= '0;
+    end else if (out_writing || out_en) begin
       out_addr <= out_writing ? write_tap : 8'd0;
       out_din0 <= out_writing ? tap_word[0] : 32'd0;
       out_din1 <= out_writing ? tap_word[1] : 32'd0;
@@ -711,7 +749,10 @@
       end
 
       gram_addr <= (deconvolving && step_delay[1]) ? {code_select, index_delay[1]} : 9'd0;
-      pinv_addr <= gsm_reading ? {tsc, batch[1], position[3:0]} : 8'd0;
+
+      if (gsm_reading || pinv_en) begin
+        pinv_addr <= gsm_reading ? {tsc, batch[1], position[3:0]} : 8'd0;
+      end
     end
   end
 
diff -ruN a/rtl/che_regbank.sv b/rtl/che_regbank.sv
--- a/rtl/che_regbank.sv
+++ b/rtl/che_regbank.sv
@@ -1,6 +1,7 @@
 module che_regbank (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         access_valid,
   input  logic         access_write,
   input  logic [12:2]  access_addr,
@@ -70,7 +71,7 @@
   logic [31:0]          config_word;
   logic [31:0]          config_next;
   logic [31:0]          read_value;
-  logic [3:0][7:0][31:0] code;
+  logic [31:0][31:0]    code;
   logic [15:0]          slots_done;
   logic [7:0]           drop_short_count;
   logic [7:0]           drop_long_count;
@@ -97,7 +98,18 @@
   assign config_word = {4'd0, cfg_shift, 4'd0, cfg_offset, 2'd0, cfg_code_select, 1'b0, cfg_tsc, 3'd0, cfg_mode};
   assign config_next = (config_word & ~byte_mask) | (access_wdata & byte_mask);
 
-  always_ff @(posedge clk) begin
+  // the reset of the settings, code and memory request registers is synchronous, so
+  // their gates open for it too
+  logic settings_clk;
+
+  che_clock_gate u_settings_gate (
+    .clk       (clk),
+    .enable    (!rst_n || reg_write),
+    .scan_en   (scan_en),
+    .gated_clk (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
       cfg_mode <= 1'b0;
@@ -123,15 +135,39 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      code <= '0;
-    end else if (access_valid && access_write && code_space) begin
-      code[access_addr[6:5]][access_addr[4:2]] <= (code[access_addr[6:5]][access_addr[4:2]] & ~byte_mask) | (access_wdata & byte_mask);
+  // code store, one gate per word
+  logic code_write;
+
+  assign code_write = access_valid && access_write && code_space;
+
+  for (genvar word = 0; word < 32; word++) begin : g_code_word
+    logic        word_write;
+    logic        word_clk;
+    logic [31:0] word_value;
+
+    assign word_write = code_write && (access_addr[6:2] == 5'(word));
+
+    che_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (!rst_n || word_write),
+      .scan_en   (scan_en),
+      .gated_clk (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (!rst_n) begin
+        word_value <= '0;
+      end else if (word_write) begin
+        word_value <= (word_value & ~byte_mask) | (access_wdata & byte_mask);
+      end
     end
+
+    assign code[word] = word_value;
   end
 
-  assign cfg_chips = code[cfg_code_select];
+  for (genvar word = 0; word < 8; word++) begin : g_chips
+    assign cfg_chips[32*word +: 32] = code[{cfg_code_select, 3'(word)}];
+  end
 
   // start command
   // the request falls while the core is in reset, which cancels it
@@ -149,7 +185,16 @@
   // gram and pinv through the core
   assign mem_finish = mem_req & (mem_ack | ~core_ready);
 
-  always_ff @(posedge clk) begin
+  logic mem_clk;
+
+  che_clock_gate u_mem_gate (
+    .clk       (clk),
+    .enable    (!rst_n || (access_valid && mem_space) || mem_finish),
+    .scan_en   (scan_en),
+    .gated_clk (mem_clk)
+  );
+
+  always_ff @(posedge mem_clk) begin
     if (!rst_n) begin
       mem_req <= 1'b0;
       mem_write <= 1'b0;
@@ -173,7 +218,7 @@
   always_comb begin
     read_value = 32'd0;
     if (code_space) begin
-      read_value = code[access_addr[6:5]][access_addr[4:2]];
+      read_value = code[access_addr[6:2]];
     end else if (reg_space) begin
       case (reg_index)
         ADDR_ID:          read_value = ID_VALUE;
@@ -193,13 +238,31 @@
   end
 
   // response
+  logic response_load;
+  logic response_clk;
+
+  assign response_load = (access_valid & ~mem_space) | mem_finish;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access_done <= 1'b0;
+    end else begin
+      access_done <= response_load;
+    end
+  end
+
+  che_clock_gate u_response_gate (
+    .clk       (clk),
+    .enable    (response_load),
+    .scan_en   (scan_en),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk or negedge rst_n) begin
+    if (!rst_n) begin
       access_error <= 1'b0;
       access_rdata <= 32'd0;
     end else begin
-      access_done <= (access_valid & ~mem_space) | mem_finish;
       if (access_valid && !mem_space) begin
         access_error <= ~mapped;
         access_rdata <= read_value;
@@ -211,7 +274,16 @@
   end
 
   // counters
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic counter_clk;
+
+  che_clock_gate u_counter_gate (
+    .clk       (clk),
+    .enable    (event_record || event_drop_short || event_drop_long || event_drop_cut || event_stall || event_slot_cycles),
+    .scan_en   (scan_en),
+    .gated_clk (counter_clk)
+  );
+
+  always_ff @(posedge counter_clk or negedge rst_n) begin
     if (!rst_n) begin
       slots_done <= 16'd0;
       drop_short_count <= 8'd0;
