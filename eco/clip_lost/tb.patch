Revision 1.4 testbench: CLIP_LOST at the stop, against CLIP_CLEAR and both resets, and the readback guard after a short hresetn
--- a/tb/ec_thp_tb.sv
+++ b/tb/ec_thp_tb.sv
@@ -122,7 +122,8 @@
   int echo_gain[$];
   int far_amplitude = 16;
   int dc_offset = 0;
-  int adc_mode = 0;          // 0 channel, 1 extremes, 2 random full range, 3 and 4 the 8 codes at each end
+  int adc_mode = 0;          // 0 channel, 1 extremes, 2 random full range, 3 and 4 the 8 codes at each end,
+                             // 5 -512 in lane 0 and 511 in lane 1
 
   // errors: 0 slicer, 1 extremes, 2 only what is injected
   int err_mode = 0;
@@ -208,6 +209,7 @@
       2: return int'($urandom % 1024) - 512;
       3: return -512 + int'($urandom % 8);
       4: return 511 - int'($urandom % 8);
+      5: return n % 2 == 0 ? -512 : 511;
       default: begin
         sum = 0;
         foreach (echo_delay[m]) sum += longint'(echo_gain[m]) * longint'(observed_sample(n - echo_delay[m]));
@@ -677,15 +679,19 @@
 
   function automatic void judge_clip_read(live_read_t read);
     int spread;
+    bit lost_unknown;
     clip_reads++;
     spread = model.clip_spread(read.first - 2, read.last + 1);
-    if (!model.held_between(CLIP_INDEX, read.first - 2, read.last + 1, read.value))
-      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d, model held %0d..%0d (range %0d wide at most)",
-                     read.value, read.first, read.last, model.logged(CLIP_INDEX, read.first - 2),
-                     model.logged(CLIP_INDEX, read.last + 1), spread));
-    else if (read.exact && spread != 0)
-      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d: the model knows the count only within %0d",
-                     read.value, read.first, read.last, spread));
+    lost_unknown = model.clip_lost_unknown(read.first - 2, read.last + 1);
+    if (!model.clip_word_between(read.first - 2, read.last + 1, 32'(read.value)))
+      fail($sformatf("CLIP_COUNT read %0d with CLIP_LOST %0d during cycles %0d..%0d, model held %0d..%0d with CLIP_LOST %0d..%0d (range %0d wide at most)",
+                     read.value & 'hFFFF, (read.value >> 16) & 1, read.first, read.last,
+                     model.logged(CLIP_INDEX, read.first - 2), model.logged(CLIP_INDEX, read.last + 1),
+                     model.lost_logged(read.first - 2), model.lost_logged(read.last + 1), spread));
+    else if (read.exact && (spread != 0 || lost_unknown))
+      fail($sformatf("CLIP_COUNT read %0d with CLIP_LOST %0d during cycles %0d..%0d: the model knows the count only within %0d%s",
+                     read.value & 'hFFFF, (read.value >> 16) & 1, read.first, read.last, spread,
+                     lost_unknown ? ", and not CLIP_LOST" : ""));
     else if (read.exact)
       clip_reads_exact++;
   endfunction
@@ -820,8 +826,8 @@
   function automatic void queue_live_read(logic [11:0] addr, logic [31:0] value, longint first, longint last);
     if (value[31:20] != {12{value[19]}})
       fail($sformatf("live read %h: %h is not 20 bits sign-extended", addr, value));
-    if (int'(addr[11:2]) - 'h40 == CLIP_INDEX && value[31:16] != 0)
-      fail($sformatf("CLIP_COUNT read %h: bits 31 to 16 are not 0", value));
+    if (int'(addr[11:2]) - 'h40 == CLIP_INDEX && value[31:17] != 0)
+      fail($sformatf("CLIP_COUNT read %h: bits 31 to 17 are not 0", value));
     if (first - 2 < check_next) fail($sformatf("live read %h from cycle %0d came after the checker", addr, first));
     live_reads.push_back('{int'(addr[11:2]) - 'h40, first, last, int'(value), clip_read_exact});
   endfunction
@@ -1650,6 +1656,7 @@
     reset_reads();
 
     clip_resets();
+    run_clip_lost(1);
   endtask
 
   // precoder against its defining sentence, every tap x previous output x symbol
@@ -1840,6 +1847,7 @@
 
     clip_counter();
     clip_clear_at_stop();
+    run_clip_lost(0);
   endtask
 
   // ---------------------------------------------------------------------
@@ -2077,6 +2085,9 @@
     events.push_back(ev);
   endfunction
 
+  // landing delay of a CTRL write, measured by clip_clear_at_stop
+  longint clear_delay = -1;
+
   // A CLIP_CLEAR that lands in the cycle in which the count reaches 65,535.
   // The landing can't be seen at the ports, so a TAP_CLEAR in clipped traffic
   // first measures the delay from a CTRL write to its landing. The delay is
@@ -2109,6 +2120,7 @@
     pause_traffic();
     while (events.size() > 0) wait_clk(1);
     delay = landing_cycle - write_cycle;
+    clear_delay = delay;
     $display("NOTE a CTRL write lands %0d clk cycles after the hclk edge before its address phase", delay);
 
     // 32,767 pairs of two clipped samples from a cleared count. E[j] takes
@@ -2314,6 +2326,342 @@
     adc_mode = 0;
     symbols_fixed = 0;
   endtask
+
+  // ---------------------------------------------------------------------
+  // CLIP_LOST (revision 1.4)
+  //
+  // Every call of a task is inlined in the simulator's build, where the main
+  // sequence is already one function of some 300,000 lines of C++. The
+  // CLIP_LOST steps run in an initial block of their own, which
+  // run_clip_lost starts and waits for, and they call their tasks from loops.
+
+  int clip_lost_request = -1;
+
+  task automatic run_clip_lost(int steps);
+    clip_lost_request = steps;
+    wait (clip_lost_request < 0);
+  endtask
+
+  initial begin
+    forever begin
+      wait (clip_lost_request >= 0);
+      if (clip_lost_request == 0) clip_lost_at_stop();
+      else clip_lost_resets();
+      clip_lost_request = -1;
+    end
+  end
+
+  task automatic expect_clip_word(logic [31:0] expected, string when);
+    logic [31:0] value;
+    read_clip_value(value);
+    if (value !== expected) fail($sformatf("CLIP_COUNT %h %s, %h planned", value, when, expected));
+  endtask
+
+  // Taps at 1 and bw at 511 (bw kept when keep_bw is set), adaptation off and
+  // the count cleared, traffic paused. With every history sample at +96 the
+  // estimate is 54, so an ADC code of -512 clips (-1077) and one of 511
+  // leaves as -54. Tap step 2 puts two error pairs of 127 at 2032.
+  task automatic taps_at_one(bit keep_bw);
+    logic [31:0] steps[$];
+    reg_write(12'h01C, 32'h0A02);
+    if (keep_bw) steps = '{32'h100, 32'h1, 32'h0, 32'h400};
+    else steps = '{32'h300, 32'h1, 32'h2, 32'h0, 32'h400};
+    foreach (steps[s]) begin
+      if (steps[s] == 32'h400) begin
+        adc_mode = 3;
+        run_traffic(20);
+        pause_traffic();
+      end
+      write_ctrl(steps[s]);
+      if (steps[s] == 32'h1 || steps[s] == 32'h2) inject_errors(8'sd127, 8'sd127, steps[s] == 32'h1 ? 2 : 3);
+    end
+  endtask
+
+  // ADC pairs with traffic paused before and after
+  task automatic adc_pairs(int mode, int count, int cycles = 20);
+    adc_mode = mode;
+    adc_pairs_left = count;
+    run_traffic(cycles);
+    pause_traffic();
+    if (adc_pairs_left != 0) fail($sformatf("%0d of %0d ADC pairs left over", adc_pairs_left, count));
+    adc_pairs_left = -1;
+  endtask
+
+  // model figures once the checker has caught up
+  task automatic checker_caught_up();
+    wait_clk(LAG + HORIZON + 64);
+    while (events.size() > 0) wait_clk(1);
+  endtask
+
+  // Three counts from a clear, each read exactly: 65,534 + 2, then 65,534 +
+  // 1 + 1 and 65,533 + 2 + 2, which stop exactly before the loss. The first
+  // is followed by CLIP_CLEAR in clipped traffic at the stop, the second by
+  // a clear landing in the cycle after a loss, the third by hresetn and by
+  // rst_n at its minimum length in clipped traffic.
+  task automatic clip_lost_at_stop();
+    ahb_xfer_t xs[$];
+    logic [31:0] value;
+    longint write_cycle, first_pair;
+    int rises[3], stops, with_loss, after_loss;
+    int targets[3], count, added;
+    int step_modes[3][2];
+    logic [31:0] step_words[3][2];
+
+    targets = '{65534, 65534, 65533};
+    step_modes = '{'{3, 0}, '{5, 5}, '{3, 3}};
+    step_words = '{'{32'h0001_FFFF, 0}, '{32'h0000_FFFF, 32'h0001_FFFF}, '{32'h0000_FFFF, 32'h0001_FFFF}};
+
+    $display("NOTE cycle %0d: CLIP_LOST at the stop", clk_cycle);
+    pause_traffic();
+    err_on = 0;
+    symbols_fixed = 1;
+    adc_mode = 3;
+    run_traffic(700);
+    pause_traffic();
+    checker_caught_up();
+    rises = model.clip_rises;
+    stops = model.clip_exact_stops;
+    with_loss = model.clip_clears_with_loss;
+    after_loss = model.clip_clears_after_loss;
+
+    for (int climb = 0; climb < 3; climb++) begin
+      taps_at_one(climb > 0);
+
+      // two clipped samples a pair, one for the last when the target is odd
+      adc_pairs(3, targets[climb] / 2, targets[climb] / 2 + 40);
+      if (targets[climb] % 2 == 1) adc_pairs(5, 1);
+      expect_clip_word(32'(targets[climb]), $sformatf("after %0d clipped samples", targets[climb]));
+      count = targets[climb];
+      for (int step = 0; step < 2; step++) begin
+        if (step_modes[climb][step] == 0) continue;
+        added = step_modes[climb][step] == 3 ? 2 : 1;
+        adc_pairs(step_modes[climb][step], 1);
+        expect_clip_word(step_words[climb][step], $sformatf("after %0d + %0d", count, added));
+        count = count + added > 65535 ? 65535 : count + added;
+      end
+
+      adc_mode = 3;
+      case (climb)
+        // CLIP_CLEAR with TAP_CLEAR in clipped traffic at the stop. The
+        // cleared taps show at the FFE port, which places the landing.
+        0: begin
+          run_traffic(100);
+          hclk_sync();
+          write_cycle = clk_cycle;
+          xs = '{xfer(1, 12'h004, 32'h500)};
+          ahb_run(xs, 0);
+          push_clear_landing(write_cycle);
+          run_traffic(200);
+        end
+        // A clipped pair on the port in the cycle before CLIP_CLEAR with
+        // TAP_CLEAR lands, from the delay measured before, and an ADC gap
+        // that leaves the landing cycle without one
+        1: begin
+          hclk_sync();
+          write_cycle = clk_cycle;
+          first_pair = write_cycle + clear_delay - 5;
+          if (clear_delay < 0 || first_pair <= clk_cycle)
+            fail($sformatf("landing delay %0d leaves no time for the pair", clear_delay));
+          adc_gap_cycles.push_back(first_pair + 1);
+          xs = '{xfer(1, 12'h004, 32'h500)};
+          fork
+            ahb_run(xs, 0);
+            begin
+              while (clk_cycle < first_pair) wait_clk(1);
+              pcs_on = 1;
+              adc_on = 1;
+            end
+          join
+          push_clear_landing(write_cycle);
+          wait_clk(200);
+        end
+        // hresetn keeps the flag, rst_n clears it
+        default: begin
+          hclk_sync();
+          hresetn = 0;
+          regs.reset();
+          wait_hclk(4);
+          hresetn = 1;
+          wait_cfg_idle();
+          push_land(clk_cycle, 1, 0, 1);
+          expect_clip_word(32'h0001_FFFF, "after hresetn");
+          run_traffic(50);
+          rst_n_at_phases(reset_phase(draw(4)), 4.0 * hclk_period, -1);
+          check_ready_bound();
+        end
+      endcase
+      pause_traffic();
+      read_clip_value(value);
+      if (value[31:16] !== 16'd0 || value[15:0] > 16'd40 || (climb == 2 && value !== 32'd0))
+        fail($sformatf("CLIP_COUNT %h after %s", value,
+                       climb == 0 ? "a clear in clipped traffic at the stop" :
+                       climb == 1 ? "a clear in the cycle after a loss" : "rst_n"));
+    end
+
+    checker_caught_up();
+    foreach (rises[k]) rises[k] = model.clip_rises[k] - rises[k];
+    stops = model.clip_exact_stops - stops;
+    with_loss = model.clip_clears_with_loss - with_loss;
+    after_loss = model.clip_clears_after_loss - after_loss;
+    $display("NOTE CLIP_LOST: set from 65,534 + 2 %0d, 65,535 + 1 %0d, 65,535 + 2 %0d times; 65,535 reached exactly %0d times; %0d clears in a cycle with a loss, %0d in the cycle after one",
+             rises[0], rises[1], rises[2], stops, with_loss, after_loss);
+    if (rises[0] != 1 || rises[1] != 1 || rises[2] != 1 || stops != 2)
+      fail("CLIP_LOST steps at the stop not each met once");
+    if (with_loss != 1) fail($sformatf("%0d clears landed in a cycle with a loss, 1 planned", with_loss));
+    if (after_loss != 1) fail($sformatf("%0d clears landed in the cycle after a loss, 1 planned", after_loss));
+    adc_mode = 0;
+    symbols_fixed = 0;
+  endtask
+
+  // hresetn low for pulse hclk cycles from fall hclk edges into a live read
+  // of addr (0: in its address phase), and a live read of next in the first
+  // hclk cycle after it. A pulse shorter than the 4-cycle minimum can end
+  // while the request of the cut read is still unanswered, and that answer
+  // must not go to the next read. Returns the wait states of the next read.
+  task automatic hresetn_pulse_over_read(logic [11:0] addr, logic [11:0] next, int fall, int pulse,
+                                         output int waits, output bit cut);
+    ahb_xfer_t xs[$];
+    longint first;
+    bit ended;
+
+    ended = 0;
+    cut = 1;
+    hclk_sync();
+    first = clk_cycle;
+    for (int cycle = 0; cycle < fall + pulse; cycle++) begin
+      if (cycle == 0) drive_address(xfer(0, addr));
+      else drive_address(idle_xfer());
+      if (cycle == fall) begin
+        hresetn = 0;
+        regs.reset();
+      end
+      @(negedge hclk);
+      if (cycle > 0 && !ended && hreadyout === 1'b1) begin
+        ended = 1;
+        if (cycle <= fall) begin
+          cut = 0;
+          clip_read_exact = 1;
+          queue_live_read(addr, hrdata, first, clk_cycle);
+          clip_read_exact = 0;
+        end else if (hrdata !== 32'd0) begin
+          fail($sformatf("HRESETN: read of %h answered %h in the cycle after hresetn was taken, not 0", addr, hrdata));
+        end
+      end
+      @(posedge hclk);
+      #1;
+    end
+    hresetn = 1;
+
+    // the cut read may end in the cycle of the next address phase
+    xs = '{xfer(0, next)};
+    clip_read_exact = 1;
+    fork
+      ahb_run(xs, 0);
+      begin
+        @(negedge hclk);
+        if (!ended && hrdata !== 32'd0)
+          fail($sformatf("HRESETN: read of %h answered %h in the cycle after hresetn was taken, not 0", addr, hrdata));
+      end
+    join
+    clip_read_exact = 0;
+    waits = bus_waits[0];
+
+    // the transfer that hresetn starts lands with traffic paused
+    wait_cfg_idle();
+    push_land(clk_cycle, 1, 0, 1);
+  endtask
+
+  // CLIP_LOST set against both resets: the count at its stop, hresetn over
+  // CLIP_COUNT and BW reads, then rst_n at its minimum length
+  task automatic clip_lost_resets();
+    ahb_xfer_t xs[$];
+    logic [31:0] ctrl[2];
+    logic [11:0] pair[2];
+    int waits, guarded, cuts;
+    bit read_done, first_cycle, cut;
+
+    $display("NOTE cycle %0d: CLIP_LOST against the resets", clk_cycle);
+    pause_traffic();
+    err_on = 0;
+    adc_mode = 2;
+    symbols_fixed = 1;
+    pair = '{12'h194, 12'h190};
+
+    for (int stage = 0; stage < 3; stage++) begin
+      case (stage)
+        // BW away from 0 and from the CLIP_COUNT word, then the taps at 511
+        // take the count to its stop
+        0: begin
+          reg_write(12'h01C, 32'h0A0A);
+          ctrl = '{32'h2, 32'h0};
+          foreach (ctrl[c]) begin
+            write_ctrl(ctrl[c]);
+            if (c == 0) inject_errors(8'sd127, 8'sd127, 1);
+          end
+          run_traffic(33000);
+        end
+
+        // hresetn of 1 to 4 hclk cycles over each cycle of a read, CLIP_COUNT
+        // then BW and the other way round. A plain live read has 4 to 6 wait
+        // states; one that waits out the cut read's request first has more.
+        1: begin
+          guarded = 0;
+          cuts = 0;
+          for (int pulse = 1; pulse <= 4; pulse++) begin
+            for (int fall = 0; fall <= 8; fall++) begin
+              for (int order = 0; order < 2; order++) begin
+                hresetn_pulse_over_read(pair[order], pair[1 - order], fall, pulse, waits, cut);
+                if (waits > 6) guarded++;
+                if (cut && pair[order] == 12'h194 && fall > 0) cuts++;
+              end
+            end
+          end
+          $display("NOTE hresetn of 1 to 4 hclk cycles over CLIP_COUNT and BW reads: %0d CLIP_COUNT reads cut, %0d next reads waited for the cut read's request, at most %0d wait states",
+                   cuts, guarded, bus_rules.most_live_waits);
+          if (guarded < 4) fail($sformatf("only %0d reads after a short hresetn met the cut read's request", guarded));
+          if (cuts < 16) fail($sformatf("only %0d CLIP_COUNT reads cut by hresetn", cuts));
+        end
+
+        // rst_n at its minimum length in clipped traffic, falling a few ps
+        // after the hclk edge that takes a CLIP_COUNT read, and a CLIP_COUNT
+        // read in the first hclk cycle after it rises. The early fall ends the
+        // cut read three hclk edges later, before the rise.
+        default: begin
+          run_traffic(20);
+          xs = '{xfer(0, 12'h194)};
+          read_done = 0;
+          first_cycle = 0;
+          fork
+            begin
+              ahb_run(xs);
+              read_done = 1;
+              judge_reset_read(12'h194, "interrupted", 0);
+              wait (rst_n === 1'b1);
+              clip_read_exact = 1;
+              ahb_run(xs);
+              clip_read_exact = 0;
+              first_cycle = bus_taken[0] < rst_rise_time + 2.0 * hclk_period;
+            end
+            begin
+              wait (hreadyout === 1'b0 || read_done);
+              if (!read_done) begin
+                #(0.001 * real'(1 + draw(5)));
+                hold_rst_n(4.0 * hclk_period, -1);
+              end else begin
+                fail("READ IN RESET: CLIP_COUNT read had no wait state to interrupt");
+              end
+            end
+          join
+          if (!first_cycle) fail("the CLIP_COUNT read after rst_n missed the first hclk cycle after its rise");
+          check_ready_bound();
+        end
+      endcase
+      pause_traffic();
+      expect_clip_word(stage < 2 ? 32'h0001_FFFF : 32'h0, stage == 0 ? "at the stop" : stage == 1 ? "after hresetn" : "after rst_n");
+    end
+    adc_mode = 0;
+    symbols_fixed = 0;
+  endtask
 
   // ---------------------------------------------------------------------
   // clocks, watchdog, verdict
