`timescale 1ns/1ps

// cfg_cdc configuration transfer: the holding copy and its CLIP_CLEAR bit stay put
// while one is in flight
module config_hold_tb;
  import ec_thp_pkg::*;

  localparam int HCLK_CYCLES = 800;
  localparam int HRESET_EVERY = 97;
  localparam int REPORT_LIMIT = 10;

  // The first phase runs clk at 1.25 ns, the second at 6.25 ns, slower than
  // hclk. The handshake has to hold at any ratio, and only with the slow clk
  // is the capture still to come at the next hclk edge, where a reload in
  // flight would reach cfg. hclk edges fall 1 ps off the 5 ps grid of the
  // clk edges, so the two never coincide.
  realtime clk_half = 0.625;
  int      phase = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(clk_half) clk = ~clk;
  initial begin
    #1.101;
    forever #2.505 hclk = ~hclk;
  end

  logic        clk_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  cfg_t        cfg_hclk;
  logic        clip_clear_hclk;
  logic        cfg_start;
  logic        cfg_busy;
  logic        clk_ready_hclk;
  logic        rb_done;
  logic [19:0] rb_data_hclk;
  cfg_t        cfg;
  logic        clip_clear;
  logic        ready;
  logic [5:0]  rb_index;

  cfg_cdc dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .scan_en(1'b0),
    .cfg_hclk(cfg_hclk),
    .clip_clear_hclk(clip_clear_hclk),
    .cfg_start(cfg_start),
    .cfg_busy(cfg_busy),
    .clk_ready_hclk(clk_ready_hclk),
    .rb_request(1'b0),
    .rb_index_hclk(6'd0),
    .rb_done(rb_done),
    .rb_data_hclk(rb_data_hclk),
    .cfg(cfg),
    .clip_clear(clip_clear),
    .ready(ready),
    .rb_index(rb_index),
    .rb_data(20'd0)
  );

  // register file side
  // Writes land on a third of the hclk edges, in flight or not, and each
  // leaves a transfer pending, as the register file's writes do. Half of
  // them set CLIP_CLEAR, which the next transfer start takes.
  function automatic cfg_t random_cfg();
    logic [95:0] bits;

    bits = {$urandom, $urandom, $urandom};
    return bits[$bits(cfg_t)-1:0];
  endfunction

  logic pending = 1'b1;
  bit   writing = 1;

  assign cfg_start = pending | ~clk_ready_hclk;

  always @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
      cfg_hclk <= random_cfg();
      clip_clear_hclk <= 1'b0;
    end else begin
      if (cfg_start && !cfg_busy) begin
        pending <= 1'b0;
        clip_clear_hclk <= 1'b0;
      end
      if (writing && $urandom % 3 == 0) begin
        pending <= 1'b1;
        cfg_hclk <= random_cfg();
        if ($urandom % 2 == 0) begin
          clip_clear_hclk <= 1'b1;
        end
      end
    end
  end

  // hclk side: transfer starts and the holding copy
  bit   checking = 0;
  cfg_t started_copy;
  logic started_clip_clear;
  int   transfers [2];
  int   busy_edges [2];
  int   changes_in_flight [2];
  int   hold_changes [2];
  int   clip_hold_changes [2];

  always @(posedge hclk) begin
    if (checking) begin
      logic busy_before;
      cfg_t hold_before;
      cfg_t input_before;
      logic clip_hold_before;

      busy_before = cfg_busy;
      hold_before = dut.hold;
      input_before = cfg_hclk;
      clip_hold_before = dut.hold_clip_clear;
      if (hresetn && cfg_start && !cfg_busy) begin
        started_copy = cfg_hclk;
        started_clip_clear = clip_clear_hclk;
        transfers[phase]++;
      end
      #0.1;
      if (busy_before !== 1'b0) begin
        busy_edges[phase]++;
        changes_in_flight[phase] += int'(cfg_hclk !== input_before);
        if (dut.hold !== hold_before) begin
          hold_changes[phase]++;
          if (hold_changes[0] + hold_changes[1] <= REPORT_LIMIT) begin
            $display("%t: hold changed in a transfer, %h to %h", $realtime, hold_before, dut.hold);
          end
        end
        if (dut.hold_clip_clear !== clip_hold_before) begin
          clip_hold_changes[phase]++;
          if (clip_hold_changes[0] + clip_hold_changes[1] <= REPORT_LIMIT) begin
            $display("%t: hold_clip_clear changed in a transfer, %b to %b", $realtime, clip_hold_before,
                     dut.hold_clip_clear);
          end
        end
      end
    end
  end

  // clk side: each landing takes the copy made at its start, and CLIP_CLEAR
  // is high in the landing cycle alone, when the start took it
  int landings [2];
  int wrong_landings [2];
  int clip_landings [2];
  int wrong_clip_clears [2];

  always @(posedge clk) begin
    if (checking) begin
      if (dut.cfg_capture === 1'b1) begin
        if (clip_clear !== started_clip_clear) begin
          wrong_clip_clears[phase]++;
          if (wrong_clip_clears[0] + wrong_clip_clears[1] <= REPORT_LIMIT) begin
            $display("%t: clip_clear %b in a landing, %b taken at the start", $realtime, clip_clear,
                     started_clip_clear);
          end
        end
        clip_landings[phase] += int'(started_clip_clear === 1'b1);
      end else if (clip_clear !== 1'b0) begin
        wrong_clip_clears[phase]++;
        if (wrong_clip_clears[0] + wrong_clip_clears[1] <= REPORT_LIMIT) begin
          $display("%t: clip_clear %b outside a landing", $realtime, clip_clear);
        end
      end
    end

    if (checking && dut.cfg_capture === 1'b1) begin
      landings[phase]++;
      #0.05;
      if (cfg !== started_copy) begin
        wrong_landings[phase]++;
        if (wrong_landings[0] + wrong_landings[1] <= REPORT_LIMIT) begin
          $display("%t: cfg landed as %h, %h taken at the start", $realtime, cfg, started_copy);
        end
      end
    end
  end

  // phases
  int resets_in_flight = 0;

  task automatic run_phase();
    for (int cycle = 1; cycle <= HCLK_CYCLES; cycle++) begin
      @(posedge hclk);
      if (cycle % HRESET_EVERY == 0) begin
        resets_in_flight += int'(cfg_busy === 1'b1);
        hresetn <= 1'b0;
        repeat (2) @(posedge hclk);
        hresetn <= 1'b1;
      end
    end

    // drain: no writes until the last transfer has landed
    writing = 0;
    repeat (40) @(posedge clk);
    repeat (4) @(posedge hclk);
    writing = 1;
  endtask

  initial begin
    repeat (24) @(posedge clk);
    clk_rst_n <= 1'b1;
    repeat (2) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (6) @(posedge hclk);
    checking = 1;

    run_phase();
    @(negedge clk);
    phase = 1;
    clk_half = 3.125;
    run_phase();

    for (int index = 0; index < 2; index++) begin
      $display("config_hold: clk %0.2f ns: %0d transfers, %0d landings, %0d hclk edges in flight, %0d of them with a write",
               index == 0 ? 1.25 : 6.25, transfers[index], landings[index], busy_edges[index], changes_in_flight[index]);
    end
    $display("config_hold: %0d hresetn pulses, %0d of them in flight", 2 * (HCLK_CYCLES / HRESET_EVERY), resets_in_flight);

    if (hold_changes[0] + hold_changes[1] == 0) begin
      $display("PASS unit config_hold: hold kept through %0d and %0d hclk edges in flight (clk 1.25 and 6.25 ns), %0d and %0d of them with a write",
               busy_edges[0], busy_edges[1], changes_in_flight[0], changes_in_flight[1]);
    end else begin
      $display("FAIL unit config_hold: hold changed at %0d of %0d and %0d of %0d hclk edges in flight (clk 1.25 and 6.25 ns)",
               hold_changes[0], busy_edges[0], hold_changes[1], busy_edges[1]);
    end
    if (clip_hold_changes[0] + clip_hold_changes[1] == 0) begin
      $display("PASS unit config_hold: hold_clip_clear kept through %0d and %0d hclk edges in flight (clk 1.25 and 6.25 ns)",
               busy_edges[0], busy_edges[1]);
    end else begin
      $display("FAIL unit config_hold: hold_clip_clear changed at %0d of %0d and %0d of %0d hclk edges in flight (clk 1.25 and 6.25 ns)",
               clip_hold_changes[0], busy_edges[0], clip_hold_changes[1], busy_edges[1]);
    end
    if (wrong_clip_clears[0] + wrong_clip_clears[1] == 0 && clip_landings[0] > 0 && clip_landings[1] > 0
        && clip_landings[0] < landings[0] && clip_landings[1] < landings[1]) begin
      $display("PASS unit config_hold: clip_clear in %0d and %0d landings, each taken at its start, and in no other cycle (clk 1.25 and 6.25 ns)",
               clip_landings[0], clip_landings[1]);
    end else begin
      $display("FAIL unit config_hold: clip_clear wrong in %0d and %0d clk cycles, %0d and %0d of %0d and %0d landings with a clear (clk 1.25 and 6.25 ns)",
               wrong_clip_clears[0], wrong_clip_clears[1], clip_landings[0], clip_landings[1], landings[0], landings[1]);
    end
    if (wrong_landings[0] + wrong_landings[1] == 0 && landings[0] == transfers[0] && landings[1] == transfers[1]
        && transfers[0] > 0 && transfers[1] > 0) begin
      $display("PASS unit config_hold: %0d and %0d transfers each landed once with the copy taken at its start (clk 1.25 and 6.25 ns)",
               transfers[0], transfers[1]);
    end else begin
      $display("FAIL unit config_hold: %0d/%0d and %0d/%0d landings/transfers, %0d and %0d not the copy taken at the start (clk 1.25 and 6.25 ns)",
               landings[0], transfers[0], landings[1], transfers[1], wrong_landings[0], wrong_landings[1]);
    end
    $finish;
  end

endmodule
