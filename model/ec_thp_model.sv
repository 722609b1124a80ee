`timescale 1ns/1ps

// ec_thp reference model, from the interface equations

package ec_thp_model_pkg;

  localparam int TAPS = 36;
  localparam int HEAD_TAPS = 12;
  localparam int WINDOW_TAPS = 6;
  localparam int HISTORY = 4096;
  localparam int CYCLE_RING = 256;
  localparam int PAIR_RING = 64;

  localparam int ACC_MIN = -524288;
  localparam int ACC_MAX = 524287;

  // clip counter, read back after the taps and BW
  localparam int CLIP_INDEX = TAPS + 1;
  localparam int CLIP_MAX = 65535;

  typedef struct packed {
    logic signed [3:0] thp_tap;
    logic [5:0] head_delay;
    logic [3:0][10:0] win_delay;
    logic [4:0] err_delay;
    logic [3:0] tap_step;
    logic [3:0] bw_step;
    logic tap_adapt;
    logic bw_adapt;
  } model_cfg_t;

  // One clk cycle at the ports. in_reset marks a cycle that the clk domain
  // spends in reset, which starts and ends two clk edges after the edge at
  // which the reset synchroniser takes rst_n; ready is 0 in the cycle before.
  typedef struct packed {
    logic in_reset;
    logic ready;
    logic pcs_valid;
    logic [3:0] pcs_sym;
    logic adc_valid;
    logic [19:0] adc_sample;
    logic err_valid;
    logic [15:0] err_sample;
  } port_in_t;

  typedef struct packed {
    logic dac_valid;
    logic [15:0] dac_sample;
    logic ffe_valid;
    logic [21:0] ffe_sample;
  } port_out_t;

  function automatic model_cfg_t reset_cfg();
    model_cfg_t cfg;
    cfg = '0;
    cfg.head_delay = 16;
    cfg.win_delay[0] = 32;
    cfg.win_delay[1] = 38;
    cfg.win_delay[2] = 44;
    cfg.win_delay[3] = 50;
    return cfg;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int symbol_value(logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  // y[n] = ((128 x - t y[n-1] + 2) >>> 2) mod 256, as two's complement
  function automatic int precode(int tap, int y_prev, int x);
    int value;
    value = (128 * x - tap * y_prev + 2) >>> 2;
    value = value & 255;
    return value >= 128 ? value - 256 : value;
  endfunction

  function automatic int tap_delay(model_cfg_t cfg, int k);
    if (k < HEAD_TAPS) return int'(cfg.head_delay) + k;
    return int'(cfg.win_delay[(k - HEAD_TAPS) / WINDOW_TAPS]) + (k - HEAD_TAPS) % WINDOW_TAPS;
  endfunction

  // register file on hclk
  class ec_thp_regs;
    model_cfg_t cfg;
    bit tap_clear;
    bit bw_clear;
    bit clip_clear;

    function new();
      reset();
    endfunction

    function void reset();
      cfg = reset_cfg();
      tap_clear = 0;
      bw_clear = 0;
      clip_clear = 0;
    endfunction

    function bit is_live(logic [11:0] addr);
      return addr[11:2] >= 10'h040 && addr[11:2] <= 10'h040 + CLIP_INDEX;
    endfunction

    function bit is_config(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: return 1;
        default: return 0;
      endcase
    endfunction

    // STATUS is left to the caller, so is a live read
    function logic [31:0] read(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        12'h000: return 32'h4543_0103;
        12'h004: return {30'd0, cfg.bw_adapt, cfg.tap_adapt};
        12'h010: return {28'd0, cfg.thp_tap};
        12'h014: return {26'd0, cfg.head_delay};
        12'h018: return {27'd0, cfg.err_delay};
        12'h01C: return {20'd0, cfg.bw_step, 4'd0, cfg.tap_step};
        12'h020: return {21'd0, cfg.win_delay[0]};
        12'h024: return {21'd0, cfg.win_delay[1]};
        12'h028: return {21'd0, cfg.win_delay[2]};
        12'h02C: return {21'd0, cfg.win_delay[3]};
        default: return 32'd0;
      endcase
    endfunction

    // returns 1 when the write makes a transfer pending
    function bit write(logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
      logic [31:0] word;
      logic [3:0] lanes;
      longint unsigned value;
      int field;

      if (!is_config(addr)) return 0;

      case (size)
        3'd0: lanes = 4'b0001 << addr[1:0];
        3'd1: lanes = addr[1] ? 4'b1100 : 4'b0011;
        default: lanes = 4'b1111;
      endcase
      word = read(addr);
      for (int b = 0; b < 4; b++)
        if (lanes[b]) word[8*b +: 8] = wdata[8*b +: 8];
      value = longint'(word);

      case ({addr[11:2], 2'b00})
        12'h004: begin
          cfg.tap_adapt = word[0];
          cfg.bw_adapt = word[1];
          if (word[8]) tap_clear = 1;
          if (word[9]) bw_clear = 1;
          if (word[10]) clip_clear = 1;
        end
        12'h010: cfg.thp_tap = word[3:0];
        12'h014: cfg.head_delay = 6'(value < 16 ? 16 : value > 47 ? 47 : value);
        12'h018: cfg.err_delay = 5'(value > 16 ? 16 : value);
        12'h01C: begin
          field = int'(word[3:0]);
          cfg.tap_step = 4'(field > 10 ? 10 : field);
          field = int'(word[11:8]);
          cfg.bw_step = 4'(field > 10 ? 10 : field);
        end
        default: cfg.win_delay[addr[3:2]] = 11'(value < 28 ? 28 : value > 1029 ? 1029 : value);
      endcase
      return 1;
    endfunction

    // what the next transfer carries; the clear bits go with it once
    function void take(output model_cfg_t carried, output bit carried_tap_clear,
                       output bit carried_bw_clear, output bit carried_clip_clear);
      carried = cfg;
      carried_tap_clear = tap_clear;
      carried_bw_clear = bw_clear;
      carried_clip_clear = clip_clear;
      tap_clear = 0;
      bw_clear = 0;
      clip_clear = 0;
    endfunction
  endclass

  // clk domain, stepped once per cycle with what the ports saw
  class ec_thp_model;
    model_cfg_t cfg;
    longint cycle;
    bit ready;

    // transmit
    int y_prev;
    longint pairs;
    int history[HISTORY];

    // pairs accepted before each cycle, for the error pairing
    longint pairs_before[CYCLE_RING];

    // adaptation
    int acc[TAPS];
    int bw_acc;
    int acc_log[CYCLE_RING][TAPS];
    int bw_log[CYCLE_RING];
    int update_tap[4][TAPS];
    int update_bw[4];
    bit update_due[4];
    bit clear_tap_due;
    bit clear_bw_due;

    // taps and delays in force in cycle T(j - 6) + 1, kept by j
    int snap_tap[PAIR_RING][TAPS];
    int snap_delay[PAIR_RING][TAPS];

    // predicted outputs, by cycle
    bit dac_due[8];
    logic [15:0] dac_value[8];
    bit ffe_due[8];
    logic [21:0] ffe_value[8];
    logic [15:0] dac_hold;
    logic [21:0] ffe_hold;

    // Clipped samples counted on ffe_*. An FFE pair taken as seen at 1023 or
    // -1024 may or may not have been clipped, so the count is kept as a range.
    bit [1:0] ffe_clipped[8];
    int clip_low;
    int clip_high;
    int clip_last_low;
    int clip_last_high;
    int clip_before_high;
    int clip_log_low[CYCLE_RING];
    int clip_log_high[CYCLE_RING];

    // checked samples by lane and sign: clipped, and at a limit unclipped
    int clipped_samples[2][2];
    int limit_samples[2][2];

    // clears that landed in the cycle in which the count reached 65,535
    int clip_clears_at_stop;

    // Pairs in flight when a configuration lands may mix old and new fields.
    // Their DAC pairs are taken as observed and their FFE pairs go unchecked,
    // up to the ninth PCS pair after the landing.
    int mix_pairs = 8;
    longint dac_exact_from;
    longint ffe_exact_from;
    bit ffe_free[8];
    bit out_ffe_free;

    // how often E[j] differed from E[j-1] and E[j+1] in a cancelled pair
    int ffe_pairs;
    int ffe_distinct;

    function new();
      cfg = reset_cfg();
      clear_state();
      foreach (acc_log[c, k]) acc_log[c][k] = 0;
      foreach (bw_log[c]) bw_log[c] = 0;
      foreach (clip_log_low[c]) begin
        clip_log_low[c] = 0;
        clip_log_high[c] = 0;
      end
      foreach (clipped_samples[i, s]) begin
        clipped_samples[i][s] = 0;
        limit_samples[i][s] = 0;
      end
      clip_clears_at_stop = 0;
      cycle = 0;
    endfunction

    // The accumulator logs keep the cycles before a reset, since a tap read
    // that spans the reset may return a value from one of them.
    function void clear_state();
      ready = 0;
      y_prev = 0;
      pairs = 0;
      foreach (history[n]) history[n] = 0;
      foreach (pairs_before[c]) pairs_before[c] = 0;
      foreach (acc[k]) acc[k] = 0;
      bw_acc = 0;
      foreach (update_due[s]) update_due[s] = 0;
      clear_tap_due = 0;
      clear_bw_due = 0;
      foreach (snap_tap[j, k]) begin
        snap_tap[j][k] = 0;
        snap_delay[j][k] = 0;
      end
      foreach (dac_due[s]) dac_due[s] = 0;
      foreach (ffe_due[s]) ffe_due[s] = 0;
      dac_hold = '0;
      ffe_hold = '0;
      dac_exact_from = 0;
      ffe_exact_from = 0;
      foreach (ffe_free[s]) ffe_free[s] = 0;
      out_ffe_free = 0;
      foreach (ffe_clipped[s]) ffe_clipped[s] = '0;
      clip_low = 0;
      clip_high = 0;
      clip_last_low = 0;
      clip_last_high = 0;
      clip_before_high = 0;
    endfunction

    function void copy_from(ec_thp_model other);
      cfg = other.cfg;
      cycle = other.cycle;
      ready = other.ready;
      y_prev = other.y_prev;
      pairs = other.pairs;
      history = other.history;
      pairs_before = other.pairs_before;
      acc = other.acc;
      bw_acc = other.bw_acc;
      acc_log = other.acc_log;
      bw_log = other.bw_log;
      update_tap = other.update_tap;
      update_bw = other.update_bw;
      update_due = other.update_due;
      clear_tap_due = other.clear_tap_due;
      clear_bw_due = other.clear_bw_due;
      snap_tap = other.snap_tap;
      snap_delay = other.snap_delay;
      dac_due = other.dac_due;
      dac_value = other.dac_value;
      ffe_due = other.ffe_due;
      ffe_value = other.ffe_value;
      dac_hold = other.dac_hold;
      ffe_hold = other.ffe_hold;
      dac_exact_from = other.dac_exact_from;
      ffe_exact_from = other.ffe_exact_from;
      ffe_free = other.ffe_free;
      out_ffe_free = other.out_ffe_free;
      mix_pairs = other.mix_pairs;
      ffe_pairs = other.ffe_pairs;
      ffe_distinct = other.ffe_distinct;
      ffe_clipped = other.ffe_clipped;
      clip_low = other.clip_low;
      clip_high = other.clip_high;
      clip_last_low = other.clip_last_low;
      clip_last_high = other.clip_last_high;
      clip_before_high = other.clip_before_high;
      clip_clears_at_stop = other.clip_clears_at_stop;
      clip_log_low = other.clip_log_low;
      clip_log_high = other.clip_log_high;
      clipped_samples = other.clipped_samples;
      limit_samples = other.limit_samples;
    endfunction

    // A configuration that lands now is in force from the next cycle stepped.
    // A clear zeroes the accumulators at the end of that cycle and wins over
    // the update made there. With traffic paused only the estimates already
    // begun can mix (in_traffic 0); in traffic the pairs in flight can too.
    // The clip clear acted at the landing edge, which ended the cycle last
    // stepped, so the count restarts from that cycle's clipped samples. A
    // landing that changes nothing the pairs in flight use (exact) mixes
    // nothing.
    function void land(model_cfg_t new_cfg, bit tap_clear, bit bw_clear, bit in_traffic = 0,
                       bit after_reset = 0, bit clip_clear = 0, bit exact = 0);
      cfg = new_cfg;
      if (tap_clear) clear_tap_due = 1;
      if (bw_clear) clear_bw_due = 1;
      if (clip_clear) begin
        if (clip_before_high < CLIP_MAX && clip_low == CLIP_MAX) clip_clears_at_stop++;
        clip_low = clip_last_low;
        clip_high = clip_last_high;
      end
      if (after_reset || exact) return;
      ffe_exact_from = pairs + mix_pairs;
      if (in_traffic) begin
        dac_exact_from = pairs + mix_pairs;
        foreach (ffe_free[s]) ffe_free[s] = 1;
      end
    endfunction

    // a DAC pair already precoded, as it was seen at the port
    function void adopt_pair(longint q, longint out_cycle, logic [15:0] value);
      if (q < 0 || q >= pairs) return;
      history[(2 * q) % HISTORY] = int'($signed(value[7:0]));
      history[(2 * q + 1) % HISTORY] = int'($signed(value[15:8]));
      if (q == pairs - 1) y_prev = int'($signed(value[15:8]));
      if (dac_due[out_cycle % 8]) dac_value[out_cycle % 8] = value;
    endfunction

    function int sample(longint n);
      if (n < 0) return 0;
      return history[n % HISTORY];
    endfunction

    function int tap_value(int k);
      return acc[k] >>> 10;
    endfunction

    function int bw_value();
      return bw_acc >>> 10;
    endfunction

    // E_i[j] from the taps and delays kept for j
    function int estimate(longint j, int i);
      longint sum;
      int slot;
      if (j < 8) return 0;
      slot = int'(j % PAIR_RING);
      sum = 0;
      for (int k = 0; k < TAPS; k++)
        sum += longint'(snap_tap[slot][k]) * longint'(sample(2 * j + i - snap_delay[slot][k]));
      return int'((sum + 32) >>> 6);
    endfunction

    // accumulator k (TAPS for bw_acc, CLIP_INDEX for the clip count's low
    // end) as it stood during a cycle
    function int logged(int k, longint c);
      if (k == CLIP_INDEX) return clip_log_low[c % CYCLE_RING];
      if (k == TAPS) return bw_log[c % CYCLE_RING];
      return acc_log[c % CYCLE_RING][k];
    endfunction

    function bit held_between(int k, longint first, longint last, int value);
      if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
      if (last > cycle - 1) last = cycle - 1;
      for (longint c = first; c <= last; c++) begin
        if (k == CLIP_INDEX) begin
          if (value >= clip_log_low[c % CYCLE_RING] && value <= clip_log_high[c % CYCLE_RING]) return 1;
        end else if (logged(k, c) == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // widest range of the clip count over some cycles; 0 when it is known
    function int clip_spread(longint first, longint last);
      int spread;
      if (first < cycle - CYCLE_RING + 1) first = cycle - CYCLE_RING + 1;
      if (last > cycle - 1) last = cycle - 1;
      spread = 0;
      for (longint c = first; c <= last; c++)
        if (clip_log_high[c % CYCLE_RING] - clip_log_low[c % CYCLE_RING] > spread)
          spread = clip_log_high[c % CYCLE_RING] - clip_log_low[c % CYCLE_RING];
      return spread;
    endfunction

    function void schedule_update(logic [15:0] err_sample);
      int e0, e1, due, sign0, sign1, slot;
      longint adc_cycle, j;

      e0 = int'($signed(err_sample[7:0]));
      e1 = int'($signed(err_sample[15:8]));
      adc_cycle = cycle - 3 - longint'(cfg.err_delay);
      j = adc_cycle < 0 ? 0 : pairs_before[adc_cycle % CYCLE_RING];
      slot = int'(j % PAIR_RING);
      due = int'((cycle + 2) % 4);

      update_due[due] = 1;
      for (int k = 0; k < TAPS; k++) begin
        update_tap[due][k] = 0;
        if (cfg.tap_adapt) begin
          if (j < 8) begin
            sign0 = 1;
            sign1 = 1;
          end else begin
            sign0 = sample(2 * j - snap_delay[slot][k]) < 0 ? -1 : 1;
            sign1 = sample(2 * j + 1 - snap_delay[slot][k]) < 0 ? -1 : 1;
          end
          update_tap[due][k] = (e0 * sign0 + e1 * sign1) <<< cfg.tap_step;
        end
      end
      update_bw[due] = cfg.bw_adapt ? (e0 + e1) <<< cfg.bw_step : 0;
    endfunction

    function void end_of_cycle();
      int due;
      due = int'(cycle % 4);
      if (update_due[due]) begin
        for (int k = 0; k < TAPS; k++) acc[k] = saturate(acc[k] + update_tap[due][k], ACC_MIN, ACC_MAX);
        bw_acc = saturate(bw_acc + update_bw[due], ACC_MIN, ACC_MAX);
        update_due[due] = 0;
      end
      if (clear_tap_due) foreach (acc[k]) acc[k] = 0;
      if (clear_bw_due) bw_acc = 0;
      clear_tap_due = 0;
      clear_bw_due = 0;
    endfunction

    function logic [21:0] cancel(logic [19:0] adc_sample, longint j, output bit [1:0] clipped);
      int f[2];
      int a;
      int alt0, alt1;
      int difference;
      bit distinct;
      distinct = 0;
      for (int i = 0; i < 2; i++) begin
        a = int'($signed(adc_sample[10 * i +: 10]));
        difference = a - estimate(j, i) - bw_value();
        f[i] = saturate(difference, -1024, 1023);
        clipped[i] = f[i] != difference;
        alt0 = saturate(a - estimate(j - 1, i) - bw_value(), -1024, 1023);
        alt1 = saturate(a - estimate(j + 1, i) - bw_value(), -1024, 1023);
        if (alt0 != f[i] && alt1 != f[i]) distinct = 1;
      end
      ffe_pairs++;
      if (distinct) ffe_distinct++;
      return {11'(f[1]), 11'(f[0])};
    endfunction

    // clipped samples of an FFE pair on the port; a pair taken as seen adds
    // to the top of the range only
    function void count_clips(logic [21:0] predicted, bit [1:0] clipped, bit taken_as_seen,
                              logic [21:0] seen, ref int add_low, ref int add_high);
      int f;
      for (int i = 0; i < 2; i++) begin
        if (taken_as_seen) begin
          f = int'($signed(seen[11 * i +: 11]));
          if (f == -1024 || f == 1023) add_high++;
          continue;
        end
        f = int'($signed(predicted[11 * i +: 11]));
        if (clipped[i]) begin
          add_low++;
          add_high++;
          clipped_samples[i][f > 0]++;
        end else if (f == -1024 || f == 1023) begin
          limit_samples[i][f > 0]++;
        end
      end
    endfunction

    // One cycle: the outputs expected in it, then what its inputs cause.
    // ahead holds the outputs seen two cycles on, for pairs taken as observed,
    // and seen those of this cycle, for an FFE pair taken as observed.
    function port_out_t step(port_in_t in, port_out_t ahead = '0, port_out_t seen = '0);
      port_out_t expected;
      int slot, out_slot, x, y0, y1;
      longint j;
      bit pcs_taken;
      int clip_add_low, clip_add_high;

      slot = int'(cycle % CYCLE_RING);
      out_slot = int'(cycle % 8);

      // A cycle in reset: the outputs are 0, the inputs are ignored, and the
      // accumulators read 0.
      if (in.in_reset) begin
        clear_state();
        cfg = reset_cfg();
        acc_log[slot] = acc;
        bw_log[slot] = bw_acc;
        clip_log_low[slot] = 0;
        clip_log_high[slot] = 0;
        expected = '0;
        cycle++;
        return expected;
      end

      // outputs due now
      expected = '0;
      out_ffe_free = 0;
      clip_add_low = 0;
      clip_add_high = 0;
      if (dac_due[out_slot]) begin
        dac_hold = dac_value[out_slot];
        expected.dac_valid = 1;
        dac_due[out_slot] = 0;
      end
      if (ffe_due[out_slot]) begin
        ffe_hold = ffe_value[out_slot];
        expected.ffe_valid = 1;
        out_ffe_free = ffe_free[out_slot];
        count_clips(ffe_value[out_slot], ffe_clipped[out_slot], out_ffe_free, seen.ffe_sample,
                    clip_add_low, clip_add_high);
        ffe_due[out_slot] = 0;
        ffe_free[out_slot] = 0;
      end
      expected.dac_sample = dac_hold;
      expected.ffe_sample = ffe_hold;

      ready = in.ready;
      pairs_before[slot] = pairs;
      acc_log[slot] = acc;
      bw_log[slot] = bw_acc;
      clip_log_low[slot] = clip_low;
      clip_log_high[slot] = clip_high;

      if (ready && in.err_valid) schedule_update(in.err_sample);

      // transmit
      pcs_taken = ready && in.pcs_valid;
      if (pcs_taken) begin
        x = symbol_value(in.pcs_sym[1:0]);
        y0 = precode(int'(cfg.thp_tap), y_prev, x);
        x = symbol_value(in.pcs_sym[3:2]);
        y1 = precode(int'(cfg.thp_tap), y0, x);
        if (pairs < dac_exact_from && ahead.dac_valid) begin
          y0 = int'($signed(ahead.dac_sample[7:0]));
          y1 = int'($signed(ahead.dac_sample[15:8]));
        end
        history[(2 * pairs) % HISTORY] = y0;
        history[(2 * pairs + 1) % HISTORY] = y1;
        y_prev = y1;
        dac_due[(cycle + 2) % 8] = 1;
        dac_value[(cycle + 2) % 8] = {8'(y1), 8'(y0)};
        pairs++;
      end

      end_of_cycle();

      // taps for E[q + 6], as in force from the next cycle
      if (pcs_taken) begin
        j = pairs - 1 + 6;
        for (int k = 0; k < TAPS; k++) begin
          snap_tap[j % PAIR_RING][k] = tap_value(k);
          snap_delay[j % PAIR_RING][k] = tap_delay(cfg, k);
        end
      end

      // receive, with bw as in force from the next cycle
      if (ready && in.adc_valid) begin
        ffe_due[(cycle + 3) % 8] = 1;
        ffe_free[(cycle + 3) % 8] = pairs_before[slot] < ffe_exact_from;
        ffe_value[(cycle + 3) % 8] = cancel(in.adc_sample, pairs_before[slot], ffe_clipped[(cycle + 3) % 8]);
      end

      // the count at the edge that ends this cycle, stopped at 65,535
      clip_last_low = clip_add_low;
      clip_last_high = clip_add_high;
      clip_before_high = clip_high;
      clip_low = saturate(clip_low + clip_add_low, 0, CLIP_MAX);
      clip_high = saturate(clip_high + clip_add_high, 0, CLIP_MAX);

      cycle++;
      return expected;
    endfunction
  endclass

endpackage
