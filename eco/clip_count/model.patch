Revision 1.2 reference model: CLIP_COUNT at 0x194, CTRL[10] CLIP_CLEAR and ID 0x4543_0102
--- a/model/ec_thp_model.sv
+++ b/model/ec_thp_model.sv
@@ -14,6 +14,10 @@
   localparam int ACC_MIN = -524288;
   localparam int ACC_MAX = 524287;
 
+  // clip counter, read back after the taps and BW
+  localparam int CLIP_INDEX = TAPS + 1;
+  localparam int CLIP_MAX = 65535;
+
   typedef struct packed {
     logic signed [3:0] thp_tap;
     logic [5:0] head_delay;
@@ -85,6 +89,7 @@
     model_cfg_t cfg;
     bit tap_clear;
     bit bw_clear;
+    bit clip_clear;
 
     function new();
       reset();
@@ -94,10 +99,11 @@
       cfg = reset_cfg();
       tap_clear = 0;
       bw_clear = 0;
+      clip_clear = 0;
     endfunction
 
     function bit is_live(logic [11:0] addr);
-      return addr[11:2] >= 10'h040 && addr[11:2] <= 10'h064;
+      return addr[11:2] >= 10'h040 && addr[11:2] <= 10'h040 + CLIP_INDEX;
     endfunction
 
     function bit is_config(logic [11:0] addr);
@@ -110,7 +116,7 @@
     // STATUS is left to the caller, so is a live read
     function logic [31:0] read(logic [11:0] addr);
       case ({addr[11:2], 2'b00})
-        12'h000: return 32'h4543_0100;
+        12'h000: return 32'h4543_0102;
         12'h004: return {30'd0, cfg.bw_adapt, cfg.tap_adapt};
         12'h010: return {28'd0, cfg.thp_tap};
         12'h014: return {26'd0, cfg.head_delay};
@@ -149,6 +155,7 @@
           cfg.bw_adapt = word[1];
           if (word[8]) tap_clear = 1;
           if (word[9]) bw_clear = 1;
+          if (word[10]) clip_clear = 1;
         end
         12'h010: cfg.thp_tap = word[3:0];
         12'h014: cfg.head_delay = 6'(value < 16 ? 16 : value > 47 ? 47 : value);
@@ -166,12 +173,14 @@
 
     // what the next transfer carries; the clear bits go with it once
     function void take(output model_cfg_t carried, output bit carried_tap_clear,
-                       output bit carried_bw_clear);
+                       output bit carried_bw_clear, output bit carried_clip_clear);
       carried = cfg;
       carried_tap_clear = tap_clear;
       carried_bw_clear = bw_clear;
+      carried_clip_clear = clip_clear;
       tap_clear = 0;
       bw_clear = 0;
+      clip_clear = 0;
     endfunction
   endclass
 
@@ -212,6 +221,20 @@
     logic [15:0] dac_hold;
     logic [21:0] ffe_hold;
 
+    // Clipped samples counted on ffe_*. An FFE pair taken as seen at 1023 or
+    // -1024 may or may not have been clipped, so the count is kept as a range.
+    bit [1:0] ffe_clipped[8];
+    int clip_low;
+    int clip_high;
+    int clip_last_low;
+    int clip_last_high;
+    int clip_log_low[CYCLE_RING];
+    int clip_log_high[CYCLE_RING];
+
+    // checked samples by lane and sign: clipped, and at a limit unclipped
+    int clipped_samples[2][2];
+    int limit_samples[2][2];
+
     // Pairs in flight when a configuration lands may mix old and new fields.
     // Their DAC pairs are taken as observed and their FFE pairs go unchecked,
     // up to the ninth PCS pair after the landing.
@@ -230,6 +253,14 @@
       clear_state();
       foreach (acc_log[c, k]) acc_log[c][k] = 0;
       foreach (bw_log[c]) bw_log[c] = 0;
+      foreach (clip_log_low[c]) begin
+        clip_log_low[c] = 0;
+        clip_log_high[c] = 0;
+      end
+      foreach (clipped_samples[i, s]) begin
+        clipped_samples[i][s] = 0;
+        limit_samples[i][s] = 0;
+      end
       cycle = 0;
     endfunction
 
@@ -258,6 +289,11 @@
       ffe_exact_from = 0;
       foreach (ffe_free[s]) ffe_free[s] = 0;
       out_ffe_free = 0;
+      foreach (ffe_clipped[s]) ffe_clipped[s] = '0;
+      clip_low = 0;
+      clip_high = 0;
+      clip_last_low = 0;
+      clip_last_high = 0;
     endfunction
 
     function void copy_from(ec_thp_model other);
@@ -292,18 +328,35 @@
       mix_pairs = other.mix_pairs;
       ffe_pairs = other.ffe_pairs;
       ffe_distinct = other.ffe_distinct;
+      ffe_clipped = other.ffe_clipped;
+      clip_low = other.clip_low;
+      clip_high = other.clip_high;
+      clip_last_low = other.clip_last_low;
+      clip_last_high = other.clip_last_high;
+      clip_log_low = other.clip_log_low;
+      clip_log_high = other.clip_log_high;
+      clipped_samples = other.clipped_samples;
+      limit_samples = other.limit_samples;
     endfunction
 
     // A configuration that lands now is in force from the next cycle stepped.
     // A clear zeroes the accumulators at the end of that cycle and wins over
     // the update made there. With traffic paused only the estimates already
     // begun can mix (in_traffic 0); in traffic the pairs in flight can too.
+    // The clip clear acted at the landing edge, which ended the cycle last
+    // stepped, so the count restarts from that cycle's clipped samples. A
+    // landing that changes nothing the pairs in flight use (exact) mixes
+    // nothing.
     function void land(model_cfg_t new_cfg, bit tap_clear, bit bw_clear, bit in_traffic = 0,
-                       bit after_reset = 0);
+                       bit after_reset = 0, bit clip_clear = 0, bit exact = 0);
       cfg = new_cfg;
       if (tap_clear) clear_tap_due = 1;
       if (bw_clear) clear_bw_due = 1;
-      if (after_reset) return;
+      if (clip_clear) begin
+        clip_low = clip_last_low;
+        clip_high = clip_last_high;
+      end
+      if (after_reset || exact) return;
       ffe_exact_from = pairs + mix_pairs;
       if (in_traffic) begin
         dac_exact_from = pairs + mix_pairs;
@@ -345,8 +398,10 @@
       return int'((sum + 32) >>> 6);
     endfunction
 
-    // accumulator k (TAPS for bw_acc) as it stood during a cycle
+    // accumulator k (TAPS for bw_acc, CLIP_INDEX for the clip count's low
+    // end) as it stood during a cycle
     function int logged(int k, longint c);
+      if (k == CLIP_INDEX) return clip_log_low[c % CYCLE_RING];
       if (k == TAPS) return bw_log[c % CYCLE_RING];
       return acc_log[c % CYCLE_RING][k];
     endfunction
@@ -354,11 +409,28 @@
     function bit held_between(int k, longint first, longint last, int value);
       if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
       if (last > cycle - 1) last = cycle - 1;
-      for (longint c = first; c <= last; c++)
-        if (logged(k, c) == value) return 1;
+      for (longint c = first; c <= last; c++) begin
+        if (k == CLIP_INDEX) begin
+          if (value >= clip_log_low[c % CYCLE_RING] && value <= clip_log_high[c % CYCLE_RING]) return 1;
+        end else if (logged(k, c) == value) begin
+          return 1;
+        end
+      end
       return 0;
     endfunction
 
+    // widest range of the clip count over some cycles; 0 when it is known
+    function int clip_spread(longint first, longint last);
+      int spread;
+      if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
+      if (last > cycle - 1) last = cycle - 1;
+      spread = 0;
+      for (longint c = first; c <= last; c++)
+        if (clip_log_high[c % CYCLE_RING] - clip_log_low[c % CYCLE_RING] > spread)
+          spread = clip_log_high[c % CYCLE_RING] - clip_log_low[c % CYCLE_RING];
+      return spread;
+    endfunction
+
     function void schedule_update(logic [15:0] err_sample);
       int e0, e1, due, sign0, sign1, slot;
       longint adc_cycle, j;
@@ -401,15 +473,18 @@
       clear_bw_due = 0;
     endfunction
 
-    function logic [21:0] cancel(logic [19:0] adc_sample, longint j);
+    function logic [21:0] cancel(logic [19:0] adc_sample, longint j, output bit [1:0] clipped);
       int f[2];
       int a;
       int alt0, alt1;
+      int difference;
       bit distinct;
       distinct = 0;
       for (int i = 0; i < 2; i++) begin
         a = int'($signed(adc_sample[10 * i +: 10]));
-        f[i] = saturate(a - estimate(j, i) - bw_value(), -1024, 1023);
+        difference = a - estimate(j, i) - bw_value();
+        f[i] = saturate(difference, -1024, 1023);
+        clipped[i] = f[i] != difference;
         alt0 = saturate(a - estimate(j - 1, i) - bw_value(), -1024, 1023);
         alt1 = saturate(a - estimate(j + 1, i) - bw_value(), -1024, 1023);
         if (alt0 != f[i] && alt1 != f[i]) distinct = 1;
@@ -419,13 +494,37 @@
       return {11'(f[1]), 11'(f[0])};
     endfunction
 
+    // clipped samples of an FFE pair on the port; a pair taken as seen adds
+    // to the top of the range only
+    function void count_clips(logic [21:0] predicted, bit [1:0] clipped, bit taken_as_seen,
+                              logic [21:0] seen, ref int add_low, ref int add_high);
+      int f;
+      for (int i = 0; i < 2; i++) begin
+        if (taken_as_seen) begin
+          f = int'($signed(seen[11 * i +: 11]));
+          if (f == -1024 || f == 1023) add_high++;
+          continue;
+        end
+        f = int'($signed(predicted[11 * i +: 11]));
+        if (clipped[i]) begin
+          add_low++;
+          add_high++;
+          clipped_samples[i][f > 0]++;
+        end else if (f == -1024 || f == 1023) begin
+          limit_samples[i][f > 0]++;
+        end
+      end
+    endfunction
+
     // One cycle: the outputs expected in it, then what its inputs cause.
-    // ahead holds the outputs seen two cycles on, for pairs taken as observed
-    function port_out_t step(port_in_t in, port_out_t ahead = '0);
+    // ahead holds the outputs seen two cycles on, for pairs taken as observed,
+    // and seen those of this cycle, for an FFE pair taken as observed.
+    function port_out_t step(port_in_t in, port_out_t ahead = '0, port_out_t seen = '0);
       port_out_t expected;
       int slot, out_slot, x, y0, y1;
       longint j;
       bit pcs_taken;
+      int clip_add_low, clip_add_high;
 
       slot = int'(cycle % CYCLE_RING);
       out_slot = int'(cycle % 8);
@@ -437,6 +536,8 @@
         cfg = reset_cfg();
         acc_log[slot] = acc;
         bw_log[slot] = bw_acc;
+        clip_log_low[slot] = 0;
+        clip_log_high[slot] = 0;
         expected = '0;
         cycle++;
         return expected;
@@ -445,6 +546,8 @@
       // outputs due now
       expected = '0;
       out_ffe_free = 0;
+      clip_add_low = 0;
+      clip_add_high = 0;
       if (dac_due[out_slot]) begin
         dac_hold = dac_value[out_slot];
         expected.dac_valid = 1;
@@ -454,6 +557,8 @@
         ffe_hold = ffe_value[out_slot];
         expected.ffe_valid = 1;
         out_ffe_free = ffe_free[out_slot];
+        count_clips(ffe_value[out_slot], ffe_clipped[out_slot], out_ffe_free, seen.ffe_sample,
+                    clip_add_low, clip_add_high);
         ffe_due[out_slot] = 0;
         ffe_free[out_slot] = 0;
       end
@@ -464,6 +569,8 @@
       pairs_before[slot] = pairs;
       acc_log[slot] = acc;
       bw_log[slot] = bw_acc;
+      clip_log_low[slot] = clip_low;
+      clip_log_high[slot] = clip_high;
 
       if (ready && in.err_valid) schedule_update(in.err_sample);
 
@@ -501,9 +608,15 @@
       if (ready && in.adc_valid) begin
         ffe_due[(cycle + 3) % 8] = 1;
         ffe_free[(cycle + 3) % 8] = pairs_before[slot] < ffe_exact_from;
-        ffe_value[(cycle + 3) % 8] = cancel(in.adc_sample, pairs_before[slot]);
+        ffe_value[(cycle + 3) % 8] = cancel(in.adc_sample, pairs_before[slot], ffe_clipped[(cycle + 3) % 8]);
       end
 
+      // the count at the edge that ends this cycle, stopped at 65,535
+      clip_last_low = clip_add_low;
+      clip_last_high = clip_add_high;
+      clip_low = saturate(clip_low + clip_add_low, 0, CLIP_MAX);
+      clip_high = saturate(clip_high + clip_add_high, 0, CLIP_MAX);
+
       cycle++;
       return expected;
     endfunction
