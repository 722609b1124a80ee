module ec_thp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west: PCS symbols in, precoded samples out
  input  logic [3:0]  pcs_sym,
  input  logic        pcs_valid,
  output logic [15:0] dac_sample,
  output logic        dac_valid,

  // east: ADC in, cancelled samples out, slicer errors in
  input  logic [19:0] adc_sample,
  input  logic        adc_valid,
  output logic [21:0] ffe_sample,
  output logic        ffe_valid,
  input  logic [15:0] err_sample,
  input  logic        err_valid,

  // north: AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  import ec_thp_pkg::*;

  localparam int SIGN_COUNT = HEAD_TAPS + 1 + WINDOWS * (WINDOW_TAPS + 1);

  // reset, register file and configuration crossing
  logic       clk_rst_n;
  cfg_t       cfg_hclk;
  logic       clip_clear_hclk;
  logic       clip_clear;
  logic [15:0] clip_count;
  logic       cfg_start;
  logic       cfg_busy;
  logic       clk_ready_hclk;
  logic       rb_request;
  logic [5:0] rb_index_hclk;
  logic       rb_done;
  logic [19:0] rb_data_hclk;
  cfg_t       cfg;
  logic       ready;
  logic [5:0] rb_index;
  logic [19:0] rb_data;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(clk_rst_n)
  );

  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .cfg_hclk(cfg_hclk),
    .clip_clear_hclk(clip_clear_hclk),
    .cfg_start(cfg_start),
    .cfg_busy(cfg_busy),
    .clk_ready_hclk(clk_ready_hclk),
    .rb_request(rb_request),
    .rb_index_hclk(rb_index_hclk),
    .rb_done(rb_done),
    .rb_data_hclk(rb_data_hclk)
  );

  cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .scan_en(scan_en),
    .cfg_hclk(cfg_hclk),
    .clip_clear_hclk(clip_clear_hclk),
    .cfg_start(cfg_start),
    .cfg_busy(cfg_busy),
    .clk_ready_hclk(clk_ready_hclk),
    .rb_request(rb_request),
    .rb_index_hclk(rb_index_hclk),
    .rb_done(rb_done),
    .rb_data_hclk(rb_data_hclk),
    .cfg(cfg),
    .clip_clear(clip_clear),
    .ready(ready),
    .rb_index(rb_index),
    .rb_data(rb_data)
  );

  // precoder
  logic        advance;
  logic [15:0] precoded_pair;

  thp_precoder u_precoder (
    .clk(clk),
    .rst_n(clk_rst_n),
    .ready(ready),
    .thp_tap(cfg.thp_tap),
    .pcs_sym(pcs_sym),
    .pcs_valid(pcs_valid),
    .dac_sample(dac_sample),
    .dac_valid(dac_valid),
    .advance(advance),
    .precoded_pair(precoded_pair)
  );

  // Echo pipeline clock. It ticks on advance cycles and through the reset,
  // so the gated flops see their synchronous reset.
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance | ~clk_rst_n),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // Pairs advanced since the reset. The low nine bits wrap and give the
  // write position; bit 9 sticks once they have wrapped, which is enough
  // for the pre-reset mask and the warm-up of the estimate.
  logic [9:0] pair_count;
  logic [9:0] advanced_count;
  logic [9:0] next_pair_count;
  logic       warm;

  assign advanced_count = {pair_count[9] | (&pair_count[8:0]), pair_count[8:0] + 9'd1};
  assign next_pair_count = advance ? advanced_count : pair_count;
  assign warm = pair_count >= 10'd7;

  always_ff @(posedge pipe_clk) begin
    if (!clk_rst_n) begin
      pair_count <= '0;
    end else begin
      pair_count <= advanced_count;
    end
  end

  // dense head
  logic [HEAD_TAPS:0][7:0] head_samples;

  head_line u_head_line (
    .pipe_clk(pipe_clk),
    .rst_n(clk_rst_n),
    .dac_sample(dac_sample),
    .head_delay(cfg.head_delay),
    .samples(head_samples)
  );

  // history copies and window aligners
  logic [WINDOWS-1:0][WINDOW_TAPS:0][7:0] window_samples;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_copy
    logic [5:0]  even_address;
    logic [5:0]  odd_address;
    logic [63:0] even_data;
    logic [63:0] odd_data;

    echo_history u_history (
      .clk(clk),
      .pipe_clk(pipe_clk),
      .rst_n(clk_rst_n),
      .advance(advance),
      .precoded_pair(precoded_pair),
      .pair_index(pair_count[8:0]),
      .even_address(even_address),
      .odd_address(odd_address),
      .even_data(even_data),
      .odd_data(odd_data)
    );

    window_aligner u_aligner (
      .clk(clk),
      .pipe_clk(pipe_clk),
      .next_pair_count(next_pair_count),
      .win_delay(cfg.win_delay[window]),
      .even_address(even_address),
      .odd_address(odd_address),
      .even_data(even_data),
      .odd_data(odd_data),
      .samples(window_samples[window])
    );
  end

  // products, reduction and the estimate register
  logic [TAPS-1:0][9:0]  taps;
  logic [1:0][16:0]      estimate;
  logic [SIGN_COUNT-1:0] estimate_signs;

  echo_mac u_mac (
    .pipe_clk(pipe_clk),
    .rst_n(clk_rst_n),
    .warm(warm),
    .head_samples(head_samples),
    .window_samples(window_samples),
    .taps(taps),
    .estimate(estimate),
    .signs(estimate_signs)
  );

  // error port register
  logic [15:0] error_held;
  logic        error_received;

  always_ff @(posedge clk) begin
    if (err_valid & ready) begin
      error_held <= err_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      error_received <= 1'b0;
    end else begin
      error_received <= err_valid & ready;
    end
  end

  // error terms for the broadcast
  logic [8:0]  error_sum;
  logic [8:0]  error_difference;
  logic [19:0] step_sum;
  logic [19:0] step_difference;
  logic        tap_update;

  assign error_sum = {error_held[15], error_held[15:8]} + {error_held[7], error_held[7:0]};
  assign error_difference = {error_held[7], error_held[7:0]} - {error_held[15], error_held[15:8]};
  assign step_sum = {{11{error_sum[8]}}, error_sum} << cfg.tap_step;
  assign step_difference = {{11{error_difference[8]}}, error_difference} << cfg.tap_step;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      tap_update <= 1'b0;
    end else begin
      tap_update <= error_received & cfg.tap_adapt;
    end
  end

  // signs of each estimate, delayed to meet its errors
  logic [SIGN_COUNT-1:0] update_signs;

  sign_delay #(.WIDTH(SIGN_COUNT)) u_sign_delay (
    .clk(clk),
    .err_delay(cfg.err_delay),
    .estimate_signs(estimate_signs),
    .update_signs(update_signs)
  );

  // tap accumulators, clocked only for an update, a clear or the reset
  logic tap_clk;
  logic [TAPS-1:0][19:0] accumulators;

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_update | cfg.tap_clear | ~clk_rst_n),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  tap_lms #(.COUNT(HEAD_TAPS)) u_head_taps (
    .clk(clk),
    .accumulator_clk(tap_clk),
    .rst_n(clk_rst_n),
    .clear(cfg.tap_clear),
    .step_sum(step_sum),
    .step_difference(step_difference),
    .signs(update_signs[HEAD_TAPS:0]),
    .accumulators(accumulators[HEAD_TAPS-1:0]),
    .taps(taps[HEAD_TAPS-1:0])
  );

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window_taps
    localparam int FIRST_TAP = HEAD_TAPS + WINDOW_TAPS * window;
    localparam int FIRST_SIGN = HEAD_TAPS + 1 + (WINDOW_TAPS + 1) * window;

    tap_lms #(.COUNT(WINDOW_TAPS)) u_taps (
      .clk(clk),
      .accumulator_clk(tap_clk),
      .rst_n(clk_rst_n),
      .clear(cfg.tap_clear),
      .step_sum(step_sum),
      .step_difference(step_difference),
      .signs(update_signs[FIRST_SIGN +: WINDOW_TAPS+1]),
      .accumulators(accumulators[FIRST_TAP +: WINDOW_TAPS]),
      .taps(taps[FIRST_TAP +: WINDOW_TAPS])
    );
  end

  // baseline wander
  logic [19:0] bw_accumulator;
  logic [9:0]  bw;

  bw_integrator u_bw (
    .clk(clk),
    .rst_n(clk_rst_n),
    .clear(cfg.bw_clear),
    .adapt(cfg.bw_adapt),
    .step(cfg.bw_step),
    .error_valid(error_received),
    .error_sum(error_sum),
    .accumulator(bw_accumulator),
    .bw(bw)
  );

  // receive path
  cancel_out u_cancel (
    .clk(clk),
    .rst_n(clk_rst_n),
    .ready(ready),
    .adc_sample(adc_sample),
    .adc_valid(adc_valid),
    .estimate(estimate),
    .bw(bw),
    .ffe_sample(ffe_sample),
    .ffe_valid(ffe_valid),
    .clip_clear(clip_clear),
    .clip_count(clip_count)
  );

  // accumulator readback
  always_comb begin
    rb_data = '0;
    if (rb_index == 6'(BW_INDEX)) begin
      rb_data = bw_accumulator;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      if (rb_index == 6'(tap)) begin
        rb_data = accumulators[tap];
      end
    end
    if (rb_index == 6'(CLIP_INDEX)) begin
      rb_data = {4'b0000, clip_count};
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
