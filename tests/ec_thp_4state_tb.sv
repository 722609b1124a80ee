`timescale 1ns/1ps

// Power-up from all X: both resets for 4 hclk cycles, idle ports, then reads of
// ID, BW and CLIP_COUNT
module ec_thp_4state_tb;

  localparam int RESET_HCLK_CYCLES = 4;
  localparam int IDLE_CLK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int READ_WAITS = 12;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic [7:0]  scan_out;
  logic [15:0] dac_sample;
  logic        dac_valid;
  logic [21:0] ffe_sample;
  logic        ffe_valid;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h000;
  logic [1:0]  htrans = 2'b00;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // 800 MHz and 200 MHz, hclk started off the clk grid
  always #0.625 clk = ~clk;
  initial begin
    #1.1;
    forever #2.5 hclk = ~hclk;
  end

  ec_thp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pcs_sym(4'h0),
    .pcs_valid(1'b0),
    .dac_sample(dac_sample),
    .dac_valid(dac_valid),
    .adc_sample(20'h00000),
    .adc_valid(1'b0),
    .ffe_sample(ffe_sample),
    .ffe_valid(ffe_valid),
    .err_sample(16'h0000),
    .err_valid(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0000_0000),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  int errors = 0;
  bit clk_checked = 0;
  bit hclk_checked = 0;
  int clk_samples = 0;
  int hclk_samples = 0;

  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected, string phase);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("%t: %s is %h (X or Z) %s", $realtime, name, value, phase);
      end
    end else if (value !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("%t: %s is %h, %h expected %s", $realtime, name, value, expected, phase);
      end
    end
  endfunction

  // clk ports, sampled mid-cycle
  // Idle inputs move nothing, so every output keeps its reset value after
  // the reset ends as well.
  always @(negedge clk) begin
    if (clk_checked) begin
      clk_samples++;
      expect_value("dac_valid", dac_valid, 0, rst_n ? "after reset" : "in reset");
      expect_value("dac_sample", dac_sample, 0, rst_n ? "after reset" : "in reset");
      expect_value("ffe_valid", ffe_valid, 0, rst_n ? "after reset" : "in reset");
      expect_value("ffe_sample", ffe_sample, 0, rst_n ? "after reset" : "in reset");
      expect_value("scan_out", scan_out, 0, rst_n ? "after reset" : "in reset");
    end
  end

  // hclk ports, outside the reads
  bit reading = 0;
  int reads = 0;

  always @(negedge hclk) begin
    if (hclk_checked && !reading) begin
      hclk_samples++;
      expect_value("hreadyout", hreadyout, 1, hresetn ? "after reset" : "in reset");
      expect_value("hresp", hresp, 0, hresetn ? "after reset" : "in reset");
      expect_value("hrdata", hrdata, 0, hresetn ? "after reset" : "in reset");
    end
  end

  // One read with idle cycles around it. The data phase may wait, and hrdata
  // is 0 until its last cycle.
  task automatic ahb_read(string name, logic [11:0] addr, logic [31:0] expected);
    int waits;
    bit done;
    logic [31:0] value;

    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    reading = 1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    done = 0;
    while (!done) begin
      @(negedge hclk);
      hclk_samples++;
      expect_value("hresp", hresp, 0, {"in a read of ", name});
      if (hreadyout === 1'b0 && waits < READ_WAITS) begin
        waits++;
        expect_value("hrdata", hrdata, 0, {"in a wait state of a read of ", name});
      end else begin
        expect_value("hreadyout", hreadyout, 1, {"at the end of a read of ", name});
        expect_value(name, hrdata, expected, "read back");
        value = hrdata;
        done = 1;
      end
    end
    @(posedge hclk);
    #1;
    reading = 0;
    reads++;
    $display("%t: %s read as %h after %0d wait states", $realtime, name, value, waits);
  endtask

  // The resets leave X after the start, so that rst_n sees a falling edge.
  // The hclk outputs take the reset at the first hclk edge after that. The
  // clk outputs take it at the third clk edge: the reset synchroniser's two
  // flops take rst_n at the first two, and the output registers at the third.
  localparam int CLK_RESET_EDGES = 3;

  initial begin
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end
  initial begin
    #0.2;
    repeat (CLK_RESET_EDGES) @(posedge clk);
    #0.1 clk_checked = 1;
  end
  initial begin
    #0.2;
    @(posedge hclk);
    #0.1 hclk_checked = 1;
  end

  initial begin
    #0.2;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("%t: both resets released", $realtime);
    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    // the clk domain is ready by now, so the live reads take the handshake
    ahb_read("ID", 12'h000, 32'h4543_0103);
    ahb_read("BW", 12'h190, 32'h0000_0000);
    ahb_read("CLIP_COUNT", 12'h194, 32'h0000_0000);
    repeat (40) @(posedge clk);

    $display("4state: %0d clk and %0d hclk samples, %0d register reads, %0d mismatches", clk_samples, hclk_samples,
             reads, errors);
    if (errors == 0 && reads == 3) begin
      $display("PASS 4state: every output defined and at its reset value, ID, BW and CLIP_COUNT read as expected");
    end else begin
      $display("FAIL 4state: %0d output samples X, Z or off their reset value", errors);
    end
    $finish;
  end

endmodule
