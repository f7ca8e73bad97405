--- a/rtl/dpd_ring.sv
+++ b/rtl/dpd_ring.sv
@@ -50,7 +50,7 @@
   localparam logic [4:0] ADDRESS_READBACK_BLOCK = 5'b00111;
 
   // identification and limits
-  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd1, 8'(K)};
+  localparam logic [31:0] IDENTITY = {16'hBA11, 8'd2, 8'(K)};
   localparam logic [DELAY_W-1:0] DELAY_MINIMUM = 9'd16;
   localparam logic [WINDOW_W-1:0] WINDOW_MINIMUM = 16'd255;
   localparam logic [2:0] COMMAND_FIRST = 3'd1;
