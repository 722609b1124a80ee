Revision 1.4 reference model: CLIP_LOST in CLIP_COUNT[16], read with the count from one cycle, and ID 0x4543_0104
--- a/model/ec_thp_model.sv
+++ b/model/ec_thp_model.sv
@@ -116,7 +116,7 @@
     // STATUS is left to the caller, so is a live read
     function logic [31:0] read(logic [11:0] addr);
       case ({addr[11:2], 2'b00})
-        12'h000: return 32'h4543_0103;
+        12'h000: return 32'h4543_0104;
         12'h004: return {30'd0, cfg.bw_adapt, cfg.tap_adapt};
         12'h010: return {28'd0, cfg.thp_tap};
         12'h014: return {26'd0, cfg.head_delay};
@@ -239,6 +239,23 @@
     // clears that landed in the cycle in which the count reached 65,535
     int clip_clears_at_stop;
 
+    // CLIP_LOST, kept as a range beside the count: set for certain (low) or
+    // possibly set (high)
+    bit clip_lost_low;
+    bit clip_lost_high;
+    bit clip_lost_log_low[CYCLE_RING];
+    bit clip_lost_log_high[CYCLE_RING];
+
+    // Losses known exactly. A loss is a cycle whose clipped samples pass
+    // 65,535; the flag rises with the first.
+    bit clip_loss_now;
+    bit clip_loss_before;
+    int clip_rise_kind;
+    int clip_rises[3];           // from 65,534 + 2, 65,535 + 1, 65,535 + 2
+    int clip_exact_stops;        // 65,535 reached with no loss
+    int clip_clears_with_loss;   // clears landing in a cycle with a loss
+    int clip_clears_after_loss;  // clears landing in the cycle after one, with no clipped sample
+
     // Pairs in flight when a configuration lands may mix old and new fields.
     // Their DAC pairs are taken as observed and their FFE pairs go unchecked,
     // up to the ninth PCS pair after the landing.
@@ -260,7 +277,13 @@
       foreach (clip_log_low[c]) begin
         clip_log_low[c] = 0;
         clip_log_high[c] = 0;
+        clip_lost_log_low[c] = 0;
+        clip_lost_log_high[c] = 0;
       end
+      foreach (clip_rises[k]) clip_rises[k] = 0;
+      clip_exact_stops = 0;
+      clip_clears_with_loss = 0;
+      clip_clears_after_loss = 0;
       foreach (clipped_samples[i, s]) begin
         clipped_samples[i][s] = 0;
         limit_samples[i][s] = 0;
@@ -300,6 +323,11 @@
       clip_last_low = 0;
       clip_last_high = 0;
       clip_before_high = 0;
+      clip_lost_low = 0;
+      clip_lost_high = 0;
+      clip_loss_now = 0;
+      clip_loss_before = 0;
+      clip_rise_kind = -1;
     endfunction
 
     function void copy_from(ec_thp_model other);
@@ -343,6 +371,17 @@
       clip_clears_at_stop = other.clip_clears_at_stop;
       clip_log_low = other.clip_log_low;
       clip_log_high = other.clip_log_high;
+      clip_lost_low = other.clip_lost_low;
+      clip_lost_high = other.clip_lost_high;
+      clip_lost_log_low = other.clip_lost_log_low;
+      clip_lost_log_high = other.clip_lost_log_high;
+      clip_loss_now = other.clip_loss_now;
+      clip_loss_before = other.clip_loss_before;
+      clip_rise_kind = other.clip_rise_kind;
+      clip_rises = other.clip_rises;
+      clip_exact_stops = other.clip_exact_stops;
+      clip_clears_with_loss = other.clip_clears_with_loss;
+      clip_clears_after_loss = other.clip_clears_after_loss;
       clipped_samples = other.clipped_samples;
       limit_samples = other.limit_samples;
     endfunction
@@ -352,9 +391,9 @@
     // the update made there. With traffic paused only the estimates already
     // begun can mix (in_traffic 0); in traffic the pairs in flight can too.
     // The clip clear acted at the landing edge, which ended the cycle last
-    // stepped, so the count restarts from that cycle's clipped samples. A
-    // landing that changes nothing the pairs in flight use (exact) mixes
-    // nothing.
+    // stepped, so the count restarts from that cycle's clipped samples and
+    // CLIP_LOST is 0, since two samples can't pass 65,535. A landing that
+    // changes nothing the pairs in flight use (exact) mixes nothing.
     function void land(model_cfg_t new_cfg, bit tap_clear, bit bw_clear, bit in_traffic = 0,
                        bit after_reset = 0, bit clip_clear = 0, bit exact = 0);
       cfg = new_cfg;
@@ -362,8 +401,18 @@
       if (bw_clear) clear_bw_due = 1;
       if (clip_clear) begin
         if (clip_before_high < CLIP_MAX && clip_low == CLIP_MAX) clip_clears_at_stop++;
+        if (clip_loss_now) begin
+          clip_clears_with_loss++;
+          if (clip_rise_kind >= 0) clip_rises[clip_rise_kind]--;
+        end else if (clip_loss_before && clip_last_high == 0) begin
+          clip_clears_after_loss++;
+        end
         clip_low = clip_last_low;
         clip_high = clip_last_high;
+        clip_lost_low = 0;
+        clip_lost_high = 0;
+        clip_loss_now = 0;
+        clip_rise_kind = -1;
       end
       if (after_reset || exact) return;
       ffe_exact_from = pairs + mix_pairs;
@@ -428,6 +477,37 @@
       return 0;
     endfunction
 
+    // CLIP_LOST as it stood during a cycle: 0, 1, or -1 when unknown
+    function int lost_logged(longint c);
+      if (clip_lost_log_low[c % CYCLE_RING] != clip_lost_log_high[c % CYCLE_RING]) return -1;
+      return int'(clip_lost_log_low[c % CYCLE_RING]);
+    endfunction
+
+    // a CLIP_COUNT word, count and flag from the same cycle
+    function bit clip_word_between(longint first, longint last, logic [31:0] word);
+      int count;
+      int slot;
+      count = int'(word[15:0]);
+      if (word[31:17] != 0) return 0;
+      if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
+      if (last > cycle - 1) last = cycle - 1;
+      for (longint c = first; c <= last; c++) begin
+        slot = int'(c % CYCLE_RING);
+        if (count >= clip_log_low[slot] && count <= clip_log_high[slot] &&
+            word[16] >= clip_lost_log_low[slot] && word[16] <= clip_lost_log_high[slot]) return 1;
+      end
+      return 0;
+    endfunction
+
+    // whether CLIP_LOST is unknown in any of some cycles
+    function bit clip_lost_unknown(longint first, longint last);
+      if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
+      if (last > cycle - 1) last = cycle - 1;
+      for (longint c = first; c <= last; c++)
+        if (lost_logged(c) < 0) return 1;
+      return 0;
+    endfunction
+
     // widest range of the clip count over some cycles; 0 when it is known
     function int clip_spread(longint first, longint last);
       int spread;
@@ -525,6 +605,21 @@
       end
     endfunction
 
+    function void count_losses(int add_low, int add_high);
+      bit known;
+      known = clip_low == clip_high && add_low == add_high && clip_lost_low == clip_lost_high;
+      clip_loss_before = clip_loss_now;
+      clip_loss_now = known && clip_low + add_low > CLIP_MAX;
+      clip_rise_kind = -1;
+      if (known && !clip_lost_low && clip_loss_now) begin
+        clip_rise_kind = clip_low == CLIP_MAX - 1 ? 0 : add_low == 1 ? 1 : 2;
+        clip_rises[clip_rise_kind]++;
+      end
+      if (known && clip_low < CLIP_MAX && clip_low + add_low == CLIP_MAX) clip_exact_stops++;
+      clip_lost_low = clip_lost_low || clip_low + add_low > CLIP_MAX;
+      clip_lost_high = clip_lost_high || clip_high + add_high > CLIP_MAX;
+    endfunction
+
     // One cycle: the outputs expected in it, then what its inputs cause.
     // ahead holds the outputs seen two cycles on, for pairs taken as observed,
     // and seen those of this cycle, for an FFE pair taken as observed.
@@ -547,6 +642,8 @@
         bw_log[slot] = bw_acc;
         clip_log_low[slot] = 0;
         clip_log_high[slot] = 0;
+        clip_lost_log_low[slot] = 0;
+        clip_lost_log_high[slot] = 0;
         expected = '0;
         cycle++;
         return expected;
@@ -580,6 +677,8 @@
       bw_log[slot] = bw_acc;
       clip_log_low[slot] = clip_low;
       clip_log_high[slot] = clip_high;
+      clip_lost_log_low[slot] = clip_lost_low;
+      clip_lost_log_high[slot] = clip_lost_high;
 
       if (ready && in.err_valid) schedule_update(in.err_sample);
 
@@ -620,10 +719,12 @@
         ffe_value[(cycle + 3) % 8] = cancel(in.adc_sample, pairs_before[slot], ffe_clipped[(cycle + 3) % 8]);
       end
 
-      // the count at the edge that ends this cycle, stopped at 65,535
+      // the count and CLIP_LOST at the edge that ends this cycle, the count
+      // stopped at 65,535
       clip_last_low = clip_add_low;
       clip_last_high = clip_add_high;
       clip_before_high = clip_high;
+      count_losses(clip_add_low, clip_add_high);
       clip_low = saturate(clip_low + clip_add_low, 0, CLIP_MAX);
       clip_high = saturate(clip_high + clip_add_high, 0, CLIP_MAX);
 
