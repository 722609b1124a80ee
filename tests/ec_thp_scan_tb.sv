`timescale 1ns/1ps

// Shift through all eight scan chains of the netlist at 100 MHz
module ec_thp_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 40000;
  // A fit needs this many defined bits past the delay, so that a random
  // pattern can't match at a wrong delay by chance.
  localparam int MARGIN = 64;

  logic             clk = 1'b0;
  logic             hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // both domains shift on the same edges
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  ec_thp dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic pushed [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int seed;
  int failures = 0;
  int total = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        pushed[chain][t] = $random(seed);
      end
    end

    // cycle t: read the outputs after t rising edges, then drive bit t
    @(posedge clk);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = pushed[chain][t];
      end
    end

    // Bit t leaves chain k at cycle t + length, inverted or not as the
    // chain's cells decide. We look for the one delay that fits.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      logic polarity;
      delay = -1;
      for (int candidate = 1; candidate + MARGIN <= cycles && delay < 0; candidate++) begin
        bit fits;
        polarity = seen[chain][candidate] ^ pushed[chain][0];
        fits = !$isunknown(polarity);
        for (int t = candidate; t < cycles && fits; t++) begin
          if ((seen[chain][t] ^ pushed[chain][t - candidate]) !== polarity) begin
            fits = 0;
          end
        end
        if (fits) begin
          delay = candidate;
        end
      end
      if (delay < 0) begin
        failures++;
        $display("scan: chain %0d, scan_in[%0d] does not reach scan_out[%0d] within %0d cycles",
                 chain, chain, chain, cycles - MARGIN);
      end else begin
        total += delay;
        if (polarity) begin
          $display("scan: chain %0d length %0d, inverted", chain, delay);
        end else begin
          $display("scan: chain %0d length %0d, not inverted", chain, delay);
        end
      end
    end

    $display("scan: %0d flops shifted in all", total);
    $display("scan: %0d of %0d chains broken", failures, CHAINS);
    $finish;
  end

endmodule
