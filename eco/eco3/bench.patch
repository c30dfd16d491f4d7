diff -ru a/tb/cfar_tb.sv b/tb/cfar_tb.sv
--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -11,7 +11,7 @@
   localparam real RESET_NS = 16.0;
   localparam logic [31:0] WINDOW_DEFAULT = 32'h0208_0103;
   localparam logic [31:0] MAP_ROWS_DEFAULT = 32'd512;
-  localparam logic [31:0] IDENT_VALUE = 32'hCFA0_0103;   // design code, major 1, minor 3
+  localparam logic [31:0] IDENT_VALUE = 32'hCFA0_0104;   // design code, major 1, minor 4
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_CTRL = 12'h000;
