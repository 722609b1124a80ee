--- a/rtl/cancel_out.sv
+++ b/rtl/cancel_out.sv
@@ -16,7 +16,9 @@
 
   // clip counter (revision 1.2)
   input  logic            clip_clear,
-  output logic [15:0]     clip_count
+  output logic [15:0]     clip_count,
+  // lost clipped samples (revision 1.4)
+  output logic            clip_lost
 );
 
   // ADC port register
@@ -99,4 +101,15 @@
     end
   end
 
+  // CLIP_LOST (revision 1.4): set when a clipped sample goes uncounted
+  // because the sum passes 65,535, and kept until a clear lands or rst_n;
+  // a clear in the same cycle drops the old flag but not a new loss
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_lost <= 1'b0;
+    end else begin
+      clip_lost <= (!clip_clear && clip_lost) || clip_sum[16];
+    end
+  end
+
 endmodule
--- a/rtl/ec_thp.sv
+++ b/rtl/ec_thp.sv
@@ -47,6 +47,7 @@
   logic       clip_clear_hclk;
   logic       clip_clear;
   logic [15:0] clip_count;
+  logic       clip_lost;
   logic       cfg_start;
   logic       cfg_busy;
   logic       clk_ready_hclk;
@@ -339,7 +340,8 @@
     .ffe_sample(ffe_sample),
     .ffe_valid(ffe_valid),
     .clip_clear(clip_clear),
-    .clip_count(clip_count)
+    .clip_count(clip_count),
+    .clip_lost(clip_lost)
   );
 
   // accumulator readback
@@ -354,7 +356,7 @@
       end
     end
     if (rb_index == 6'(CLIP_INDEX)) begin
-      rb_data = {4'b0000, clip_count};
+      rb_data = {3'b000, clip_lost, clip_count};
     end
   end
 
--- a/rtl/ec_thp_pkg.sv
+++ b/rtl/ec_thp_pkg.sv
@@ -29,7 +29,7 @@
   } cfg_t;
 
   // register file
-  localparam logic [31:0] ID_VALUE = 32'h4543_0103;
+  localparam logic [31:0] ID_VALUE = 32'h4543_0104;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
