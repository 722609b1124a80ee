Revision 1.2 testbench: clip counter checks in the extremes run, CLIP_COUNT reads judged against the model
--- a/tb/ec_thp_tb.sv
+++ b/tb/ec_thp_tb.sv
@@ -114,13 +114,14 @@
   // symbols: random, or from a queue of pairs when one is given
   bit symbols_queued = 0;
   logic [3:0] symbol_queue[$];
+  bit symbols_fixed = 0;     // every symbol +3
 
   // echo channel, in symbols, with gains in canceller tap units
   int echo_delay[$];
   int echo_gain[$];
   int far_amplitude = 16;
   int dc_offset = 0;
-  int adc_mode = 0;          // 0 channel, 1 extremes, 2 random full range
+  int adc_mode = 0;          // 0 channel, 1 extremes, 2 random full range, 3 and 4 the 8 codes at each end
 
   // errors: 0 slicer, 1 extremes, 2 only what is injected
   int err_mode = 0;
@@ -204,6 +205,8 @@
         endcase
       end
       2: return int'($urandom % 1024) - 512;
+      3: return -512 + int'($urandom % 8);
+      4: return 511 - int'($urandom % 8);
       default: begin
         sum = 0;
         foreach (echo_delay[m]) sum += longint'(echo_gain[m]) * longint'(observed_sample(n - echo_delay[m]));
@@ -299,7 +302,7 @@
       if (applied.pcs_valid && symbol_queue.size() > 0) applied.pcs_sym = symbol_queue.pop_front();
       else applied.pcs_valid = 0;
     end else begin
-      applied.pcs_sym = 4'($urandom);
+      applied.pcs_sym = symbols_fixed ? 4'hF : 4'($urandom);
     end
     if (count_gaps && pcs_on && !applied.pcs_valid) gap_residue[bench_pairs % 64] = 1;
 
@@ -470,7 +473,9 @@
     model_cfg_t cfg;
     bit tap_clear;
     bit bw_clear;
+    bit clip_clear;
     bit after_reset;
+    bit exact;
     // search: up to two landings, in order; the first may not happen
     int landings;
     longint low[2];
@@ -484,6 +489,7 @@
     longint first;
     longint last;
     int value;
+    bit exact;
   } live_read_t;
 
   checker_event_t events[$];
@@ -492,13 +498,14 @@
   longint cycles_compared = 0;
   longint landings_found = 0;
 
-  function automatic void push_land(longint cycle, bit from_registers, bit after_reset = 0);
+  function automatic void push_land(longint cycle, bit from_registers, bit after_reset = 0, bit exact = 0);
     checker_event_t ev;
     ev = '{default: '0};
     ev.cycle = cycle;
     ev.after_reset = after_reset;
+    ev.exact = exact;
     ev.search = 0;
-    if (from_registers) regs.take(ev.cfg, ev.tap_clear, ev.bw_clear);
+    if (from_registers) regs.take(ev.cfg, ev.tap_clear, ev.bw_clear, ev.clip_clear);
     else ev.cfg = reset_cfg();
     events.push_back(ev);
   endfunction
@@ -511,7 +518,7 @@
   // the model's outputs for cycle c, with an unchecked FFE pair taken as seen
   function automatic port_out_t predict(ec_thp_model target, longint c);
     port_out_t expected;
-    expected = target.step(log_in[c % LOG], log_out[(c + 2) % LOG]);
+    expected = target.step(log_in[c % LOG], log_out[(c + 2) % LOG], log_out[c % LOG]);
     if (target.out_ffe_free) begin
       expected.ffe_sample = log_out[c % LOG].ffe_sample;
       target.ffe_hold = expected.ffe_sample;
@@ -519,8 +526,14 @@
     return expected;
   endfunction
 
-  // a landing in traffic: pairs precoded in the two cycles before it are taken as seen
-  function automatic void land_in_traffic(ec_thp_model target, longint c, model_cfg_t cfg);
+  // a landing in traffic: pairs precoded in the two cycles before it are taken as seen,
+  // unless it changes nothing that the pairs in flight use (exact)
+  function automatic void land_in_traffic(ec_thp_model target, longint c, model_cfg_t cfg, bit exact = 0,
+                                          bit tap_clear = 0, bit clip_clear = 0);
+    if (exact) begin
+      target.land(cfg, tap_clear, 0, 1, 0, clip_clear, 1);
+      return;
+    end
     target.land(cfg, 0, 0, 1);
     for (longint p = c - 2; p < c; p++)
       if (log_in[p % LOG].pcs_valid && log_in[p % LOG].ready && !log_in[p % LOG].in_reset)
@@ -537,16 +550,15 @@
   endfunction
 
   // mismatches of a trial from cycle first to last, with landings placed
-  function automatic int replay(ec_thp_model trial, longint first, longint last,
-                                longint land0, model_cfg_t cfg0, longint land1, model_cfg_t cfg1,
-                                output longint first_bad);
+  function automatic int replay(ec_thp_model trial, longint first, longint last, checker_event_t ev,
+                                longint land0, longint land1, output longint first_bad);
     port_out_t expected;
     int bad;
     bad = 0;
     first_bad = last + 1;
     for (longint c = first; c <= last; c++) begin
-      if (c == land0) land_in_traffic(trial, c, cfg0);
-      if (c == land1) land_in_traffic(trial, c, cfg1);
+      if (c == land0) land_in_traffic(trial, c, ev.landing_cfg[0], ev.exact, ev.tap_clear, ev.clip_clear);
+      if (c == land1) land_in_traffic(trial, c, ev.landing_cfg[1]);
       expected = predict(trial, c);
       if (log_check[c % LOG] && expected !== log_out[c % LOG]) begin
         if (bad == 0) first_bad = c;
@@ -572,8 +584,7 @@
 
     for (longint l0 = start0; l0 <= ev.high[0] && !found; l0++) begin
       trial.copy_from(model);
-      bad = replay(trial, check_next, last, l0 < ev.low[0] ? -1 : l0, ev.landing_cfg[0], -1, ev.landing_cfg[0],
-                   first_bad);
+      bad = replay(trial, check_next, last, ev, l0 < ev.low[0] ? -1 : l0, -1, first_bad);
       if (ev.landings == 1) begin
         if (bad < fewest) begin
           fewest = bad;
@@ -587,8 +598,7 @@
       for (longint l1 = first_bad - 8; l1 <= stop1 && !found; l1++) begin
         if (l1 < ev.low[1] || l1 <= l0) continue;
         trial.copy_from(model);
-        bad = replay(trial, check_next, last, l0 < ev.low[0] ? -1 : l0, ev.landing_cfg[0], l1,
-                     ev.landing_cfg[1], second_bad);
+        bad = replay(trial, check_next, last, ev, l0 < ev.low[0] ? -1 : l0, l1, second_bad);
         if (bad < fewest) begin
           fewest = bad;
           best_bad = second_bad;
@@ -611,7 +621,8 @@
     while (check_next <= m - LAG) begin
       if (events.size() > 0 && events[0].cycle <= check_next) begin
         if (!events[0].search) begin
-          model.land(events[0].cfg, events[0].tap_clear, events[0].bw_clear, 0, events[0].after_reset);
+          model.land(events[0].cfg, events[0].tap_clear, events[0].bw_clear, 0, events[0].after_reset,
+                     events[0].clip_clear, events[0].exact);
           void'(events.pop_front());
           continue;
         end
@@ -629,6 +640,10 @@
     while (live_reads.size() > 0 && live_reads[0].last + 2 < check_next) begin
       live_read_t read;
       read = live_reads.pop_front();
+      if (read.k == CLIP_INDEX) begin
+        judge_clip_read(read);
+        continue;
+      end
       if (!model.held_between(read.k, read.first - 2, read.last + 1, read.value)) begin
         string where;
         where = "";
@@ -645,6 +660,26 @@
     end
   endfunction
 
+  // CLIP_COUNT reads: the model may hold a range where it took an FFE pair
+  // as seen, and a read marked exact must meet a count that it knows
+  int clip_reads = 0;
+  int clip_reads_exact = 0;
+
+  function automatic void judge_clip_read(live_read_t read);
+    int spread;
+    clip_reads++;
+    spread = model.clip_spread(read.first - 2, read.last + 1);
+    if (!model.held_between(CLIP_INDEX, read.first - 2, read.last + 1, read.value))
+      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d, model held %0d..%0d (range %0d wide at most)",
+                     read.value, read.first, read.last, model.logged(CLIP_INDEX, read.first - 2),
+                     model.logged(CLIP_INDEX, read.last + 1), spread));
+    else if (read.exact && spread != 0)
+      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d: the model knows the count only within %0d",
+                     read.value, read.first, read.last, spread));
+    else if (read.exact)
+      clip_reads_exact++;
+  endfunction
+
   // ---------------------------------------------------------------------
   // AHB master, driven 1 ns after the rising edge and sampled at the falling one
 
@@ -770,11 +805,15 @@
 
   // A live read goes to the checker as it completes, while the model still
   // holds the cycles it spans.
+  bit clip_read_exact = 0;
+
   function automatic void queue_live_read(logic [11:0] addr, logic [31:0] value, longint first, longint last);
     if (value[31:20] != {12{value[19]}})
       fail($sformatf("live read %h: %h is not 20 bits sign-extended", addr, value));
+    if (int'(addr[11:2]) - 'h40 == CLIP_INDEX && value[31:16] != 0)
+      fail($sformatf("CLIP_COUNT read %h: bits 31 to 16 are not 0", value));
     if (first - 2 < check_next) fail($sformatf("live read %h from cycle %0d came after the checker", addr, first));
-    live_reads.push_back('{int'(addr[11:2]) - 'h40, first, last, int'(value)});
+    live_reads.push_back('{int'(addr[11:2]) - 'h40, first, last, int'(value), clip_read_exact});
   endfunction
 
   // expected read data; live reads are judged elsewhere
@@ -826,12 +865,13 @@
 
   // After configuration writes with traffic paused: wait for the transfer and
   // let the model take the register values at once.
-  task automatic settle();
+  // exact: the writes changed nothing that the pairs in flight use
+  task automatic settle(bit exact = 0);
     wait_hclk(2);
     wait_cfg_idle();
     wait_clk(4);
     err_quiet_below = bench_pairs + model.mix_pairs;
-    push_land(clk_cycle, 1);
+    push_land(clk_cycle, 1, 0, exact);
   endtask
 
   task automatic wait_ready();
@@ -1785,6 +1825,212 @@
     run_traffic(600);
     pause_traffic();
     read_all_taps();
+
+    clip_counter();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // clip counter
+
+  // one error pair at a time, traffic paused
+  task automatic inject_errors(logic [7:0] e0, logic [7:0] e1, int times);
+    repeat (times) begin
+      @(negedge clk);
+      inject_value = {e1, e0};
+      inject_now = 1;
+      wait_clk(8);
+    end
+  endtask
+
+  // CTRL alone with traffic paused and errors off, so no pair can mix
+  task automatic write_ctrl(logic [31:0] value);
+    reg_write(12'h004, value);
+    settle(1);
+  endtask
+
+  task automatic read_clip_count();
+    logic [31:0] value;
+    clip_read_exact = 1;
+    reg_read(12'h194, value);
+    clip_read_exact = 0;
+  endtask
+
+  // With every history sample at +96 (symbol +3, precoder tap 0) every tap
+  // sees the same signs, so an error moves all 36 taps alike. Small taps
+  // with random symbols give an estimate within about 20 of 0, which puts
+  // the ADC codes at either end of the range just around the clip point.
+  // Taps at 511 with +96 samples give an estimate of 27594, so every sample
+  // clips.
+  task automatic clip_counter();
+    ahb_xfer_t xs[$];
+    checker_event_t ev;
+    logic [31:0] value;
+    longint write_cycle;
+    real fall_delay;
+    bit read_done;
+
+    pause_traffic();
+    err_on = 0;
+    reg_read(12'h194, value);
+    $display("NOTE cycle %0d: clip counter, %0d after the extremes", clk_cycle, value);
+
+    // taps at 1 and bw at 511
+    configure(0, 16, 28, 200, 600, 1029, 0, 2, 10, 32'h300);
+    adc_mode = 2;
+    symbols_fixed = 1;
+    run_traffic(700);
+    pause_traffic();
+    write_ctrl(32'h1);
+    inject_errors(8'sd127, 8'sd127, 2);
+    write_ctrl(32'h2);
+    inject_errors(8'sd127, 8'sd127, 3);
+    write_ctrl(32'h400);
+    read_clip_count();
+
+    // -1024 clipped and unclipped, with and without gaps
+    symbols_fixed = 0;
+    adc_mode = 3;
+    run_traffic(800);
+    adc_strobe = 1;
+    run_traffic(800);
+    adc_strobe = 0;
+    pause_traffic();
+    read_clip_count();
+
+    // bw at -512, then 1023 clipped and unclipped. The landings between
+    // carry no clear and must keep the count.
+    write_ctrl(32'h2);
+    inject_errors(-8'sd128, -8'sd128, 5);
+    write_ctrl(32'h0);
+    read_clip_count();
+    adc_mode = 4;
+    run_traffic(800);
+    adc_strobe = 1;
+    run_traffic(800);
+    adc_strobe = 0;
+    pause_traffic();
+    read_clip_count();
+
+    // taps at 511, the count cleared with traffic paused
+    symbols_fixed = 1;
+    run_traffic(700);
+    pause_traffic();
+    reg_write(12'h01C, 32'h0A0A);
+    write_ctrl(32'h1);
+    inject_errors(8'sd127, 8'sd127, 3);
+    write_ctrl(32'h400);
+    read_clip_count();
+
+    // Both samples clip in every pair, so 30,000 cycles give 60,000 and the
+    // strobe's gaps are on the port when the count reaches 65,535.
+    $display("NOTE cycle %0d: clip counter to its stop", clk_cycle);
+    fork
+      run_traffic(30000);
+      begin
+        wait_clk(15000);
+        reg_read(12'h194, value);
+      end
+    join
+    adc_strobe = 1;
+    run_traffic(4000);
+    adc_strobe = 0;
+    run_traffic(200);
+    pause_traffic();
+    read_clip_count();
+
+    // rst_n at 65,535 with every sample clipping, a read that its fall
+    // interrupts and reads while it is low
+    run_traffic(20);
+    xs = '{xfer(0, 12'h194)};
+    fall_delay = 0.001 * real'(1 + draw(3748));
+    read_done = 0;
+    fork
+      begin
+        ahb_run(xs);
+        read_done = 1;
+        judge_reset_read(12'h194, "interrupted", 0);
+        while (rst_n === 1'b0) begin
+          ahb_run(xs);
+          if (bus_taken[0] > rst_fall_time && (rst_rise_time < rst_fall_time || bus_taken[0] < rst_rise_time))
+            judge_reset_read(12'h194, "while rst_n is low,", 0);
+        end
+      end
+      begin
+        wait (hreadyout === 1'b0 || read_done);
+        if (!read_done) begin
+          #(fall_delay);
+          hold_rst_n(10.0 * hclk_period, reset_phase(draw(4)));
+        end else begin
+          fail("READ IN RESET: CLIP_COUNT read had no wait state to interrupt");
+        end
+      end
+    join
+    check_ready_bound();
+    run_traffic(100);
+    pause_traffic();
+    read_clip_count();
+
+    // taps at 511 again, then CLIP_CLEAR with TAP_CLEAR in full traffic.
+    // The cleared taps show at the FFE port, which fixes the landing cycle,
+    // and every sample up to them clips. Reads run while it lands.
+    run_traffic(700);
+    pause_traffic();
+    write_ctrl(32'h1);
+    inject_errors(8'sd127, 8'sd127, 3);
+    write_ctrl(32'h0);
+    run_traffic(100);
+    hclk_sync();
+    write_cycle = clk_cycle;
+    xs = '{xfer(1, 12'h004, 32'h500)};
+    ahb_run(xs, 0);
+    ev = '{default: '0};
+    ev.cycle = write_cycle - 8;
+    ev.search = 1;
+    ev.landings = 1;
+    ev.exact = 1;
+    ev.low[0] = write_cycle;
+    ev.high[0] = write_cycle + longint'($ceil(12 * hclk_period / clk_period));
+    regs.take(ev.landing_cfg[0], ev.tap_clear, ev.bw_clear, ev.clip_clear);
+    events.push_back(ev);
+    xs = '{xfer(0, 12'h194), xfer(0, 12'h194), xfer(0, 12'h194)};
+    ahb_run(xs);
+    run_traffic(200);
+    pause_traffic();
+    read_clip_count();
+
+    // hresetn alone keeps the count. It falls while the THP_TAP transfer is
+    // in flight, so the CLIP_CLEAR written behind it is dropped.
+    xs = '{xfer(1, 12'h010, 32'h3), xfer(1, 12'h004, 32'h400)};
+    ahb_run(xs);
+    hresetn = 0;
+    regs.reset();
+    wait_hclk(4);
+    hresetn = 1;
+    xs = '{xfer(0, 12'h194), xfer(0, 12'h000)};
+    clip_read_exact = 1;
+    ahb_run(xs, 0);
+    clip_read_exact = 0;
+    foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);
+    wait_cfg_idle();
+    push_land(clk_cycle, 1);
+    read_clip_count();
+    read_all_registers();
+
+    // what the stimulus reached
+    wait_clk(LAG + HORIZON + 64);
+    $display("NOTE clip counter: clipped samples, lane 0 %0d low %0d high, lane 1 %0d low %0d high; unclipped at -1024 %0d and %0d, at 1023 %0d and %0d; %0d CLIP_COUNT reads, %0d known exactly",
+             model.clipped_samples[0][0], model.clipped_samples[0][1], model.clipped_samples[1][0],
+             model.clipped_samples[1][1], model.limit_samples[0][0], model.limit_samples[1][0],
+             model.limit_samples[0][1], model.limit_samples[1][1], clip_reads, clip_reads_exact);
+    foreach (model.clipped_samples[i, sign])
+      if (model.clipped_samples[i][sign] < 100)
+        fail($sformatf("only %0d clipped samples in lane %0d at %0d", model.clipped_samples[i][sign], i,
+                       sign ? 1023 : -1024));
+    foreach (model.limit_samples[i, sign])
+      if (model.limit_samples[i][sign] < 20)
+        fail($sformatf("only %0d unclipped samples in lane %0d at %0d", model.limit_samples[i][sign], i,
+                       sign ? 1023 : -1024));
+    if (clip_reads_exact < 10) fail($sformatf("only %0d CLIP_COUNT reads met a known count", clip_reads_exact));
   endtask
 
   // ---------------------------------------------------------------------
