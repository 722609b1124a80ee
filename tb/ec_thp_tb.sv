`timescale 1ns/1ps

// ec_thp top-level bench, checked against ec_thp_model_pkg

module ec_thp_tb;
  import ec_thp_model_pkg::*;

  localparam int LOG = 16384;
  localparam int LAG = 160;
  localparam int HORIZON = 48;

  // clocks and resets
  real clk_period = 1.25;
  real hclk_period = 5.0;
  real hclk_offset = 0.0;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  // ports
  logic [3:0]  pcs_sym = '0;
  logic        pcs_valid = 0;
  logic [15:0] dac_sample;
  logic        dac_valid;
  logic [19:0] adc_sample = '0;
  logic        adc_valid = 0;
  logic [21:0] ffe_sample;
  logic        ffe_valid;
  logic [15:0] err_sample = '0;
  logic        err_valid = 0;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // another slave's wait state, when the bench wants one
  logic hready_forced = 0;
  logic hready_force_on = 0;
  assign hready = hready_force_on ? hready_forced : hreadyout;

  ec_thp dut (
    .clk, .rst_n, .hclk, .hresetn,
    .scan_en, .test_mode, .scan_in, .scan_out,
    .pcs_sym, .pcs_valid, .dac_sample, .dac_valid,
    .adc_sample, .adc_valid, .ffe_sample, .ffe_valid, .err_sample, .err_valid,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hrdata, .hreadyout, .hresp
  );

  ahb_checker bus_rules (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hrdata, .hreadyout, .hresp
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int shown = 30;
  ec_thp_model model;
  ec_thp_regs regs;

  function automatic void fail(string what);
    errors++;
    if (errors <= shown) $display("MISMATCH %t: %s", $time, what);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", shown));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    model = new();
    regs = new();
    void'($value$plusargs("mix_pairs=%d", model.mix_pairs));
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // ---------------------------------------------------------------------
  // clk-side stimulus

  // the 225-in-256 strobe: 31 gaps, never more than 2 in 10 cycles
  bit strobe_gap[256];
  initial begin
    foreach (strobe_gap[c]) strobe_gap[c] = 0;
    for (int g = 0; g < 31; g++) strobe_gap[(g * 256) / 31] = 1;
  end

  bit pcs_on = 0;
  bit adc_on = 0;
  bit err_on = 0;
  bit pcs_strobe = 0;
  bit adc_strobe = 0;
  int pcs_phase = 0;
  int adc_phase = 0;
  longint pcs_gap_cycles[$];
  longint adc_gap_cycles[$];
  longint adc_pairs_left = -1;   // when not negative, ADC pairs still to go

  // symbols: random, or from a queue of pairs when one is given
  bit symbols_queued = 0;
  logic [3:0] symbol_queue[$];
  bit symbols_fixed = 0;     // every symbol +3

  // echo channel, in symbols, with gains in canceller tap units
  int echo_delay[$];
  int echo_gain[$];
  int far_amplitude = 16;
  int dc_offset = 0;
  int adc_mode = 0;          // 0 channel, 1 extremes, 2 random full range, 3 and 4 the 8 codes at each end

  // errors: 0 slicer, 1 extremes, 2 only what is injected
  int err_mode = 0;
  int err_delay_used = 0;

  // After a configuration change the signs of the first seven pairs may mix
  // old and new delays, so their errors are held back.
  longint err_quiet_below = 0;
  longint adc_pair[64];
  bit inject_now = 0;
  logic [15:0] inject_value = '0;

  // what the bench knows of acceptance
  bit bench_ready = 0;
  bit await_first_pair = 0;
  longint ready_cycle = -1;
  longint rst_rise_cycle = -1;
  longint bench_pairs = 0;
  int observed[HISTORY];
  longint observed_count = 0;
  logic [22:0] ffe_seen[64];

  // logs, for the model to follow LAG cycles behind
  port_in_t log_in[LOG];
  port_out_t log_out[LOG];
  bit log_check[LOG];
  bit check_outputs = 0;

  // rst_n as the reset synchroniser's first flop takes it, at the clk edge
  // that starts each cycle. In a zero-delay simulation that flop always
  // takes a change at the first edge after it. The clk domain is in reset
  // in cycle m when rst_n was low at the edge that started cycle m - 2, and
  // the inputs of cycle m - 1 are then ignored.
  bit rst_taken[64];
  initial foreach (rst_taken[c]) rst_taken[c] = 0;
  always @(posedge clk) rst_taken[(clk_cycle + 1) % 64] = rst_n === 1'b1;

  function automatic bit reset_in_cycle(longint m);
    return m < 2 || !rst_taken[(m - 2) % 64];
  endfunction

  // throughput counts
  longint measure_from = -1;
  longint measure_to = -1;
  longint dac_pairs_measured = 0;
  longint ffe_pairs_measured = 0;

  // gap coverage: pairs accepted before each PCS gap, by residue
  bit gap_residue[64];
  bit count_gaps = 0;

  function automatic int clip(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic bit in_gap_list(ref longint gaps[$], longint c);
    while (gaps.size() > 0 && gaps[0] < c) void'(gaps.pop_front());
    return gaps.size() > 0 && gaps[0] == c;
  endfunction

  function automatic int observed_sample(longint n);
    if (n < 0 || n >= observed_count) return 0;
    return observed[n % HISTORY];
  endfunction

  // far-end level of each ADC sample, for the slicer
  int far_sent[64][2];
  int far_level = 0;

  function automatic int adc_value(longint n);
    longint sum;
    int far;
    far_level = 0;
    case (adc_mode)
      1: begin
        case ($urandom % 4)
          0: return -512;
          1: return 511;
          2: return -511;
          default: return int'($urandom % 1024) - 512;
        endcase
      end
      2: return int'($urandom % 1024) - 512;
      3: return -512 + int'($urandom % 8);
      4: return 511 - int'($urandom % 8);
      default: begin
        sum = 0;
        foreach (echo_delay[m]) sum += longint'(echo_gain[m]) * longint'(observed_sample(n - echo_delay[m]));
        far = far_amplitude * (2 * int'($urandom % 4) - 3);
        far_level = far;
        return clip(int'((sum + 32) >>> 6) + far + dc_offset, -512, 511);
      end
    endcase
  endfunction

  // The slicer decides right once the echo is gone, so it is given the level
  // that was sent. That keeps adaptation on track from the start.
  function automatic int slicer_error(int f, int level);
    return clip(f - level, -128, 127);
  endfunction

  function automatic int extreme_error();
    case ($urandom % 4)
      0: return -128;
      1: return 127;
      2: return -1;
      default: return int'($urandom % 256) - 128;
    endcase
  endfunction

  initial begin
    foreach (adc_pair[c]) adc_pair[c] = -1;
    foreach (ffe_seen[c]) ffe_seen[c] = '0;
    foreach (far_sent[c, i]) far_sent[c][i] = 0;
  end

  always @(negedge clk) clk_tick();

  function automatic void clk_tick();
    longint m;
    port_out_t seen;
    port_in_t applied;
    logic [22:0] source;
    int slot;
    longint j;

    m = clk_cycle;
    slot = int'(m % LOG);

    // the clk domain stops taking inputs one cycle before its reset
    if (reset_in_cycle(m + 1) && bench_ready) begin
      bench_ready = 0;
      observed_count = 0;
      bench_pairs = 0;
    end

    // outputs of this cycle
    seen.dac_valid = dac_valid;
    seen.dac_sample = dac_sample;
    seen.ffe_valid = ffe_valid;
    seen.ffe_sample = ffe_sample;

    // after rst_n the first DAC pair marks pair 0
    if (!bench_ready && await_first_pair && !reset_in_cycle(m) && dac_valid === 1'b1) begin
      ready_cycle = m - 2;
      bench_ready = 1;
      await_first_pair = 0;
      bench_pairs = 0;
      err_quiet_below = 0;
      for (longint c = ready_cycle; c < m; c++) begin
        log_in[c % LOG].ready = 1;
        if (log_in[c % LOG].pcs_valid) bench_pairs++;
      end
      push_land(ready_cycle, 1, 1);
    end

    if (bench_ready && dac_valid === 1'b1) begin
      observed[observed_count % HISTORY] = int'($signed(dac_sample[7:0]));
      observed[(observed_count + 1) % HISTORY] = int'($signed(dac_sample[15:8]));
      observed_count += 2;
    end
    ffe_seen[m % 64] = {ffe_valid === 1'b1, ffe_sample};


    if (measure_from >= 0 && m >= measure_from && m < measure_to) begin
      if (dac_valid === 1'b1) dac_pairs_measured++;
      if (ffe_valid === 1'b1) ffe_pairs_measured++;
    end

    // inputs of this cycle
    applied = '0;
    applied.in_reset = reset_in_cycle(m);
    applied.ready = bench_ready;

    applied.pcs_valid = pcs_on && !(pcs_strobe && strobe_gap[(m + pcs_phase) % 256])
                        && !in_gap_list(pcs_gap_cycles, m);
    if (symbols_queued) begin
      if (applied.pcs_valid && symbol_queue.size() > 0) applied.pcs_sym = symbol_queue.pop_front();
      else applied.pcs_valid = 0;
    end else begin
      applied.pcs_sym = symbols_fixed ? 4'hF : 4'($urandom);
    end
    if (count_gaps && pcs_on && !applied.pcs_valid) gap_residue[bench_pairs % 64] = 1;

    applied.adc_valid = adc_on && !(adc_strobe && strobe_gap[(m + adc_phase) % 256])
                        && !in_gap_list(adc_gap_cycles, m);
    if (adc_pairs_left == 0) applied.adc_valid = 0;
    if (adc_pairs_left > 0 && applied.adc_valid) adc_pairs_left--;
    j = bench_ready ? bench_pairs : 0;
    applied.adc_sample[9:0] = 10'(adc_value(2 * j));
    far_sent[m % 64][0] = far_level;
    applied.adc_sample[19:10] = 10'(adc_value(2 * j + 1));
    far_sent[m % 64][1] = far_level;

    adc_pair[m % 64] = (applied.adc_valid && bench_ready) ? j : -1;
    source = ffe_seen[(m - err_delay_used) % 64];
    if (adc_pair[(m - err_delay_used - 3) % 64] < err_quiet_below) source[22] = 0;
    if (inject_now) begin
      applied.err_valid = 1;
      applied.err_sample = inject_value;
      inject_now = 0;
    end else if (err_on && err_mode == 1) begin
      applied.err_valid = source[22];
      applied.err_sample = {8'(extreme_error()), 8'(extreme_error())};
    end else if (err_on && err_mode == 0 && source[22]) begin
      applied.err_valid = 1;
      applied.err_sample = {8'(slicer_error(int'($signed(source[21:11])), far_sent[(m - err_delay_used - 3) % 64][1])),
                            8'(slicer_error(int'($signed(source[10:0])), far_sent[(m - err_delay_used - 3) % 64][0]))};
    end

    pcs_valid = applied.pcs_valid;
    pcs_sym = applied.pcs_sym;
    adc_valid = applied.adc_valid;
    adc_sample = applied.adc_sample;
    err_valid = applied.err_valid;
    err_sample = applied.err_sample;

    if (applied.ready && applied.pcs_valid) bench_pairs++;

    log_in[slot] = applied;
    log_out[slot] = seen;
    log_check[slot] = check_outputs;

    watch_reset_outputs(m, seen);
    run_checker(m);
  endfunction

  // ---------------------------------------------------------------------
  // rst_n edges against the clk ports, from the interface's Resets section
  //
  // The synchroniser's first flop takes a change of rst_n at the first clk
  // edge after it, or, when the change falls within its setup and hold
  // window of an edge, at that edge or the next. The bench takes that
  // window as RST_WINDOW either side. The clk domain takes the reset at the
  // second edge after that: from the cycle that edge starts, dac_valid,
  // ffe_valid, dac_sample and ffe_sample are 0, and they stay 0 until pairs
  // are accepted again, which cannot be before the clk domain has left the
  // reset two edges after the edge that takes the rise.

  localparam real RST_WINDOW = 0.030;
  real clk_rise_time = 0.0;
  real rst_fall_time = -1.0;
  real rst_rise_time = -1.0;

  // the first and last cycle in which the outputs may clear after the last
  // fall, and the first and last cycle that the clk domain may spend out of
  // reset after the last rise
  longint clear_low = -1;
  longint clear_high = -1;
  longint release_low = -1;
  longint release_high = -1;
  bit clear_busy = 0;        // the outputs were known to be valid up to the edge
  int watch_state = 0;       // 0 idle, 1 waiting for the clearing edge, 2 outputs held at 0

  // set by a run while pairs go in at full rate, so that the cycle before
  // the clearing edge must still show both valids high
  bit outputs_busy = 0;

  int resets_judged = 0;
  int resets_busy = 0;
  int resets_near_edge = 0;
  longint port_changes = 0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(rst_n) begin
    real after;
    longint first, last;
    after = $realtime - clk_rise_time;
    first = after <= RST_WINDOW ? clk_cycle : clk_cycle + 1;
    last = clk_period - after <= RST_WINDOW ? clk_cycle + 2 : clk_cycle + 1;
    if (rst_n === 1'b0) begin
      rst_fall_time = $realtime;
      if (check_outputs) begin
        clear_low = first + 2;
        clear_high = last + 2;
        clear_busy = outputs_busy;
        watch_state = 1;
        if (last > first) resets_near_edge++;
      end
    end else if (rst_n === 1'b1) begin
      rst_rise_time = $realtime;
      release_low = first + 2;
      release_high = last + 2;
      if (last > first) resets_near_edge++;
    end
  end

  function automatic bit outputs_zero(port_out_t seen);
    return seen.dac_valid === 1'b0 && seen.ffe_valid === 1'b0 && seen.dac_sample === '0 && seen.ffe_sample === '0;
  endfunction

  function automatic void watch_reset_outputs(longint m, port_out_t seen);
    case (watch_state)
      1: begin
        if (m == clear_low - 1 && clear_busy && !(seen.dac_valid === 1'b1 && seen.ffe_valid === 1'b1))
          fail($sformatf("RESET EDGE: outputs stopped in cycle %0d, before the reset edge (rst_n fell at %0t, outputs must clear in cycle %0d..%0d): %s",
                         m, rst_fall_time, clear_low, clear_high, describe(seen)));
        if (m >= clear_low) begin
          if (outputs_zero(seen)) begin
            resets_judged++;
            if (clear_busy) resets_busy++;
            watch_state = 2;
          end else if (m >= clear_high) begin
            fail($sformatf("RESET EDGE: outputs not 0 in cycle %0d (rst_n fell at %0t, outputs must clear in cycle %0d..%0d): %s",
                           m, rst_fall_time, clear_low, clear_high, describe(seen)));
            watch_state = 0;
          end else if (seen.dac_valid !== seen.ffe_valid && clear_busy) begin
            fail($sformatf("RESET EDGE: dac_valid and ffe_valid clear in different cycles, one still high in cycle %0d (rst_n fell at %0t): %s",
                           m, rst_fall_time, describe(seen)));
          end
        end
      end
      2: begin
        if (!outputs_zero(seen)) begin
          if (rst_n !== 1'b1 || rst_rise_time < rst_fall_time || m < release_low + 2)
            fail($sformatf("RESET EDGE: output in cycle %0d while the clk domain is in reset (rst_n fell at %0t, rose at %0t, release in cycle %0d..%0d): %s",
                           m, rst_fall_time, rst_rise_time, release_low, release_high, describe(seen)));
          watch_state = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // The clk ports change only at a rising clk edge. In a netlist the scan
  // outputs follow the last flop of their chains, and chain 7 is on hclk.
  real hclk_rise_time = 0.0;
  always @(posedge hclk) hclk_rise_time = $realtime;

  always @(dac_valid or dac_sample or ffe_valid or ffe_sample or scan_out[6:0]) begin
    if (check_outputs) begin
      port_changes++;
      if ($realtime != clk_rise_time)
        fail($sformatf("RESET EDGE: a clk port changed at %0t, off the clk edge at %0t: %s", $realtime, clk_rise_time,
                       $sformatf("dac %b/%h ffe %b/%h scan_out %h", dac_valid, dac_sample, ffe_valid, ffe_sample, scan_out)));
    end
  end

  always @(scan_out[7]) begin
    if (check_outputs && $realtime != hclk_rise_time)
      fail($sformatf("RESET EDGE: scan_out[7] changed at %0t, off the hclk edge at %0t", $realtime, hclk_rise_time));
  end

  // ---------------------------------------------------------------------
  // checker: the model follows LAG cycles behind the ports

  typedef struct {
    longint cycle;
    bit search;
    model_cfg_t cfg;
    bit tap_clear;
    bit bw_clear;
    bit clip_clear;
    bit after_reset;
    bit exact;
    // search: up to two landings, in order; the first may not happen
    int landings;
    longint low[2];
    longint high[2];
    model_cfg_t landing_cfg[2];
    bit optional[2];
  } checker_event_t;

  typedef struct {
    int k;
    longint first;
    longint last;
    int value;
    bit exact;
  } live_read_t;

  checker_event_t events[$];
  live_read_t live_reads[$];
  longint check_next = 0;
  longint cycles_compared = 0;
  longint landings_found = 0;
  longint landing_cycle = -1;    // the last landing a search placed

  function automatic void push_land(longint cycle, bit from_registers, bit after_reset = 0, bit exact = 0);
    checker_event_t ev;
    ev = '{default: '0};
    ev.cycle = cycle;
    ev.after_reset = after_reset;
    ev.exact = exact;
    ev.search = 0;
    if (from_registers) regs.take(ev.cfg, ev.tap_clear, ev.bw_clear, ev.clip_clear);
    else ev.cfg = reset_cfg();
    events.push_back(ev);
  endfunction

  function automatic string describe(port_out_t value);
    return $sformatf("dac %0b/%h ffe %0b/%h", value.dac_valid, value.dac_sample,
                     value.ffe_valid, value.ffe_sample);
  endfunction

  // the model's outputs for cycle c, with an unchecked FFE pair taken as seen
  function automatic port_out_t predict(ec_thp_model target, longint c);
    port_out_t expected;
    expected = target.step(log_in[c % LOG], log_out[(c + 2) % LOG], log_out[c % LOG]);
    if (target.out_ffe_free) begin
      expected.ffe_sample = log_out[c % LOG].ffe_sample;
      target.ffe_hold = expected.ffe_sample;
    end
    return expected;
  endfunction

  // a landing in traffic: pairs precoded in the two cycles before it are taken as seen,
  // unless it changes nothing that the pairs in flight use (exact)
  function automatic void land_in_traffic(ec_thp_model target, longint c, model_cfg_t cfg, bit exact = 0,
                                          bit tap_clear = 0, bit clip_clear = 0);
    if (exact) begin
      target.land(cfg, tap_clear, 0, 1, 0, clip_clear, 1);
      return;
    end
    target.land(cfg, 0, 0, 1);
    for (longint p = c - 2; p < c; p++)
      if (log_in[p % LOG].pcs_valid && log_in[p % LOG].ready && !log_in[p % LOG].in_reset)
        target.adopt_pair(target.pairs_before[p % CYCLE_RING], p + 2, log_out[(p + 2) % LOG].dac_sample);
  endfunction

  function automatic void compare_cycle(ec_thp_model target, longint c);
    port_out_t expected;
    expected = predict(target, c);
    if (!log_check[c % LOG]) return;
    cycles_compared++;
    if (expected !== log_out[c % LOG])
      fail($sformatf("cycle %0d: expected %s, got %s", c, describe(expected), describe(log_out[c % LOG])));
  endfunction

  // mismatches of a trial from cycle first to last, with landings placed
  function automatic int replay(ec_thp_model trial, longint first, longint last, checker_event_t ev,
                                longint land0, longint land1, output longint first_bad);
    port_out_t expected;
    int bad;
    bad = 0;
    first_bad = last + 1;
    for (longint c = first; c <= last; c++) begin
      if (c == land0) land_in_traffic(trial, c, ev.landing_cfg[0], ev.exact, ev.tap_clear, ev.clip_clear);
      if (c == land1) land_in_traffic(trial, c, ev.landing_cfg[1]);
      expected = predict(trial, c);
      if (log_check[c % LOG] && expected !== log_out[c % LOG]) begin
        if (bad == 0) first_bad = c;
        bad++;
      end
    end
    return bad;
  endfunction

  // An unseen landing is placed at every cycle of its window until the
  // outputs agree. A configuration that lands in parts agrees nowhere.
  function automatic void search_landing(checker_event_t ev, longint last);
    ec_thp_model trial, best;
    longint first_bad, second_bad, best_bad, start0, stop1;
    int bad, fewest;
    bit found;

    trial = new();
    best = new();
    fewest = 1 << 30;
    found = 0;
    start0 = ev.optional[0] ? ev.low[0] - 1 : ev.low[0];

    for (longint l0 = start0; l0 <= ev.high[0] && !found; l0++) begin
      trial.copy_from(model);
      bad = replay(trial, check_next, last, ev, l0 < ev.low[0] ? -1 : l0, -1, first_bad);
      if (ev.landings == 1) begin
        if (bad < fewest) begin
          fewest = bad;
          best_bad = first_bad;
          best.copy_from(trial);
        end
        if (bad == 0) begin
          found = 1;
          landing_cycle = l0;
        end
        continue;
      end
      stop1 = first_bad < ev.high[1] ? first_bad : ev.high[1];
      for (longint l1 = first_bad - 8; l1 <= stop1 && !found; l1++) begin
        if (l1 < ev.low[1] || l1 <= l0) continue;
        trial.copy_from(model);
        bad = replay(trial, check_next, last, ev, l0 < ev.low[0] ? -1 : l0, l1, second_bad);
        if (bad < fewest) begin
          fewest = bad;
          best_bad = second_bad;
          best.copy_from(trial);
        end
        if (bad == 0) begin
          found = 1;
          landing_cycle = l1;
        end
      end
    end

    if (found) landings_found++;
    else fail($sformatf("no landing in cycles %0d..%0d explains the outputs up to cycle %0d (best has %0d mismatches, first in cycle %0d: %s)",
                        ev.low[0], ev.high[ev.landings - 1], last, fewest, best_bad, describe(log_out[best_bad % LOG])));
    cycles_compared += last - check_next + 1;
    model.copy_from(best);
    check_next = last + 1;
  endfunction

  function automatic void run_checker(longint m);
    longint last;
    while (check_next <= m - LAG) begin
      if (events.size() > 0 && events[0].cycle <= check_next) begin
        if (!events[0].search) begin
          model.land(events[0].cfg, events[0].tap_clear, events[0].bw_clear, 0, events[0].after_reset,
                     events[0].clip_clear, events[0].exact);
          void'(events.pop_front());
          continue;
        end
        last = events[0].high[events[0].landings - 1] + HORIZON;
        if (events.size() > 1 && events[1].cycle - 1 < last) last = events[1].cycle - 1;
        if (m - 2 < last) break;
        search_landing(events[0], last);
        void'(events.pop_front());
        continue;
      end
      compare_cycle(model, check_next);
      check_next++;
    end

    while (live_reads.size() > 0 && live_reads[0].last + 2 < check_next) begin
      live_read_t read;
      read = live_reads.pop_front();
      if (read.k == CLIP_INDEX) begin
        judge_clip_read(read);
        continue;
      end
      if (!model.held_between(read.k, read.first - 2, read.last + 1, read.value)) begin
        string where;
        where = "";
        for (int k = 0; k <= TAPS; k++)
          for (longint c = model.cycle - CYCLE_RING + 1; c < model.cycle; c++)
            if (model.logged(k, c) == read.value && read.value != 0) begin
              where = {where, $sformatf(" %0d@%0d", k, c)};
              break;
            end
        fail($sformatf("%s read %0d during cycles %0d..%0d, model held %0d..%0d; the value was held by%s",
                       read.k == TAPS ? "BW" : $sformatf("TAP%0d", read.k), read.value, read.first, read.last,
                       model.logged(read.k, read.first), model.logged(read.k, read.last), where));
      end
    end
  endfunction

  // CLIP_COUNT reads: the model may hold a range where it took an FFE pair
  // as seen, and a read marked exact must meet a count that it knows
  int clip_reads = 0;
  int clip_reads_exact = 0;

  function automatic void judge_clip_read(live_read_t read);
    int spread;
    clip_reads++;
    spread = model.clip_spread(read.first - 2, read.last + 1);
    if (!model.held_between(CLIP_INDEX, read.first - 2, read.last + 1, read.value))
      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d, model held %0d..%0d (range %0d wide at most)",
                     read.value, read.first, read.last, model.logged(CLIP_INDEX, read.first - 2),
                     model.logged(CLIP_INDEX, read.last + 1), spread));
    else if (read.exact && spread != 0)
      fail($sformatf("CLIP_COUNT read %0d during cycles %0d..%0d: the model knows the count only within %0d",
                     read.value, read.first, read.last, spread));
    else if (read.exact)
      clip_reads_exact++;
  endfunction

  // ---------------------------------------------------------------------
  // AHB master, driven 1 ns after the rising edge and sampled at the falling one

  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_xfer_t;

  logic [31:0] bus_rdata[$];
  logic [31:0] bus_expected[$];
  longint bus_first[$];
  longint bus_last[$];
  int bus_waits[$];
  real bus_taken[$];

  function automatic ahb_xfer_t xfer(bit write, logic [11:0] addr, logic [31:0] wdata = 0, logic [2:0] size = 2);
    ahb_xfer_t x;
    x.sel = 1;
    x.trans = 2'b10;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.wdata = wdata;
    return x;
  endfunction

  function automatic ahb_xfer_t idle_xfer(bit sel = 0, logic [1:0] trans = 2'b00);
    ahb_xfer_t x;
    x = xfer(0, 12'h000);
    x.sel = sel;
    x.trans = trans;
    return x;
  endfunction

  task automatic hclk_sync();
    @(posedge hclk);
    #1;
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
    #1;
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  function automatic void drive_address(ahb_xfer_t x);
    hsel = x.sel;
    htrans = x.trans;
    hwrite = x.write;
    haddr = x.addr;
    hsize = x.size;
  endfunction

  // Runs transfers back to back. Read data goes to bus_rdata, the clk
  // cycles of each address phase and response to bus_first and bus_last,
  // the wait states of each to bus_waits, and the time of the hclk edge
  // that takes its address phase to bus_taken.
  task automatic ahb_run(ahb_xfer_t xfers[$], bit sync = 1);
    int address, data;
    int count;
    count = xfers.size();
    bus_rdata.delete();
    bus_expected.delete();
    bus_first.delete();
    bus_last.delete();
    bus_waits.delete();
    bus_taken.delete();
    for (int n = 0; n < count; n++) begin
      bus_rdata.push_back('0);
      bus_expected.push_back('0);
      bus_first.push_back(0);
      bus_last.push_back(0);
      bus_waits.push_back(0);
      bus_taken.push_back(0.0);
    end
    address = 0;
    data = -1;
    if (sync) hclk_sync();
    forever begin
      if (address < count) drive_address(xfers[address]);
      else drive_address(idle_xfer());
      hwdata = (data >= 0 && xfers[data].write) ? xfers[data].wdata : $urandom;
      @(negedge hclk);
      if (!hready && data >= 0) bus_waits[data]++;
      if (hready) begin
        if (data >= 0) begin
          bus_last[data] = clk_cycle;
          if (xfers[data].write) void'(regs.write(xfers[data].addr, xfers[data].size, xfers[data].wdata));
          else begin
            bus_rdata[data] = hrdata;
            bus_expected[data] = regs.read(xfers[data].addr);
            if (regs.is_live(xfers[data].addr)) queue_live_read(xfers[data].addr, hrdata, bus_first[data], clk_cycle);
          end
        end
        data = -1;
        if (address < count) begin
          if (xfers[address].sel && xfers[address].trans[1] && hresetn) data = address;
          bus_first[address] = clk_cycle;
          bus_taken[address] = $realtime + hclk_period / 2.0;
          address++;
        end
      end
      @(posedge hclk);
      #1;
      if (address >= count && data < 0) break;
    end
    drive_address(idle_xfer());
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [2:0] size = 2);
    ahb_xfer_t xs[$];
    xs.push_back(xfer(1, addr, value, size));
    ahb_run(xs);
  endtask

  // A live read goes to the checker as it completes, while the model still
  // holds the cycles it spans.
  bit clip_read_exact = 0;

  function automatic void queue_live_read(logic [11:0] addr, logic [31:0] value, longint first, longint last);
    if (value[31:20] != {12{value[19]}})
      fail($sformatf("live read %h: %h is not 20 bits sign-extended", addr, value));
    if (int'(addr[11:2]) - 'h40 == CLIP_INDEX && value[31:16] != 0)
      fail($sformatf("CLIP_COUNT read %h: bits 31 to 16 are not 0", value));
    if (first - 2 < check_next) fail($sformatf("live read %h from cycle %0d came after the checker", addr, first));
    live_reads.push_back('{int'(addr[11:2]) - 'h40, first, last, int'(value), clip_read_exact});
  endfunction

  // expected read data; live reads are judged elsewhere
  function automatic void judge_read(logic [11:0] addr, logic [31:0] value, logic [31:0] expected,
                                     longint first, longint last);
    if (regs.is_live(addr)) return;
    if ({addr[11:2], 2'b00} == 12'h008) return;
    if (value !== expected) fail($sformatf("read %h: expected %h, got %h", addr, expected, value));
  endfunction

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    ahb_xfer_t xs[$];
    xs.push_back(xfer(0, addr));
    ahb_run(xs);
    value = bus_rdata[0];
    judge_read(addr, value, bus_expected[0], bus_first[0], bus_last[0]);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 0; a <= 'h2C; a += 4) reg_read(12'(a), value);
  endtask

  task automatic read_all_taps();
    logic [31:0] value;
    for (int k = 0; k <= TAPS; k++) reg_read(12'('h100 + 4 * k), value);
  endtask

  // Only a write or a reset starts a transfer. Once CFG_BUSY has cleared
  // with the clk domain ready, it must stay clear while the bus is quiet.
  task automatic wait_cfg_idle();
    logic [31:0] status;
    ahb_xfer_t xs[$];
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(12'h008, status);
      if (!status[1]) begin
        if (!status[0] || rst_n !== 1'b1 || hresetn !== 1'b1) return;
        xs.delete();
        repeat (10) xs.push_back(xfer(0, 12'h008));
        ahb_run(xs);
        foreach (bus_rdata[n])
          if (bus_rdata[n] !== 32'h1 && rst_n === 1'b1)
            fail($sformatf("STATUS %h in hclk cycle %0d after CFG_BUSY cleared, with no write between", bus_rdata[n], n + 1));
        return;
      end
    end
    fail("STATUS.CFG_BUSY stayed set");
  endtask

  // After configuration writes with traffic paused: wait for the transfer and
  // let the model take the register values at once.
  // exact: the writes changed nothing that the pairs in flight use
  task automatic settle(bit exact = 0);
    wait_hclk(2);
    wait_cfg_idle();
    wait_clk(4);
    err_quiet_below = bench_pairs + model.mix_pairs;
    push_land(clk_cycle, 1, 0, exact);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(12'h008, status);
      if (status[0] && !status[1]) begin
        wait_clk(4);
        bench_ready = 1;
        ready_cycle = clk_cycle;
        bench_pairs = 0;
        observed_count = 0;
        err_quiet_below = 0;
        push_land(clk_cycle, 1, 1);
        return;
      end
    end
    fail("STATUS.CLK_READY never rose");
  endtask

  // ---------------------------------------------------------------------
  // traffic control

  task automatic pause_traffic(int drain = 32);
    pcs_on = 0;
    adc_on = 0;
    wait_clk(drain);
  endtask

  task automatic run_traffic(int cycles);
    pcs_on = 1;
    adc_on = 1;
    wait_clk(cycles);
  endtask

  task automatic set_echo(int delays[$], int gains[$]);
    echo_delay = delays;
    echo_gain = gains;
  endtask

  task automatic configure(int thp_tap, int head, int win0, int win1, int win2, int win3,
                           int err_delay, int tap_step, int bw_step, int ctrl);
    reg_write(12'h010, 32'(thp_tap));
    reg_write(12'h014, 32'(head));
    reg_write(12'h020, 32'(win0));
    reg_write(12'h024, 32'(win1));
    reg_write(12'h028, 32'(win2));
    reg_write(12'h02C, 32'(win3));
    reg_write(12'h018, 32'(err_delay));
    reg_write(12'h01C, 32'(tap_step | (bw_step << 8)));
    reg_write(12'h004, 32'(ctrl));
    err_delay_used = err_delay > 16 ? 16 : err_delay;
    settle();
  endtask

  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    bench_ready = 0;
    regs.reset();
    wait_hclk(6);
    check_outputs = 1;
    hresetn = 1;
    @(posedge clk);
    #0.1;
    rst_n = 1;
    wait_ready();
  endtask

  // drain and compare everything logged
  task automatic finish_checks();
    pcs_on = 0;
    adc_on = 0;
    err_on = 0;
    wait_clk(LAG + HORIZON + 64);
  endtask

  // taps frozen and errors paused, so every read must be exact
  task automatic freeze_and_read(output int taps[TAPS + 1]);
    logic [31:0] value;
    reg_write(12'h004, 32'd0);
    settle();
    for (int k = 0; k <= TAPS; k++) begin
      reg_read(12'(12'h100 + 4 * k), value);
      taps[k] = int'($signed(value));
    end
  endtask

  function automatic void check_converged(int taps[TAPS + 1], int tolerance, int neighbour);
    bit echo_tap[TAPS];
    int gain, k;
    foreach (echo_tap[t]) echo_tap[t] = 0;
    foreach (echo_delay[m]) begin
      for (k = 0; k < TAPS; k++) if (tap_delay(regs.cfg, k) == echo_delay[m]) break;
      if (k == TAPS) continue;
      echo_tap[k] = 1;
      gain = taps[k] >>> 10;
      if (gain < echo_gain[m] - tolerance || gain > echo_gain[m] + tolerance)
        fail($sformatf("tap %0d settled at %0d, echo is %0d", k, gain, echo_gain[m]));
    end
    for (k = 0; k < TAPS; k++)
      if (!echo_tap[k] && ((taps[k] >>> 10) > neighbour || (taps[k] >>> 10) < -neighbour))
        fail($sformatf("tap %0d away from the echo settled at %0d", k, taps[k] >>> 10));
    if (dc_offset != 0 && ((taps[TAPS] >>> 10) < dc_offset - tolerance || (taps[TAPS] >>> 10) > dc_offset + tolerance))
      fail($sformatf("bw settled at %0d, offset is %0d", taps[TAPS] >>> 10, dc_offset));
  endfunction

  // one error pair with everything else quiet, then every accumulator read back
  task automatic single_error(logic [7:0] e0, logic [7:0] e1, int tap_step, int bw_step);
    logic [31:0] value;
    pause_traffic();
    err_on = 0;
    reg_write(12'h01C, 32'(tap_step | (bw_step << 8)));
    reg_write(12'h004, 32'h3);
    settle();
    run_traffic(40);
    @(negedge clk);
    inject_value = {e1, e0};
    inject_now = 1;
    wait_clk(8);
    pause_traffic(8);
    for (int k = 0; k <= TAPS; k++) reg_read(12'(12'h100 + 4 * k), value);
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_workload();
    int taps[TAPS + 1];
    longint from;
    power_up();
    set_echo('{22, 27, 43, 121, 336, 705}, '{90, -60, 45, -30, 25, -20});
    dc_offset = 12;
    configure(5, 20, 40, 120, 333, 700, 5, 4, 3, 3);
    err_on = 1;

    // steady traffic, taps read while they move
    run_traffic(800);
    from = clk_cycle + 10;
    measure_from = from;
    measure_to = from + 3000;
    fork
      wait_clk(3200);
      begin
        for (int k = 0; k <= TAPS; k += 3) begin
          logic [31:0] value;
          reg_read(12'(12'h100 + 4 * k), value);
        end
      end
    join

    pause_traffic();
    freeze_and_read(taps);
    check_converged(taps, 3, 6);

    $display("FIGURE tx_symbols_per_cycle %0.4f", 2.0 * dac_pairs_measured / (measure_to - measure_from));
    $display("FIGURE rx_samples_per_cycle %0.4f", 2.0 * ffe_pairs_measured / (measure_to - measure_from));
    $display("FIGURE cycles %0d", measure_to - measure_from);
  endtask

  task automatic run_gaps();
    int taps[TAPS + 1];
    int phases[$];
    int residues;
    power_up();
    set_echo('{16, 66}, '{100, -70});
    dc_offset = 0;
    configure(-3, 16, 29, 64, 128, 1000, 3, 3, 0, 1);
    err_on = 1;

    // adapt with both strobes in step
    pcs_strobe = 1;
    adc_strobe = 1;
    count_gaps = 1;
    run_traffic(2500);
    pause_traffic();
    freeze_and_read(taps);
    check_converged(taps, 4, 8);

    // frozen taps, strobes at many phases and offsets
    phases = '{0, 1, 3, 7, 31, 100, 129, 200, 255};
    foreach (phases[p]) begin
      pcs_phase = phases[p] * 37;
      adc_phase = pcs_phase + phases[p];
      run_traffic(300);
    end
    adc_phase = pcs_phase;

    // a gap 0 to 3 cycles after a marked pair, and four gaps in a row so
    // that an echo is needed 10 cycles after its pair left
    pcs_strobe = 0;
    adc_strobe = 0;
    for (int offset = 0; offset < 4; offset++) begin
      run_traffic(40);
      @(negedge clk);
      pcs_gap_cycles.push_back(clk_cycle + 1 + offset);
      adc_gap_cycles.push_back(clk_cycle + 1 + offset);
    end
    run_traffic(40);
    @(negedge clk);
    for (int g = 1; g <= 4; g++) begin
      pcs_gap_cycles.push_back(clk_cycle + g);
      adc_gap_cycles.push_back(clk_cycle + g);
    end
    run_traffic(60);

    // the ADC alone in gaps, then the PCS alone
    for (int g = 1; g <= 40; g += 3) adc_gap_cycles.push_back(clk_cycle + 2 + g);
    run_traffic(60);
    for (int g = 1; g <= 40; g += 4) pcs_gap_cycles.push_back(clk_cycle + 2 + g);
    run_traffic(60);

    // an off-by-one estimate must show in most cancelled pairs
    if (model.ffe_distinct * 4 < model.ffe_pairs * 3)
      fail($sformatf("only %0d of %0d FFE pairs tell E[j] from E[j-1] and E[j+1]", model.ffe_distinct, model.ffe_pairs));

    residues = 0;
    foreach (gap_residue[r]) residues += gap_residue[r];
    $display("NOTE gaps after %0d of 64 pair residues", residues);
    if (residues < 64) fail($sformatf("PCS gaps met only %0d of 64 pair residues", residues));
  endtask

  task automatic run_adapt(int err_delay);
    int taps[TAPS + 1];
    power_up();
    set_echo('{27, 35, 48 + 3, 200 + 1, 400 + 4}, '{80, -50, 35, -25, 40});
    dc_offset = 10;
    configure(2, 24, 48, 100, 200, 400, err_delay, 3, 3, 3);
    err_on = 1;
    run_traffic(2500);
    pause_traffic();
    freeze_and_read(taps);
    check_converged(taps, 3, 6);

    // single errors from cleared accumulators
    reg_write(12'h004, 32'h300);
    settle();
    read_all_taps();
    single_error(8'sd5, -8'sd3, 7, 5);
    single_error(-8'sd128, 8'sd127, 10, 10);
    single_error(8'sd1, 8'sd0, 0, 0);
    single_error(8'sd127, 8'sd127, 10, 10);
  endtask

  task automatic run_ahb();
    ahb_xfer_t xs[$];
    logic [31:0] value;
    logic [11:0] config_regs[$];
    int taps[TAPS + 1];

    // first and second hclk cycle after hresetn
    rst_n = 0;
    hresetn = 0;
    regs.reset();
    wait_hclk(5);
    check_outputs = 1;
    @(posedge clk);
    #0.1;
    rst_n = 1;
    hclk_sync();
    hresetn = 1;
    xs = '{xfer(0, 12'h014), xfer(1, 12'h018, 32'd9), xfer(0, 12'h018)};
    ahb_run(xs, 0);
    foreach (xs[n]) if (!xs[n].write) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);
    wait_ready();

    // every register after reset, back to back without a wait state
    xs.delete();
    for (int a = 0; a <= 'h2C; a += 4) if (a != 8) xs.push_back(xfer(0, 12'(a)));
    ahb_run(xs);
    foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);

    // a write then a read of the same word with no idle cycle between
    config_regs = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
    foreach (config_regs[r]) begin
      xs = '{xfer(1, config_regs[r], $urandom & 32'h0000_0F3F), xfer(0, config_regs[r]),
             xfer(1, config_regs[r] + 12'd2, $urandom, 1), xfer(0, config_regs[r] + 12'd1, 0, 0)};
      ahb_run(xs);
      foreach (xs[n]) if (!xs[n].write) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);
    end
    wait_cfg_idle();

    // IDLE and BUSY with hsel high, between and around reads
    xs = '{idle_xfer(1, 2'b00), xfer(0, 12'h014), idle_xfer(1, 2'b01), idle_xfer(1, 2'b00), xfer(0, 12'h020),
           idle_xfer(0, 2'b10), xfer(0, 12'h000)};
    ahb_run(xs);
    foreach (xs[n]) if (xs[n].sel && xs[n].trans[1]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);

    // a read held by another slave's wait state is taken once hready rises
    fork
      begin
        hready_force_on = 1;
        hready_forced = 0;
        wait_hclk(2);
        hready_force_on = 0;
      end
      reg_read(12'h014, value);
    join

    // clamps at and beyond each limit, and narrow writes
    begin
      logic [31:0] values[$];
      values = '{0, 1, 15, 16, 17, 27, 28, 29, 46, 47, 48, 63, 64, 255, 256, 1028, 1029, 1030, 2047, 2048,
                 32'h0000_FFFF, 32'h0001_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0A0A,
                 32'h0000_0B0B, 32'h0000_0F0F, 32'h0000_090A, 32'h0000_0A09};
      foreach (config_regs[r]) begin
        if (config_regs[r] == 12'h004) continue;
        foreach (values[v]) begin
          xs = '{xfer(1, config_regs[r], values[v]), xfer(0, config_regs[r])};
          ahb_run(xs);
          judge_read(config_regs[r], bus_rdata[1], bus_expected[1], 0, 0);
        end
        for (int b = 0; b < 4; b++) begin
          xs = '{xfer(1, config_regs[r] + 12'(b), 32'hA5A5_A5A5 ^ (32'h1 << (8 * b)), 0), xfer(0, config_regs[r])};
          ahb_run(xs);
          judge_read(config_regs[r], bus_rdata[1], bus_expected[1], 0, 0);
        end
        for (int h = 0; h < 4; h += 2) begin
          xs = '{xfer(1, config_regs[r] + 12'(h), 32'h0403_0201, 1), xfer(0, config_regs[r])};
          ahb_run(xs);
          judge_read(config_regs[r], bus_rdata[1], bus_expected[1], 0, 0);
        end
      end
      wait_cfg_idle();
    end

    // read-only and unmapped addresses
    begin
      logic [11:0] addrs[$];
      addrs = '{12'h000, 12'h008, 12'h00C, 12'h030, 12'h0FC, 12'h100, 12'h19C, 12'h1A0, 12'h1A4, 12'h1FC,
                12'h200, 12'h800, 12'hFFC, 12'h003, 12'h013};
      foreach (addrs[a]) begin
        xs = '{xfer(1, addrs[a], 32'hFFFF_FFFF, addrs[a][1:0] != 0 ? 3'd0 : 3'd2), xfer(0, addrs[a], 0, 0),
               xfer(0, addrs[a])};
        ahb_run(xs);
        judge_read(addrs[a], bus_rdata[1], bus_expected[1], bus_first[1], bus_last[1]);
        judge_read(addrs[a], bus_rdata[2], bus_expected[2], bus_first[2], bus_last[2]);
      end
    end
    read_all_registers();

    // live reads with traffic, then exact with adaptation frozen
    set_echo('{18, 40}, '{60, -40});
    dc_offset = 6;
    configure(1, 16, 36, 38, 44, 50, 2, 6, 4, 3);
    err_on = 1;
    fork
      run_traffic(1200);
      begin
        xs.delete();
        for (int k = 0; k <= TAPS; k++) xs.push_back(xfer(0, 12'(12'h100 + 4 * k)));
        ahb_run(xs);
        foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], bus_first[n], bus_last[n]);
        // a live read next to register reads, back to back
        xs = '{xfer(0, 12'h004), xfer(0, 12'h104), xfer(0, 12'h010), xfer(0, 12'h1A0), xfer(1, 12'h010, 32'h1),
               xfer(0, 12'h010)};
        ahb_run(xs);
        foreach (xs[n]) if (!xs[n].write) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], bus_first[n], bus_last[n]);
      end
    join
    pause_traffic();
    settle();
    freeze_and_read(taps);
    read_all_registers();

    // THP_TAP, then HEAD_DELAY in every hclk cycle while the transfer it
    // started is in flight. The clk copy may take the snapshot after the
    // first write, then the last, but never a mixture of fields.
    begin
      int thp_values[$];
      int head_values[$];
      checker_event_t ev;
      model_cfg_t first;
      longint write_cycle;
      thp_values = '{-5, 3, -8, 6};
      head_values = '{20, 30, 17, 47};
      foreach (thp_values[r]) begin
        run_traffic(100);
        first = regs.cfg;
        first.thp_tap = 4'(thp_values[r]);
        xs = '{xfer(1, 12'h010, 32'(thp_values[r]))};
        repeat (10) xs.push_back(xfer(1, 12'h014, 32'(head_values[r])));
        hclk_sync();
        write_cycle = clk_cycle;
        ahb_run(xs, 0);
        ev = '{default: '0};
        ev.cycle = write_cycle - 8;
        ev.search = 1;
        ev.landings = 2;
        ev.optional[0] = 1;
        ev.low[0] = write_cycle;
        ev.high[0] = write_cycle + longint'($ceil(12 * hclk_period / clk_period));
        ev.landing_cfg[0] = first;
        ev.low[1] = write_cycle;
        ev.high[1] = clk_cycle + longint'($ceil(18 * hclk_period / clk_period));
        ev.landing_cfg[1] = regs.cfg;
        events.push_back(ev);
        run_traffic(200);
      end
      pause_traffic();
      settle();
    end
    $display("NOTE most wait states of a live read: %0d", bus_rules.most_live_waits);
  endtask

  // rst_n alone for a number of hclk cycles, traffic running
  task automatic pulse_rst_n(int hclk_cycles);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    #(hclk_cycles * hclk_period);
    @(posedge clk);
    #0.1;
    rst_n = 1;
    rst_rise_cycle = clk_cycle;
    await_first_pair = 1;
  endtask

  task automatic check_ready_bound();
    longint limit;
    limit = rst_rise_cycle + longint'($ceil(8 * hclk_period / clk_period)) + 1;
    wait_clk(int'(limit - clk_cycle) + 4);
    if (!bench_ready) fail($sformatf("no DAC pair by cycle %0d after rst_n rose in cycle %0d", clk_cycle, rst_rise_cycle));
    else if (ready_cycle > limit)
      fail($sformatf("clk domain ready in cycle %0d, rst_n rose in cycle %0d", ready_cycle, rst_rise_cycle));
  endtask

  // rst_n phases come from a generator of their own, so that +seed moves
  // them without moving the rest of the stimulus
  int unsigned phase_state = 0;

  function automatic int draw(int range);
    if (phase_state == 0) phase_state = 32'h9E37_79B9 * 32'(seed) + 32'd1;
    phase_state ^= phase_state << 13;
    phase_state ^= phase_state >> 17;
    phase_state ^= phase_state << 5;
    return int'(phase_state % 32'(range));
  endfunction

  // a point in the clk cycle, in ps after the rising edge: a few ps after
  // the edge, a few ps before the next one, or anywhere between
  function automatic int reset_phase(int kind);
    int period_ps;
    period_ps = int'(clk_period * 1000.0 + 0.5);
    case (kind % 4)
      0: return 1 + draw(5);
      1: return period_ps - 1 - draw(5);
      default: return 1 + draw(period_ps - 1);
    endcase
  endfunction

  // rst_n low for at least low_ns from now; it rises rise_ps after a rising
  // clk edge, or exactly low_ns after it fell when rise_ps is negative
  task automatic hold_rst_n(real low_ns, int rise_ps);
    rst_n = 0;
    #(low_ns);
    if (rise_ps >= 0) begin
      @(posedge clk);
      #(real'(rise_ps) / 1000.0);
    end
    rst_n = 1;
    rst_rise_cycle = clk_cycle;
    await_first_pair = 1;
  endtask

  task automatic rst_n_at_phases(int fall_ps, real low_ns, int rise_ps);
    @(posedge clk);
    #(real'(fall_ps) / 1000.0);
    hold_rst_n(low_ns, rise_ps);
  endtask

  // rst_n falls and rises at sub-cycle phases of clk while pairs go in at
  // full rate: in plain traffic, during a configuration transfer and while a
  // tap read waits. The reset watch judges the clearing edge of each fall.
  task automatic reset_phases();
    ahb_xfer_t xs[$];
    checker_event_t ev;
    longint write_cycle;
    real low_ns;
    int fall_ps, rise_ps, k;
    bit read_done;

    pause_traffic();
    set_echo('{30, 200}, '{60, -40});
    dc_offset = 8;
    configure(3, 24, 100, 200, 300, 400, 2, 8, 6, 3);
    err_on = 1;
    pcs_strobe = 0;
    adc_strobe = 0;
    for (int n = 0; n < 12; n++) begin
      run_traffic(100);
      fall_ps = reset_phase(n);
      // every third reset at exactly its minimum length, at the phase it fell
      low_ns = n % 3 == 0 ? 4.0 * hclk_period : (4.0 + real'(draw(3))) * hclk_period;
      rise_ps = n % 3 == 0 ? -1 : reset_phase(n / 3 + draw(4));
      outputs_busy = 1;
      case (n % 3)
        0: rst_n_at_phases(fall_ps, low_ns, rise_ps);
        1: begin
          // a transfer in flight, landing before the reset or lost in it
          reg_write(12'h010, 32'(draw(16)));
          write_cycle = clk_cycle;
          wait_hclk(draw(5));
          ev = '{default: '0};
          ev.cycle = write_cycle - 8;
          ev.search = 1;
          ev.landings = 1;
          ev.optional[0] = 1;
          ev.low[0] = write_cycle - 8;
          ev.high[0] = clk_cycle + 6;
          ev.landing_cfg[0] = regs.cfg;
          events.push_back(ev);
          rst_n_at_phases(fall_ps, low_ns, rise_ps);
        end
        default: begin
          // a tap read, falling a few clk cycles into its wait states; it
          // returns 0 or a value from before the reset, as the model judges
          k = draw(TAPS + 1);
          xs = '{xfer(0, 12'(12'h100 + 4 * k))};
          read_done = 0;
          fork
            begin
              ahb_run(xs);
              read_done = 1;
            end
            begin
              wait (hreadyout === 1'b0 || read_done);
              repeat (draw(8)) @(posedge clk);
              rst_n_at_phases(fall_ps, low_ns, rise_ps);
            end
          join
        end
      endcase
      outputs_busy = 0;
      check_ready_bound();
    end
    pause_traffic();
    $display("NOTE rst_n at clk phases: %0d falls judged at their clearing edge, %0d of them in full traffic, %0d edges of rst_n near a clk edge",
             resets_judged, resets_busy, resets_near_edge);
    if (resets_busy < 12) fail($sformatf("only %0d of 12 falls in full traffic were judged at their edge", resets_busy));
  endtask

  // A TAPk or BW read in the reset: it must end with OKAY (the bus checker)
  // and 0 within 12 hclk cycles of wait states.
  task automatic judge_reset_read(logic [11:0] addr, string when, int n);
    if (bus_rdata[n] !== 32'd0)
      fail($sformatf("READ IN RESET: %s read of %h (address phase at %0t, rst_n fell at %0t) returned %h, not 0",
                     when, addr, bus_taken[n], rst_fall_time, bus_rdata[n]));
    if (bus_waits[n] > 12)
      fail($sformatf("READ IN RESET: %s read of %h took %0d wait states", when, addr, bus_waits[n]));
    reset_reads_judged++;
    if (bus_waits[n] > reset_read_waits) reset_read_waits = bus_waits[n];
  endtask

  int reset_reads_judged = 0;
  int reset_read_waits = 0;

  // After the reset, once the clk domain is ready and has adapted again,
  // TAPk and BW read their live values, which are not 0.
  task automatic read_after_reset(int k);
    logic [31:0] value;
    run_traffic(400);
    pause_traffic();
    reg_read(12'(12'h100 + 4 * k), value);
    if (value == 0) fail($sformatf("TAP%0d read 0 after the reset, with adaptation running", k));
    reg_read(12'h190, value);
    if (value == 0) fail("BW read 0 after the reset, with adaptation running");
  endtask

  // TAPk and BW reads (a) with their address phase while rst_n is low and
  // (b) interrupted by rst_n falling at most 3.75 ns after their address
  // phase, each from accumulators away from 0.
  task automatic reset_reads();
    ahb_xfer_t xs[$];
    logic [31:0] value;
    logic [11:0] addr;
    int k;
    bit read_done;
    real fall_delay;

    pause_traffic();
    set_echo('{30, 200}, '{60, -40});
    dc_offset = 8;
    configure(3, 24, 100, 200, 300, 400, 2, 8, 6, 3);
    err_on = 1;
    for (k = 0; k < TAPS; k++) if (tap_delay(regs.cfg, k) == 30) break;
    read_after_reset(k);

    // (a) reads from the first hclk cycle after rst_n falls until it rises
    run_traffic(20);
    fork
      rst_n_at_phases(reset_phase(draw(4)), 10.0 * hclk_period, reset_phase(draw(4)));
      begin
        wait (rst_n === 1'b0);
        while (rst_n === 1'b0) begin
          xs = '{xfer(0, 12'(12'h100 + 4 * k)), xfer(0, 12'h190)};
          ahb_run(xs);
          foreach (xs[n])
            if (bus_taken[n] > rst_fall_time && (rst_rise_time < rst_fall_time || bus_taken[n] < rst_rise_time))
              judge_reset_read(xs[n].addr, "while rst_n is low,", n);
        end
      end
    join
    check_ready_bound();
    read_after_reset(k);

    // (b) rst_n falls while the read waits, no later than 3.75 ns after
    // the hclk edge that took its address phase
    for (int r = 0; r < 6; r++) begin
      addr = r % 2 == 0 ? 12'(12'h100 + 4 * k) : 12'h190;
      xs = '{xfer(0, addr)};
      fall_delay = r < 2 ? 0.001 * real'(1 + draw(5)) : r < 4 ? 3.75 - 0.001 * real'(1 + draw(5))
                                                               : 0.001 * real'(1 + draw(3748));
      run_traffic(20);
      read_done = 0;
      fork
        begin
          ahb_run(xs);
          read_done = 1;
        end
        begin
          wait (hreadyout === 1'b0 || read_done);
          if (!read_done) begin
            #(fall_delay);
            hold_rst_n((4.0 + real'(draw(3))) * hclk_period, reset_phase(draw(4)));
          end else begin
            fail($sformatf("READ IN RESET: read of %h had no wait state to interrupt", addr));
          end
        end
      join
      judge_reset_read(addr, "interrupted", 0);
      check_ready_bound();
      read_after_reset(k);
    end
    pause_traffic();
    $display("NOTE reads in reset: %0d TAPk and BW reads judged, at most %0d wait states",
             reset_reads_judged, reset_read_waits);
    if (reset_reads_judged < 8) fail($sformatf("only %0d reads in reset were judged", reset_reads_judged));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    ahb_xfer_t xs[$];
    checker_event_t ev;
    model_cfg_t previous_cfg;
    longint write_cycle, rise;

    // power-up with stale-history bait: long windows, early adaptation
    power_up();
    set_echo('{30, 605, 900}, '{70, -40, 30});
    dc_offset = 8;
    configure(6, 30, 600, 605, 800, 1029, 2, 10, 6, 3);
    err_on = 1;
    run_traffic(1600);

    // rst_n alone at its minimum length in mid-traffic, then the history must read zero
    fork
      pulse_rst_n(4);
      begin
        // an AHB access in the first hclk cycle after rst_n rises
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_read(12'h014, value);
      end
    join
    check_ready_bound();
    wait_clk(1400);
    pause_traffic();
    read_all_taps();

    // rst_n swept across a configuration transfer, from the write onward
    for (int offset = 0; offset < 10; offset++) begin
      run_traffic(60);
      reg_write(12'h010, 32'(offset - 5));
      write_cycle = clk_cycle;
      wait_hclk(offset);
      ev = '{default: '0};
      ev.cycle = write_cycle - 8;
      ev.search = 1;
      ev.landings = 1;
      ev.optional[0] = 1;
      ev.low[0] = write_cycle - 8;
      ev.high[0] = clk_cycle + 2;
      ev.landing_cfg[0] = regs.cfg;
      events.push_back(ev);
      pulse_rst_n(4 + offset % 3);
      check_ready_bound();
      wait_clk(200);
    end

    // hresetn alone in mid-traffic, swept across a transfer; errors stop
    // while the clk copy may change
    for (int offset = 0; offset < 10; offset++) begin
      pause_traffic();
      reg_write(12'h010, 32'(-1 - offset % 7));
      reg_write(12'h014, 32'(40 - offset));
      reg_write(12'h020, 32'(100 + offset));
      reg_write(12'h004, 32'h3);
      err_delay_used = 2;
      settle();
      err_on = 1;
      run_traffic(100);
      err_on = 0;
      wait_clk(30);
      previous_cfg = regs.cfg;
      reg_write(12'h010, 32'(offset + 1));
      write_cycle = clk_cycle;
      wait_hclk(offset);
      ev = '{default: '0};
      ev.cycle = write_cycle - 8;
      ev.search = 1;
      ev.landings = 2;
      ev.optional[0] = 1;
      ev.low[0] = write_cycle - 8;
      ev.landing_cfg[0] = regs.cfg;
      ev.landing_cfg[1] = reset_cfg();
      hresetn = 0;
      regs.reset();
      wait_hclk(4);
      hresetn = 1;
      rise = clk_cycle;
      ev.high[0] = rise + longint'($ceil(12 * hclk_period / clk_period)) + 2;
      ev.low[1] = rise - 4 * longint'($ceil(hclk_period / clk_period));
      ev.high[1] = ev.high[0];
      events.push_back(ev);
      // the first hclk cycle after hresetn
      xs = '{xfer(0, 12'h010), xfer(0, 12'h014)};
      ahb_run(xs, 0);
      foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);
      wait_clk(100);
      // frozen from now on
      err_delay_used = 0;
      err_on = 1;
      wait_clk(60);
      err_on = 0;
      wait_clk(30);
      read_all_taps();
      if (previous_cfg.thp_tap == 0) fail("hresetn sweep starts from the reset tap");
    end

    // both resets together at their minimum length, an access right after
    pause_traffic();
    run_traffic(50);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    hclk_sync();
    hresetn = 0;
    regs.reset();
    wait_hclk(4);
    hresetn = 1;
    @(posedge clk);
    #0.1;
    rst_n = 1;
    rst_rise_cycle = clk_cycle;
    await_first_pair = 1;
    reg_read(12'h014, value);
    check_ready_bound();
    err_delay_used = 0;
    wait_clk(300);
    pause_traffic();
    read_all_registers();

    // rst_n at sub-cycle phases, then TAPk and BW reads in the reset
    reset_phases();
    reset_reads();

    clip_resets();
  endtask

  // precoder against its defining sentence, every tap x previous output x symbol
  bit covered[16][256][4];
  int steps_to[256];
  int step_from[256];
  int step_symbol[256];

  function automatic int next_y(int t, int y, int code);
    return precode(t, y, 2 * code - 3);
  endfunction

  // the requirement's sentence, in real arithmetic
  function automatic int sentence(int t, int y_prev, int x);
    real value;
    int rounded;
    value = (real'(x) - (real'(t) / 4.0) * (real'(y_prev) / 32.0)) * 32.0;
    rounded = int'($floor(value + 0.5));
    rounded = ((rounded % 256) + 256) % 256;
    return rounded >= 128 ? rounded - 256 : rounded;
  endfunction

  function automatic bit uncovered_at(int t, int y);
    for (int c = 0; c < 4; c++) if (!covered[t + 8][y + 128][c]) return 1;
    return 0;
  endfunction

  // Shortest path from y to a state with a case left under goal_tap, by
  // single symbols (width 1) or by pairs (width 2) under tap t.
  function automatic bit plan(int t, int width, int goal_tap, int y, ref int path[$]);
    int frontier[$];
    int state, next;
    foreach (steps_to[s]) steps_to[s] = -1;
    steps_to[y + 128] = 0;
    frontier.push_back(y);
    path.delete();
    while (frontier.size() > 0) begin
      state = frontier.pop_front();
      if (state != y && uncovered_at(goal_tap, state)) begin
        while (state != y) begin
          path.push_front(step_symbol[state + 128]);
          state = step_from[state + 128];
        end
        return 1;
      end
      for (int c = 0; c < (width == 1 ? 4 : 16); c++) begin
        next = width == 1 ? next_y(t, state, c) : next_y(t, next_y(t, state, c % 4), c / 4);
        if (steps_to[next + 128] < 0) begin
          steps_to[next + 128] = steps_to[state + 128] + 1;
          step_from[next + 128] = state;
          step_symbol[next + 128] = c;
          frontier.push_back(next);
        end
      end
    end
    return 0;
  endfunction

  int precoder_y = 0;
  logic [1:0] precoder_symbols[$];

  function automatic void emit(int t, int code);
    covered[t + 8][precoder_y + 128][code] = 1;
    precoder_symbols.push_back(2'(code));
    precoder_y = next_y(t, precoder_y, code);
  endfunction

  task automatic send_symbols();
    for (int s = 0; s + 1 < precoder_symbols.size(); s += 2)
      symbol_queue.push_back({precoder_symbols[s + 1], precoder_symbols[s]});
    precoder_symbols.delete();
    pcs_on = 1;
    wait (symbol_queue.size() == 0);
    pcs_on = 0;
    wait_clk(3);
  endtask

  task automatic run_precoder();
    int code, total, left, steers, path[$];

    for (int t = -8; t < 8; t++)
      for (int y = -128; y < 128; y++)
        for (int x = -3; x <= 3; x += 2)
          if (precode(t, y, x) != sentence(t, y, x))
            fail($sformatf("model precoder t %0d y %0d x %0d: %0d, sentence gives %0d", t, y, x,
                           precode(t, y, x), sentence(t, y, x)));
    if (precode(1, 2, 1) != 32) fail("model precoder misses the 0x20 example");

    power_up();
    adc_on = 0;
    symbols_queued = 1;
    foreach (covered[a, b, c]) covered[a][b][c] = 0;
    steers = 0;
    for (int tap = -8; tap < 8; tap++) begin
      reg_write(12'h010, 32'(tap));
      settle();
      forever begin
        // what this tap reaches from here
        forever begin
          if (uncovered_at(tap, precoder_y)) begin
            code = 0;
            while (covered[tap + 8][precoder_y + 128][code]) code++;
            emit(tap, code);
          end else if (plan(tap, 1, tap, precoder_y, path)) begin
            foreach (path[p]) emit(tap, path[p]);
          end else begin
            break;
          end
        end
        if (precoder_symbols.size() % 2 == 1) emit(tap, 0);
        send_symbols();

        left = 0;
        for (int v = -128; v < 128; v++) left += uncovered_at(tap, v);
        if (left == 0) break;

        // steer under tap 1, in whole pairs, to a state left open
        steers++;
        reg_write(12'h010, 32'd1);
        settle();
        if (!plan(1, 2, tap, precoder_y, path)) begin
          fail($sformatf("no way to the cases left under tap %0d", tap));
          break;
        end
        foreach (path[p]) begin
          emit(1, path[p] % 4);
          emit(1, path[p] / 4);
        end
        send_symbols();
        reg_write(12'h010, 32'(tap));
        settle();
      end
    end

    total = 0;
    foreach (covered[a, b, c]) total += covered[a][b][c];
    $display("NOTE precoder cases driven %0d of 16384, %0d steers", total, steers);
    if (total != 16384) fail($sformatf("only %0d precoder cases driven", total));
  endtask

  task automatic run_extremes();
    power_up();
    set_echo('{47, 1029}, '{200, -200});
    dc_offset = 0;

    // largest steps, extreme inputs: accumulators and outputs saturate
    configure(-8, 47, 28, 1029, 29, 1028, 16, 10, 10, 3);
    $display("NOTE cycle %0d: extremes at step 10", clk_cycle);
    adc_mode = 1;
    err_mode = 1;
    err_on = 1;
    run_traffic(1500);
    pause_traffic();
    read_all_taps();

    // the other ends of the ranges, step 0
    configure(7, 16, 1029, 28, 600, 31, 16, 0, 0, 3);
    $display("NOTE cycle %0d: extremes at step 0", clk_cycle);
    run_traffic(600);
    pause_traffic();
    read_all_taps();

    // full-range ADC against large taps from the channel
    configure(-1, 16, 1029, 28, 600, 31, 0, 10, 10, 3);
    $display("NOTE cycle %0d: full-range ADC", clk_cycle);
    adc_mode = 2;
    err_mode = 1;
    run_traffic(800);
    pause_traffic();
    read_all_taps();
    err_mode = 0;
    adc_mode = 0;
    far_amplitude = 0;
    run_traffic(600);
    pause_traffic();
    read_all_taps();

    // windows 2 and 3 at both ends of their range, each with an echo
    set_echo('{31, 1029}, '{150, -150});
    configure(2, 16, 600, 400, 28, 1029, 0, 10, 10, 3);
    run_traffic(600);
    pause_traffic();
    read_all_taps();
    configure(-2, 16, 600, 400, 1029, 28, 0, 10, 10, 3);
    run_traffic(600);
    pause_traffic();
    read_all_taps();

    clip_counter();
    clip_clear_at_stop();
  endtask

  // ---------------------------------------------------------------------
  // clip counter

  // one error pair at a time, traffic paused
  task automatic inject_errors(logic [7:0] e0, logic [7:0] e1, int times);
    repeat (times) begin
      @(negedge clk);
      inject_value = {e1, e0};
      inject_now = 1;
      wait_clk(8);
    end
  endtask

  // CTRL alone with traffic paused and errors off, so no pair can mix
  task automatic write_ctrl(logic [31:0] value);
    reg_write(12'h004, value);
    settle(1);
  endtask

  task automatic read_clip_count();
    logic [31:0] value;
    clip_read_exact = 1;
    reg_read(12'h194, value);
    clip_read_exact = 0;
  endtask

  // With every history sample at +96 (symbol +3, precoder tap 0) every tap
  // sees the same signs, so an error moves all 36 taps alike. Small taps
  // with random symbols give an estimate within about 20 of 0, which puts
  // the ADC codes at either end of the range just around the clip point.
  // Taps at 511 with +96 samples give an estimate of 27594, so every sample
  // clips.
  task automatic clip_counter();
    ahb_xfer_t xs[$];
    checker_event_t ev;
    logic [31:0] value;
    longint write_cycle;
    real fall_delay;
    bit read_done;

    pause_traffic();
    err_on = 0;
    reg_read(12'h194, value);
    $display("NOTE cycle %0d: clip counter, %0d after the extremes", clk_cycle, value);

    // taps at 1 and bw at 511
    configure(0, 16, 28, 200, 600, 1029, 0, 2, 10, 32'h300);
    adc_mode = 2;
    symbols_fixed = 1;
    run_traffic(700);
    pause_traffic();
    write_ctrl(32'h1);
    inject_errors(8'sd127, 8'sd127, 2);
    write_ctrl(32'h2);
    inject_errors(8'sd127, 8'sd127, 3);
    write_ctrl(32'h400);
    read_clip_count();

    // -1024 clipped and unclipped, with and without gaps
    symbols_fixed = 0;
    adc_mode = 3;
    run_traffic(800);
    adc_strobe = 1;
    run_traffic(800);
    adc_strobe = 0;
    pause_traffic();
    read_clip_count();

    // bw at -512, then 1023 clipped and unclipped. The landings between
    // carry no clear and must keep the count.
    write_ctrl(32'h2);
    inject_errors(-8'sd128, -8'sd128, 5);
    write_ctrl(32'h0);
    read_clip_count();
    adc_mode = 4;
    run_traffic(800);
    adc_strobe = 1;
    run_traffic(800);
    adc_strobe = 0;
    pause_traffic();
    read_clip_count();

    // taps at 511, the count cleared with traffic paused
    symbols_fixed = 1;
    run_traffic(700);
    pause_traffic();
    reg_write(12'h01C, 32'h0A0A);
    write_ctrl(32'h1);
    inject_errors(8'sd127, 8'sd127, 3);
    write_ctrl(32'h400);
    read_clip_count();

    // Both samples clip in every pair, so 30,000 cycles give 60,000 and the
    // strobe's gaps are on the port when the count reaches 65,535.
    $display("NOTE cycle %0d: clip counter to its stop", clk_cycle);
    fork
      run_traffic(30000);
      begin
        wait_clk(15000);
        reg_read(12'h194, value);
      end
    join
    adc_strobe = 1;
    run_traffic(4000);
    adc_strobe = 0;
    run_traffic(200);
    pause_traffic();
    read_clip_count();

    // rst_n at 65,535 with every sample clipping, a read that its fall
    // interrupts and reads while it is low
    run_traffic(20);
    xs = '{xfer(0, 12'h194)};
    fall_delay = 0.001 * real'(1 + draw(3748));
    read_done = 0;
    fork
      begin
        ahb_run(xs);
        read_done = 1;
        judge_reset_read(12'h194, "interrupted", 0);
        while (rst_n === 1'b0) begin
          ahb_run(xs);
          if (bus_taken[0] > rst_fall_time && (rst_rise_time < rst_fall_time || bus_taken[0] < rst_rise_time))
            judge_reset_read(12'h194, "while rst_n is low,", 0);
        end
      end
      begin
        wait (hreadyout === 1'b0 || read_done);
        if (!read_done) begin
          #(fall_delay);
          hold_rst_n(10.0 * hclk_period, reset_phase(draw(4)));
        end else begin
          fail("READ IN RESET: CLIP_COUNT read had no wait state to interrupt");
        end
      end
    join
    check_ready_bound();
    run_traffic(100);
    pause_traffic();
    read_clip_count();

    // taps at 511 again, then CLIP_CLEAR with TAP_CLEAR in full traffic.
    // The cleared taps show at the FFE port, which fixes the landing cycle,
    // and every sample up to them clips. Reads run while it lands.
    run_traffic(700);
    pause_traffic();
    write_ctrl(32'h1);
    inject_errors(8'sd127, 8'sd127, 3);
    write_ctrl(32'h0);
    run_traffic(100);
    hclk_sync();
    write_cycle = clk_cycle;
    xs = '{xfer(1, 12'h004, 32'h500)};
    ahb_run(xs, 0);
    ev = '{default: '0};
    ev.cycle = write_cycle - 8;
    ev.search = 1;
    ev.landings = 1;
    ev.exact = 1;
    ev.low[0] = write_cycle;
    ev.high[0] = write_cycle + longint'($ceil(12 * hclk_period / clk_period));
    regs.take(ev.landing_cfg[0], ev.tap_clear, ev.bw_clear, ev.clip_clear);
    events.push_back(ev);
    xs = '{xfer(0, 12'h194), xfer(0, 12'h194), xfer(0, 12'h194)};
    ahb_run(xs);
    run_traffic(200);
    pause_traffic();
    read_clip_count();

    // hresetn alone keeps the count. It falls while the THP_TAP transfer is
    // in flight, so the CLIP_CLEAR written behind it is dropped.
    xs = '{xfer(1, 12'h010, 32'h3), xfer(1, 12'h004, 32'h400)};
    ahb_run(xs);
    hresetn = 0;
    regs.reset();
    wait_hclk(4);
    hresetn = 1;
    xs = '{xfer(0, 12'h194), xfer(0, 12'h000)};
    clip_read_exact = 1;
    ahb_run(xs, 0);
    clip_read_exact = 0;
    foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], 0, 0);
    wait_cfg_idle();
    push_land(clk_cycle, 1);
    read_clip_count();
    read_all_registers();

    // what the stimulus reached
    wait_clk(LAG + HORIZON + 64);
    $display("NOTE clip counter: clipped samples, lane 0 %0d low %0d high, lane 1 %0d low %0d high; unclipped at -1024 %0d and %0d, at 1023 %0d and %0d; %0d CLIP_COUNT reads, %0d known exactly",
             model.clipped_samples[0][0], model.clipped_samples[0][1], model.clipped_samples[1][0],
             model.clipped_samples[1][1], model.limit_samples[0][0], model.limit_samples[1][0],
             model.limit_samples[0][1], model.limit_samples[1][1], clip_reads, clip_reads_exact);
    foreach (model.clipped_samples[i, sign])
      if (model.clipped_samples[i][sign] < 100)
        fail($sformatf("only %0d clipped samples in lane %0d at %0d", model.clipped_samples[i][sign], i,
                       sign ? 1023 : -1024));
    foreach (model.limit_samples[i, sign])
      if (model.limit_samples[i][sign] < 20)
        fail($sformatf("only %0d unclipped samples in lane %0d at %0d", model.limit_samples[i][sign], i,
                       sign ? 1023 : -1024));
    if (clip_reads_exact < 10) fail($sformatf("only %0d CLIP_COUNT reads met a known count", clip_reads_exact));
  endtask

  // ---------------------------------------------------------------------
  // clip counter against the stop and the resets

  task automatic read_clip_value(output logic [31:0] value);
    clip_read_exact = 1;
    reg_read(12'h194, value);
    clip_read_exact = 0;
  endtask

  // taps at 511, with +96 history, STEP at 10 and traffic paused
  task automatic saturate_taps();
    write_ctrl(32'h1);
    inject_errors(8'sd127, 8'sd127, 3);
    write_ctrl(32'h0);
  endtask

  // A CTRL write with TAP_CLEAR in clipped traffic. The search places its
  // landing at the cycle in which the cleared taps reach the FFE port.
  function automatic void push_clear_landing(longint write_cycle);
    checker_event_t ev;
    ev = '{default: '0};
    ev.cycle = write_cycle - 8;
    ev.search = 1;
    ev.landings = 1;
    ev.exact = 1;
    ev.low[0] = write_cycle;
    ev.high[0] = write_cycle + longint'($ceil(12 * hclk_period / clk_period));
    regs.take(ev.landing_cfg[0], ev.tap_clear, ev.bw_clear, ev.clip_clear);
    events.push_back(ev);
  endfunction

  // A CLIP_CLEAR that lands in the cycle in which the count reaches 65,535.
  // The landing can't be seen at the ports, so a TAP_CLEAR in clipped traffic
  // first measures the delay from a CTRL write to its landing. The delay is
  // the same for every write from an idle handshake while hclk is a whole
  // number of clk periods. The count is then taken to 65,534 with traffic
  // paused, and the next clipped pair is accepted so that it is on the FFE
  // port in the landing cycle of CLIP_CLEAR with TAP_CLEAR.
  task automatic clip_clear_at_stop();
    ahb_xfer_t xs[$];
    logic [31:0] value;
    longint write_cycle, delay, first_pair;

    $display("NOTE cycle %0d: CLIP_CLEAR at the stop", clk_cycle);
    pause_traffic();
    err_on = 0;
    adc_mode = 2;
    symbols_fixed = 1;
    reg_write(12'h01C, 32'h0A0A);
    settle(1);
    saturate_taps();

    // delay from the write to the landing
    run_traffic(100);
    hclk_sync();
    write_cycle = clk_cycle;
    xs = '{xfer(1, 12'h004, 32'h100)};
    ahb_run(xs, 0);
    push_clear_landing(write_cycle);
    run_traffic(200);
    pause_traffic();
    while (events.size() > 0) wait_clk(1);
    delay = landing_cycle - write_cycle;
    $display("NOTE a CTRL write lands %0d clk cycles after the hclk edge before its address phase", delay);

    // 32,767 pairs of two clipped samples from a cleared count. E[j] takes
    // the taps of six PCS pairs earlier, so a few pairs go first.
    saturate_taps();
    run_traffic(20);
    pause_traffic();
    write_ctrl(32'h400);
    adc_pairs_left = 32767;
    run_traffic(32800);
    pause_traffic();
    if (adc_pairs_left != 0) fail($sformatf("%0d ADC pairs left over", adc_pairs_left));
    adc_pairs_left = -1;
    read_clip_value(value);
    if (value != 65534) fail($sformatf("CLIP_COUNT %0d before the clear, 65534 planned", value));

    // one more clipped pair, on the port in the landing cycle
    hclk_sync();
    write_cycle = clk_cycle;
    first_pair = write_cycle + delay - 4;
    if (first_pair <= clk_cycle) fail($sformatf("landing delay %0d leaves no time for the pair", delay));
    xs = '{xfer(1, 12'h004, 32'h500)};
    fork
      ahb_run(xs, 0);
      begin
        while (clk_cycle < first_pair) wait_clk(1);
        pcs_on = 1;
        adc_on = 1;
      end
    join
    push_clear_landing(write_cycle);
    wait_clk(200);
    pause_traffic();
    read_clip_count();
    while (events.size() > 0) wait_clk(1);
    if (model.clip_clears_at_stop != 1)
      fail($sformatf("CLIP_CLEAR landed in cycle %0d, %0d clears in the cycle the count reached 65,535 (pair accepted in cycle %0d)",
                     landing_cycle - 1, model.clip_clears_at_stop, first_pair));
    else
      $display("NOTE CLIP_CLEAR landed in cycle %0d, in which the count reached 65,535", landing_cycle - 1);
    adc_mode = 0;
    symbols_fixed = 0;
  endtask

  // hresetn falls after `fall` hclk edges of a live read (0: in its address
  // phase) and stays low for its minimum of 4 hclk cycles. The read must end
  // with its value before the edge that takes hresetn, or with 0 in the cycle
  // after it. Returns at the first hclk cycle after hresetn.
  task automatic read_cut_by_hresetn(logic [11:0] addr, int fall, output bit answered, output int waits);
    longint first;
    bit ended;

    answered = 0;
    ended = 0;
    waits = 0;
    hclk_sync();
    first = clk_cycle;
    for (int cycle = 0; cycle < fall + 4; cycle++) begin
      if (cycle == 0) drive_address(xfer(0, addr));
      else drive_address(idle_xfer());
      if (cycle == fall) begin
        hresetn = 0;
        regs.reset();
      end
      @(negedge hclk);
      if (cycle > 0 && !ended) begin
        if (hreadyout === 1'b1) begin
          ended = 1;
          if (cycle <= fall) begin
            answered = 1;
            clip_read_exact = 1;
            queue_live_read(addr, hrdata, first, clk_cycle);
            clip_read_exact = 0;
          end else if (hrdata !== 32'd0) begin
            fail($sformatf("HRESETN: read of %h answered %h in the cycle after hresetn was taken, not 0", addr, hrdata));
          end
        end else if (cycle > fall) begin
          fail($sformatf("HRESETN: read of %h still waits %0d cycles after hresetn fell", addr, cycle - fall));
          ended = 1;
        end else begin
          waits++;
        end
      end
      @(posedge hclk);
      #1;
    end
    hresetn = 1;
  endtask

  int hresetn_cuts = 0;

  // hresetn over each hclk cycle of a live read, from its address phase to
  // the one after its answer. An access of another live register and of
  // registers follows in the first hclk cycle after hresetn.
  task automatic hresetn_over_read(logic [11:0] addr, logic [11:0] next);
    ahb_xfer_t xs[$];
    logic [31:0] value;
    bit answered;
    int cuts, waits;

    cuts = 0;
    answered = 0;
    for (int fall = 0; fall <= 14 && !answered; fall++) begin
      reg_write(12'h010, 32'(1 + fall % 7));
      settle(1);
      read_cut_by_hresetn(addr, fall, answered, waits);
      if (!answered) cuts++;

      xs = '{xfer(0, next), xfer(0, 12'h010), xfer(0, 12'h000)};
      clip_read_exact = 1;
      ahb_run(xs, 0);
      clip_read_exact = 0;
      foreach (xs[n]) judge_read(xs[n].addr, bus_rdata[n], bus_expected[n], bus_first[n], bus_last[n]);

      // the transfer that hresetn starts lands with traffic paused
      wait_cfg_idle();
      push_land(clk_cycle, 1, 0, 1);
      read_all_registers();
      clip_read_exact = 1;
      reg_read(addr, value);
      reg_read(next, value);
      clip_read_exact = 0;
    end
    $display("NOTE hresetn over reads of %h: %0d cut, answered after %0d wait states", addr, cuts, waits);
    if (!answered) fail($sformatf("HRESETN: no read of %h was answered before hresetn", addr));
    if (cuts < 4) fail($sformatf("HRESETN: only %0d reads of %h cut", cuts, addr));
    hresetn_cuts += cuts;
  endtask

  function automatic int clipped_so_far();
    int clipped;
    clipped = 0;
    foreach (model.clipped_samples[i, sign]) clipped += model.clipped_samples[i][sign];
    return clipped;
  endfunction

  // the clip counter at the run's own seed, and against both resets
  task automatic clip_resets();
    logic [31:0] value;
    logic [11:0] live[3];
    int clipped_before;

    wait_clk(LAG + HORIZON + 64);
    clipped_before = clipped_so_far();
    $display("NOTE cycle %0d: clip counter, %0d clipped samples before", clk_cycle, clipped_before);
    pause_traffic();
    err_on = 0;
    configure(0, 16, 28, 200, 600, 1029, 0, 10, 10, 32'h300);
    adc_mode = 2;
    symbols_fixed = 1;
    run_traffic(700);
    pause_traffic();
    saturate_taps();
    write_ctrl(32'h2);
    inject_errors(8'sd127, 8'sd127, 1);
    write_ctrl(32'h400);
    read_clip_count();

    // every sample clips, with and without the strobe
    run_traffic(300);
    adc_strobe = 1;
    run_traffic(300);
    adc_strobe = 0;
    pause_traffic();
    read_clip_count();
    write_ctrl(32'h0);
    read_clip_count();

    // hresetn over live reads
    live = '{12'(12'h100 + 4 * draw(TAPS)), 12'h190, 12'h194};
    foreach (live[n]) hresetn_over_read(live[n], live[(n + 1) % 3]);

    // CLIP_CLEAR written in the middle of rst_n
    reg_write(12'h01C, 32'h0A0A);
    settle(1);
    run_traffic(100);
    fork
      hold_rst_n(10.0 * hclk_period, reset_phase(draw(4)));
      begin
        wait_hclk(5);
        reg_write(12'h004, 32'h401);
      end
    join
    check_ready_bound();
    run_traffic(100);
    pause_traffic();
    inject_errors(8'sd127, 8'sd127, 3);
    run_traffic(300);
    pause_traffic();
    read_clip_value(value);
    if (value == 0) fail("CLIP_COUNT 0 after rst_n, with the taps at 511");

    // a landing after it must keep the count
    write_ctrl(32'h1);
    read_clip_count();

    wait_clk(LAG + HORIZON + 64);
    $display("NOTE clip counter: %0d clipped samples, %0d CLIP_COUNT reads, %0d known exactly, %0d reads cut by hresetn",
             clipped_so_far() - clipped_before, clip_reads, clip_reads_exact, hresetn_cuts);
    if (clipped_so_far() - clipped_before < 1000)
      fail($sformatf("only %0d clipped samples", clipped_so_far() - clipped_before));
    if (clip_reads_exact < 20) fail($sformatf("only %0d CLIP_COUNT reads met a known count", clip_reads_exact));
    adc_mode = 0;
    symbols_fixed = 0;
  endtask

  // ---------------------------------------------------------------------
  // clocks, watchdog, verdict

  int watchdog_us = 400;

  initial begin
    #0;
    hclk_offset = real'((seed * 7 + test_name.len() * 13) % 50) / 10.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  initial begin
    #1;
    if (test_name == "precoder") watchdog_us = 2000;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in %s", watchdog_us, test_name);
    $finish;
  end

  initial begin
    #0.5;
    $display("NOTE run %s, seed %0d, clk %0.3f ns, hclk %0.1f ns from %0.1f ns", test_name, seed, clk_period,
             hclk_period, hclk_offset);
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "adapt0": run_adapt(0);
      "adapt16": run_adapt(16);
      "ahb": run_ahb();
      "resets": run_resets();
      "precoder": run_precoder();
      "extremes": run_extremes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();

    if (cycles_compared == 0) fail("no cycle was compared");
    if (events.size() > 0) fail($sformatf("%0d checker events left", events.size()));
    if (live_reads.size() > 0) fail($sformatf("%0d live reads left unchecked", live_reads.size()));
    errors += bus_rules.errors;
    $display("NOTE %0d cycles compared, %0d landings found, %0d bus transfers, %0d of %0d FFE pairs told E[j] from its neighbours",
             cycles_compared, landings_found, bus_rules.transfers, model.ffe_distinct, model.ffe_pairs);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
