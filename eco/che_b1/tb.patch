--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [12:0] ADDR_GRAM = 13'h800;
   localparam logic [12:0] ADDR_PINV = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h43484501;
+  localparam logic [31:0] ID_VALUE = 32'h434845B1;
   localparam logic [31:0] CONFIG_RESET = 32'h00010000;
   localparam logic [31:0] CONFIG_FIELDS = 32'h0F0FF371;
   localparam logic [1:0] RESP_OKAY = 2'b00;
