Revision 1.4 four-state bench: ID 0x4543_0104, and CLIP_COUNT with CLIP_LOST reads 0 after power-up
--- a/tests/ec_thp_4state_tb.sv
+++ b/tests/ec_thp_4state_tb.sv
@@ -182,8 +182,9 @@
     repeat (IDLE_CLK_CYCLES) @(posedge clk);
 
     // the clk domain is ready by now, so the live reads take the handshake
-    ahb_read("ID", 12'h000, 32'h4543_0103);
+    ahb_read("ID", 12'h000, 32'h4543_0104);
     ahb_read("BW", 12'h190, 32'h0000_0000);
+    // CLIP_LOST in bit 16 and the count below it, both known and 0
     ahb_read("CLIP_COUNT", 12'h194, 32'h0000_0000);
     repeat (40) @(posedge clk);
 
