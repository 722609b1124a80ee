`timescale 1ns/1ps

// History writes: one write a cycle after each advance, none from a cycle in reset
module history_reset_tb;

  localparam int RESETS = 48;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic [15:0] precoded_pair = '0;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  always #0.625 clk = ~clk;

  // pipeline clock and pair count, as the top drives them
  logic       pipe_clk;
  logic [8:0] pair_count;

  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance | ~rst_n),
    .test_enable(1'b0),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count + 9'd1;
    end
  end

  echo_history dut (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .advance(advance),
    .precoded_pair(precoded_pair),
    .pair_index(pair_count),
    .even_address(6'd0),
    .odd_address(6'd1),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // macro write edges
  int even_writes = 0;
  int odd_writes = 0;

  always @(posedge dut.u_even.u_macro.wclk) begin
    if (dut.u_even.u_macro.wen_in) begin
      even_writes++;
    end
  end

  always @(posedge dut.u_odd.u_macro.wclk) begin
    if (dut.u_odd.u_macro.wen_in) begin
      odd_writes++;
    end
  end

  // reference rows
  // A pair advanced at an edge with rst_n high is written at the next edge.
  // At an edge with rst_n low the reset clears the pending write, so nothing
  // is written at the edge after it.
  logic [63:0] even_rows [64];
  logic [63:0] odd_rows [64];
  bit          write_due = 0;
  logic [8:0]  due_slot;
  logic [15:0] due_pair;
  bit          reset_before = 1;
  bit          expect_write = 0;
  bit          expect_odd = 0;
  bit          after_reset = 1;
  bit          checking = 0;

  always @(posedge clk) begin
    expect_write = write_due;
    expect_odd = due_slot[2];
    after_reset = reset_before;
    if (write_due) begin
      if (due_slot[2]) begin
        odd_rows[due_slot[8:3]][16*due_slot[1:0] +: 16] = due_pair;
      end else begin
        even_rows[due_slot[8:3]][16*due_slot[1:0] +: 16] = due_pair;
      end
    end
    reset_before = !rst_n;
    write_due = rst_n && advance;
    due_slot = pair_count;
    due_pair = precoded_pair;
  end

  // per-cycle checks, mid-cycle
  int advances = 0;
  int missing_writes = 0;
  int extra_writes = 0;
  int reset_cycles = 0;
  int writes_in_reset = 0;
  int last_even_writes = 0;
  int last_odd_writes = 0;

  always @(negedge clk) begin
    if (checking) begin
      int even_now;
      int odd_now;
      int even_due;
      int odd_due;

      even_now = even_writes - last_even_writes;
      odd_now = odd_writes - last_odd_writes;
      even_due = int'(expect_write && !expect_odd);
      odd_due = int'(expect_write && expect_odd);
      advances += int'(expect_write);

      if (after_reset) begin
        reset_cycles++;
        if (even_now + odd_now > 0) begin
          writes_in_reset += even_now + odd_now;
          if (writes_in_reset <= REPORT_LIMIT) begin
            $display("%t: %0d SRAM write(s) in the cycle after a reset edge", $realtime, even_now + odd_now);
          end
        end
      end
      if (even_now < even_due || odd_now < odd_due) begin
        missing_writes++;
      end
      if (!after_reset && (even_now > even_due || odd_now > odd_due)) begin
        extra_writes++;
      end
    end
    last_even_writes = even_writes;
    last_odd_writes = odd_writes;
  end

  // macro contents against the reference
  int row_checks = 0;
  int row_errors = 0;

  task automatic compare_rows();
    for (int row = 0; row < 64; row++) begin
      row_checks += 2;
      if (dut.u_even.u_macro.memory[row] !== even_rows[row]) begin
        row_errors++;
        if (row_errors <= REPORT_LIMIT) begin
          $display("%t: even row %0d is %h, %h expected", $realtime, row, dut.u_even.u_macro.memory[row], even_rows[row]);
        end
      end
      if (dut.u_odd.u_macro.memory[row] !== odd_rows[row]) begin
        row_errors++;
        if (row_errors <= REPORT_LIMIT) begin
          $display("%t: odd row %0d is %h, %h expected", $realtime, row, dut.u_odd.u_macro.memory[row], odd_rows[row]);
        end
      end
    end
  endtask

  // stimulus
  // The pair changes every cycle, so a write of the wrong cycle's pair shows.
  always @(posedge clk) begin
    precoded_pair <= 16'($urandom);
  end

  int resets_on_advance = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1;

    // fill all 512 slots
    repeat (512) begin
      @(posedge clk);
      advance <= 1'b1;
    end
    @(posedge clk);
    advance <= 1'b0;
    repeat (2) @(posedge clk);
    compare_rows();

    // Bursts of advances, each ended by a reset. In three resets of four the
    // reset edge also ends an advance cycle, as when the top's rst_n falls
    // in mid-traffic.
    for (int burst = 0; burst < RESETS; burst++) begin
      repeat (20 + $urandom % 60) begin
        @(posedge clk);
        advance <= ($urandom % 4) != 0;
      end
      @(posedge clk);
      advance <= burst % 4 != 3;
      resets_on_advance += int'(burst % 4 != 3);
      rst_n <= 1'b0;
      @(posedge clk);
      advance <= 1'b0;
      repeat (RESET_CYCLES - 1) @(posedge clk);
      rst_n <= 1'b1;
      repeat (2) @(posedge clk);
      compare_rows();
    end
    @(negedge clk);

    $display("history_reset: %0d advances, %0d writes (%0d even, %0d odd), %0d resets, %0d cycles in reset",
             advances, even_writes + odd_writes, even_writes, odd_writes, RESETS, reset_cycles);
    if (missing_writes == 0 && extra_writes == 0) begin
      $display("PASS unit history_reset: each of %0d advances wrote its macro at the next edge, 0 missing, 0 extra",
               advances);
    end else begin
      $display("FAIL unit history_reset: %0d advances, %0d writes missing, %0d extra", advances, missing_writes, extra_writes);
    end
    if (writes_in_reset == 0) begin
      $display("PASS unit history_reset: 0 SRAM writes in %0d cycles after a reset edge (%0d resets, %0d of them on an advance)",
               reset_cycles, RESETS, resets_on_advance);
    end else begin
      $display("FAIL unit history_reset: %0d SRAM writes in %0d cycles after a reset edge (%0d resets, %0d of them on an advance)",
               writes_in_reset, reset_cycles, RESETS, resets_on_advance);
    end
    if (row_errors == 0) begin
      $display("PASS unit history_reset: %0d row checks against the reference, 0 mismatches", row_checks);
    end else begin
      $display("FAIL unit history_reset: %0d of %0d row checks differ from the reference", row_errors, row_checks);
    end
    $finish;
  end

endmodule
