--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -14,7 +14,8 @@
   localparam logic [7:0] BYTE_A = 8'h61;
   localparam logic [7:0] BYTE_B = 8'h62;
   localparam logic [127:0] PAYLOAD = {8{BYTE_B, BYTE_A}};
-  localparam int PAYLOAD_HITS = 8;
+  // one rule, reported once per flow
+  localparam int PAYLOAD_HITS = 1;
 
   logic clk;
   logic ring_clk;
