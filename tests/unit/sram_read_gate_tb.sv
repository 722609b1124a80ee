`timescale 1ns/1ps

// SRAM wrapper: each macro clock pin pulses only in the cycles that use its port
module sram_read_gate_tb;

  localparam int RANDOM_CYCLES = 3000;
  localparam int IDLE_RUN = 24;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_address = '0;
  logic [63:0] read_data;

  always #0.625 clk = ~clk;

  sram_2p_64x64 dut (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // macro pin edges
  int read_rises = 0;
  int write_rises = 0;

  always @(posedge dut.u_macro.rclk) read_rises++;
  always @(posedge dut.u_macro.wclk) write_rises++;

  // reference memory and the word a read should show
  logic [63:0] reference [64];
  logic [63:0] expected_word;
  bit          word_known = 0;
  bit          checking = 0;
  bit          read_sampled;
  bit          write_sampled;

  always @(posedge clk) begin
    read_sampled = read_enable;
    write_sampled = write_enable;
    if (checking && read_enable) begin
      expected_word = reference[read_address];
      word_known = 1;
    end
    if (write_enable) begin
      reference[write_address] = (reference[write_address] & ~write_mask) | (write_data & write_mask);
    end
  end

  // per-cycle checks, mid-cycle
  int cycles = 0;
  int enabled_reads = 0;
  int enabled_writes = 0;
  int idle_read_rises = 0;
  int missing_read_rises = 0;
  int idle_write_rises = 0;
  int missing_write_rises = 0;
  int data_checks = 0;
  int data_errors = 0;
  int last_read_rises = 0;
  int last_write_rises = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      enabled_reads += read_sampled;
      enabled_writes += write_sampled;

      if (read_rises - last_read_rises > int'(read_sampled)) begin
        idle_read_rises += read_rises - last_read_rises - int'(read_sampled);
        if (idle_read_rises <= REPORT_LIMIT) begin
          $display("%t: rclk rose in a cycle with read_enable low", $realtime);
        end
      end else if (read_rises - last_read_rises < int'(read_sampled)) begin
        missing_read_rises++;
      end

      if (write_rises - last_write_rises > int'(write_sampled)) begin
        idle_write_rises += write_rises - last_write_rises - int'(write_sampled);
      end else if (write_rises - last_write_rises < int'(write_sampled)) begin
        missing_write_rises++;
      end

      if (word_known) begin
        data_checks++;
        if (read_data !== expected_word) begin
          data_errors++;
          if (data_errors <= REPORT_LIMIT) begin
            $display("%t: read_data %h, %h expected", $realtime, read_data, expected_word);
          end
        end
      end
    end
    last_read_rises = read_rises;
    last_write_rises = write_rises;
  end

  // stimulus
  task automatic idle_cycle();
    @(posedge clk);
    write_enable <= 1'b0;
    read_enable <= 1'b0;
    write_data <= {$urandom, $urandom};
    read_address <= 6'($urandom);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;

    // fill every row
    for (int row = 0; row < 64; row++) begin
      @(posedge clk);
      write_enable <= 1'b1;
      write_address <= 6'(row);
      write_data <= {$urandom, $urandom};
      write_mask <= '1;
    end
    idle_cycle();

    // Reads run about two cycles in three and writes one in three, as in
    // the sustained workload, with idle stretches between. A read never
    // takes the row written in the same cycle, whose word the macro leaves
    // undefined.
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (cycle % 500 >= 500 - IDLE_RUN) begin
        idle_cycle();
      end else begin
        logic [5:0] write_row;
        logic [5:0] read_row;
        logic       write_now;

        write_row = 6'($urandom);
        read_row = 6'($urandom);
        write_now = ($urandom % 3) == 0;
        if (write_now && read_row == write_row) begin
          read_row = read_row + 6'd1;
        end
        @(posedge clk);
        write_enable <= write_now;
        write_address <= write_row;
        write_data <= {$urandom, $urandom};
        write_mask <= {$urandom, $urandom};
        read_enable <= ($urandom % 3) != 0;
        read_address <= read_row;
      end
    end
    repeat (IDLE_RUN) idle_cycle();
    @(negedge clk);

    $display("sram_read_gate: %0d cycles, %0d reads, %0d writes, rclk rose %0d times, wclk %0d times",
             cycles, enabled_reads, enabled_writes, read_rises, write_rises);
    if (idle_read_rises == 0 && missing_read_rises == 0) begin
      $display("PASS unit sram_read_gate: rclk rose once in each of %0d read cycles and in none of %0d idle ones",
               enabled_reads, cycles - enabled_reads);
    end else begin
      $display("FAIL unit sram_read_gate: rclk rose %0d times in cycles with read_enable low and missed %0d reads (%0d read cycles of %0d)",
               idle_read_rises, missing_read_rises, enabled_reads, cycles);
    end
    if (idle_write_rises == 0 && missing_write_rises == 0) begin
      $display("PASS unit sram_read_gate: wclk rose once in each of %0d write cycles and in none of %0d idle ones",
               enabled_writes, cycles - enabled_writes);
    end else begin
      $display("FAIL unit sram_read_gate: wclk rose %0d times in cycles with write_enable low and missed %0d writes (%0d write cycles of %0d)",
               idle_write_rises, missing_write_rises, enabled_writes, cycles);
    end
    if (data_checks > 0 && data_errors == 0) begin
      $display("PASS unit sram_read_gate: read_data showed the last word read in %0d cycles, 0 mismatches", data_checks);
    end else begin
      $display("FAIL unit sram_read_gate: read_data wrong in %0d of %0d cycles", data_errors, data_checks);
    end
    $finish;
  end

endmodule
