`timescale 1ns/1ps

// Tap readback through cfg_cdc: one capture a read, held while ack is high
module readback_capture_tb;
  import ec_thp_pkg::*;

  localparam int READS = 240;
  localparam int WAIT_LIMIT = 12;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        clk_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        rb_request = 1'b0;
  logic [5:0]  rb_index_hclk = '0;
  logic        rb_done;
  logic [19:0] rb_data_hclk;
  logic [5:0]  rb_index;
  logic [19:0] rb_data;
  cfg_t        cfg_hclk = CFG_RESET;
  logic        cfg_busy;
  logic        clk_ready_hclk;
  logic        ready;
  cfg_t        cfg;

  // 800 MHz and 5.010 ns hclk. The hclk edges fall 1 ps off the 5 ps grid
  // of the clk edges, so the two never coincide and the phase walks.
  always #0.625 clk = ~clk;
  initial begin
    #1.101;
    forever #2.505 hclk = ~hclk;
  end

  cfg_cdc dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .scan_en(1'b0),
    .cfg_hclk(cfg_hclk),
    .cfg_start(1'b0),
    .cfg_busy(cfg_busy),
    .clk_ready_hclk(clk_ready_hclk),
    .rb_request(rb_request),
    .rb_index_hclk(rb_index_hclk),
    .rb_done(rb_done),
    .rb_data_hclk(rb_data_hclk),
    .cfg(cfg),
    .ready(ready),
    .rb_index(rb_index),
    .rb_data(rb_data)
  );

  // Accumulators that move every clk cycle, as adapting taps do: the word
  // carries the index it was read at and the cycle it was read in.
  logic [13:0] cycle = '0;

  always @(posedge clk) begin
    cycle <= cycle + 14'd1;
  end

  assign rb_data = {rb_index, cycle};

  // captures and the held word, at clk edges
  int          captures = 0;
  logic [19:0] first_capture;
  int          ack_edges = 0;
  int          hold_changes = 0;
  bit          checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      logic        ack_before;
      logic [19:0] hold_before;

      ack_before = dut.rb_ack;
      hold_before = dut.rb_hold;
      if (dut.rb_capture === 1'b1) begin
        if (captures == 0) begin
          first_capture = rb_data;
        end
        captures++;
      end
      #0.1;
      if (ack_before === 1'b1) begin
        ack_edges++;
        if (dut.rb_hold !== hold_before) begin
          hold_changes++;
          if (hold_changes <= REPORT_LIMIT) begin
            $display("%t: rb_hold went from %h to %h with rb_ack high", $realtime, hold_before, dut.rb_hold);
          end
        end
      end
    end
  end

  // reads, as the register file makes them
  int reads_done = 0;
  int capture_errors = 0;
  int word_errors = 0;
  int timeouts = 0;

  initial begin
    repeat (24) @(posedge clk);
    clk_rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge hclk);
    checking = 1;

    for (int read = 0; read < READS; read++) begin
      logic [5:0]  index;
      logic [19:0] word;
      int          waited;

      index = 6'($urandom % (TAPS + 1));
      captures = 0;
      @(posedge hclk);
      rb_request <= 1'b1;
      rb_index_hclk <= index;

      waited = 0;
      do begin
        @(posedge hclk);
        waited++;
      end while (rb_done !== 1'b1 && waited < WAIT_LIMIT);
      word = rb_data_hclk;
      rb_request <= 1'b0;

      if (rb_done !== 1'b1) begin
        timeouts++;
        $display("%t: read %0d of index %0d had no rb_done in %0d hclk cycles", $realtime, read, index, WAIT_LIMIT);
      end else begin
        reads_done++;
        if (captures != 1) begin
          capture_errors++;
          if (capture_errors <= REPORT_LIMIT) begin
            $display("%t: read %0d of index %0d took %0d captures", $realtime, read, index, captures);
          end
        end
        if (word[19:14] !== index || (captures > 0 && word !== first_capture)) begin
          word_errors++;
          if (word_errors <= REPORT_LIMIT) begin
            $display("%t: read %0d of index %0d returned %h, first capture %h", $realtime, read, index, word, first_capture);
          end
        end
      end

      repeat ($urandom % 4) @(posedge hclk);
    end
    repeat (4) @(posedge hclk);

    $display("readback_capture: %0d reads, %0d answered, %0d clk edges with rb_ack high", READS, reads_done, ack_edges);
    if (timeouts == 0 && capture_errors == 0) begin
      $display("PASS unit readback_capture: each of %0d reads captured the accumulator once", reads_done);
    end else begin
      $display("FAIL unit readback_capture: %0d of %0d reads captured other than once, %0d unanswered",
               capture_errors, READS, timeouts);
    end
    if (hold_changes == 0) begin
      $display("PASS unit readback_capture: rb_hold kept through %0d clk edges with rb_ack high", ack_edges);
    end else begin
      $display("FAIL unit readback_capture: rb_hold changed at %0d of %0d clk edges with rb_ack high", hold_changes, ack_edges);
    end
    if (timeouts == 0 && word_errors == 0) begin
      $display("PASS unit readback_capture: %0d words returned as first captured, with the index asked for", reads_done);
    end else begin
      $display("FAIL unit readback_capture: %0d of %0d words not the first capture or of another index", word_errors, reads_done);
    end
    $finish;
  end

endmodule
