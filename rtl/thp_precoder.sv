// Tomlinson-Harashima precoder. An accepted PCS pair is registered, and in
// the next cycle (advance) both symbols go through the recurrence in series,
// the second one starting from the first one's output. The pair is loaded
// into the state, the DAC port register and, through precoded_pair, the
// history write registers at the end of the advance cycle.
module thp_precoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic [3:0]  thp_tap,

  input  logic [3:0]  pcs_sym,
  input  logic        pcs_valid,
  output logic [15:0] dac_sample,
  output logic        dac_valid,

  output logic        advance,
  output logic [15:0] precoded_pair
);

  // PCS port register
  logic [3:0] symbols;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= pcs_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pcs_valid & ready) begin
      symbols <= pcs_sym;
    end
  end

  // two steps in series
  logic [7:0] previous;
  logic [7:0] first;
  logic [7:0] second;

  thp_step u_first (
    .thp_tap(thp_tap),
    .symbol(symbols[1:0]),
    .previous(previous),
    .precoded(first)
  );

  thp_step u_second (
    .thp_tap(thp_tap),
    .symbol(symbols[3:2]),
    .previous(first),
    .precoded(second)
  );

  assign precoded_pair = {second, first};

  // state and DAC port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
      dac_sample <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= advance;
      if (advance) begin
        previous <= second;
        dac_sample <= precoded_pair;
      end
    end
  end

endmodule
