--- a/rtl/che_regbank.sv
+++ b/rtl/che_regbank.sv
@@ -43,7 +43,7 @@
   output logic         irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43484501;
+  localparam logic [31:0] ID_VALUE = 32'h434845B1;
 
   localparam logic [3:0] ADDR_ID = 4'h0;
   localparam logic [3:0] ADDR_CTRL = 4'h1;
