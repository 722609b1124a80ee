Revision 1.2 of ec_thp: the receive clip counter (CLIP_COUNT at 0x194, CTRL[10] CLIP_CLEAR, ID 0x4543_0102)
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -24,6 +24,7 @@
 
   // configuration transfer
   output cfg_t        cfg_hclk,
+  output logic        clip_clear_hclk,
   output logic        cfg_start,
   input  logic        cfg_busy,
   input  logic        clk_ready_hclk,
@@ -61,6 +62,7 @@
   logic [WINDOWS-1:0][10:0] win_delay;
   logic tap_clear;
   logic bw_clear;
+  logic clip_clear;
   logic pending;
   logic cfg_busy_status;
 
@@ -120,7 +122,7 @@
 
   assign read_word = (read_state == READ_RETRY) ? access_word : haddr[11:2];
   assign read_low = read_word[9:4] == '0;
-  assign read_tap = (read_word[9:6] == WORD_TAP0[9:6]) && (read_word[5:0] <= 6'(BW_INDEX));
+  assign read_tap = (read_word[9:6] == WORD_TAP0[9:6]) && (read_word[5:0] <= 6'(CLIP_INDEX));
   assign read_value = read_low ? image[read_word[3:0]] : '0;
 
   // write merge and clamping
@@ -220,6 +222,23 @@
   assign transfer_started = cfg_start & ~cfg_busy;
   assign cfg_busy_status = cfg_start | cfg_busy | reg_write;
 
+  // CLIP_CLEAR (revision 1.2) is carried beside the configuration copy, as
+  // TAP_CLEAR is, and kept out of cfg_t so that no field moves.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      clip_clear <= 1'b0;
+    end else begin
+      if (transfer_started) begin
+        clip_clear <= 1'b0;
+      end
+      if (reg_write && access_word[3:0] == WORD_CTRL[3:0] && merged[10]) begin
+        clip_clear <= 1'b1;
+      end
+    end
+  end
+
+  assign clip_clear_hclk = clip_clear;
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       pending <= 1'b1;
--- a/rtl/cancel_out.sv
+++ b/rtl/cancel_out.sv
@@ -12,7 +12,11 @@
   input  logic [9:0]      bw,
 
   output logic [21:0]     ffe_sample,
-  output logic            ffe_valid
+  output logic            ffe_valid,
+
+  // clip counter (revision 1.2)
+  input  logic            clip_clear,
+  output logic [15:0]     clip_count
 );
 
   // ADC port register
@@ -42,11 +46,13 @@
 
   // saturate to [-1024, 1023]
   logic [1:0][10:0] saturated;
+  logic [1:0]       clipped;
 
   for (genvar index = 0; index < 2; index++) begin : g_saturate
     logic [7:0] top;
 
     assign top = difference_held[index][17:10];
+    assign clipped[index] = !(top == 8'h00 || top == 8'hFF);
 
     always_comb begin
       if (top == 8'h00 || top == 8'hFF) begin
@@ -74,4 +80,23 @@
     end
   end
 
+  // clip counter: each lane's sample that leaves on ffe_* clipped adds one,
+  // in the cycle in which it is on the port; a clear restarts the count from
+  // that cycle's clipped samples, and the count stops at 65,535
+  logic [1:0]  clipped_held;
+  logic [16:0] clip_sum;
+
+  assign clip_sum = (clip_clear ? 17'd0 : {1'b0, clip_count})
+      + 17'(clipped_held[0]) + 17'(clipped_held[1]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clipped_held <= '0;
+      clip_count <= '0;
+    end else begin
+      clipped_held <= difference_valid ? clipped : 2'b00;
+      clip_count <= clip_sum[16] ? 16'hFFFF : clip_sum[15:0];
+    end
+  end
+
 endmodule
--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -14,6 +14,7 @@
 
   // hclk side
   input  cfg_t        cfg_hclk,
+  input  logic        clip_clear_hclk,
   input  logic        cfg_start,
   output logic        cfg_busy,
   output logic        clk_ready_hclk,
@@ -24,6 +25,7 @@
 
   // clk side
   output cfg_t        cfg,
+  output logic        clip_clear,
   output logic        ready,
   output logic [5:0]  rb_index,
   input  logic [19:0] rb_data
@@ -34,6 +36,7 @@
 
   // handshake signals
   cfg_t hold;
+  logic hold_clip_clear;
   logic cfg_req;
   logic cfg_ack_hclk;
   logic cfg_load;
@@ -68,6 +71,12 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (cfg_load) begin
+      hold_clip_clear <= clip_clear_hclk;
+    end
+  end
+
   // req and the ack synchronisers take no reset on this side. hresetn may fall
   // mid-transfer, and dropping req early would let hold reload while the clk
   // side is still taking it.
@@ -114,6 +123,9 @@
     end
   end
 
+  // CLIP_CLEAR acts in the cycle in which the transfer lands
+  assign clip_clear = cfg_capture & hold_clip_clear;
+
   sync_2ff #(.USE_RESET(1'b0)) u_ready_sync (
     .clk(hclk),
     .rst_n(1'b1),
--- a/rtl/ec_thp.sv
+++ b/rtl/ec_thp.sv
@@ -44,6 +44,9 @@
   // reset, register file and configuration crossing
   logic       clk_rst_n;
   cfg_t       cfg_hclk;
+  logic       clip_clear_hclk;
+  logic       clip_clear;
+  logic [15:0] clip_count;
   logic       cfg_start;
   logic       cfg_busy;
   logic       clk_ready_hclk;
@@ -78,6 +81,7 @@
     .hreadyout(hreadyout),
     .hresp(hresp),
     .cfg_hclk(cfg_hclk),
+    .clip_clear_hclk(clip_clear_hclk),
     .cfg_start(cfg_start),
     .cfg_busy(cfg_busy),
     .clk_ready_hclk(clk_ready_hclk),
@@ -94,6 +98,7 @@
     .clk_rst_n(clk_rst_n),
     .scan_en(scan_en),
     .cfg_hclk(cfg_hclk),
+    .clip_clear_hclk(clip_clear_hclk),
     .cfg_start(cfg_start),
     .cfg_busy(cfg_busy),
     .clk_ready_hclk(clk_ready_hclk),
@@ -102,6 +107,7 @@
     .rb_done(rb_done),
     .rb_data_hclk(rb_data_hclk),
     .cfg(cfg),
+    .clip_clear(clip_clear),
     .ready(ready),
     .rb_index(rb_index),
     .rb_data(rb_data)
@@ -331,7 +337,9 @@
     .estimate(estimate),
     .bw(bw),
     .ffe_sample(ffe_sample),
-    .ffe_valid(ffe_valid)
+    .ffe_valid(ffe_valid),
+    .clip_clear(clip_clear),
+    .clip_count(clip_count)
   );
 
   // accumulator readback
@@ -345,6 +353,9 @@
         rb_data = accumulators[tap];
       end
     end
+    if (rb_index == 6'(CLIP_INDEX)) begin
+      rb_data = {4'b0000, clip_count};
+    end
   end
 
   // scan chains are stitched in the layout
--- a/rtl/ec_thp_pkg.sv
+++ b/rtl/ec_thp_pkg.sv
@@ -29,7 +29,7 @@
   } cfg_t;
 
   // register file
-  localparam logic [31:0] ID_VALUE = 32'h4543_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4543_0102;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -44,6 +44,9 @@
   // readback index of the baseline-wander accumulator
   localparam int BW_INDEX = TAPS;
 
+  // readback index of the clip counter (CLIP_COUNT, revision 1.2)
+  localparam int CLIP_INDEX = TAPS + 1;
+
   // register file reset values, as the clk domain takes them
   localparam cfg_t CFG_RESET = {
     4'd0,                               // thp_tap
