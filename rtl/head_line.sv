// Dense head: the newest 32 + HEAD_TAPS samples in flops (the DAC register
// is the newest pair), and a log shifter that picks the HEAD_TAPS + 1
// samples of the head at head_delay into stage 1. The line resets to zero,
// so samples from before the reset need no mask here.
module head_line
  import ec_thp_pkg::*;
(
  input  logic                    pipe_clk,
  input  logic                    rst_n,

  input  logic [15:0]             dac_sample,
  input  logic [5:0]              head_delay,

  output logic [HEAD_TAPS:0][7:0] samples
);

  localparam int SPAN = 32 + HEAD_TAPS;
  localparam int PAIRS = (SPAN + 1) / 2;

  // pair k is the pair k advances older than the DAC register
  logic [PAIRS-1:1][15:0] line;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[1] <= dac_sample;
      for (int pair = 2; pair < PAIRS; pair++) begin
        line[pair] <= line[pair-1];
      end
    end
  end

  // position 0 is the newest sample, y[2q - 1] in the advance cycle of pair q
  logic [2*PAIRS-1:0][7:0] by_age;

  always_comb begin
    by_age[0] = dac_sample[15:8];
    by_age[1] = dac_sample[7:0];
    for (int pair = 1; pair < PAIRS; pair++) begin
      by_age[2*pair] = line[pair][15:8];
      by_age[2*pair+1] = line[pair][7:0];
    end
  end

  // shift by head_delay - 16 samples, one level per bit
  logic [4:0] offset;
  logic [4:0][2*PAIRS-1:0][7:0] shifted;

  assign offset = 5'(head_delay - 6'd16);

  assign shifted[0] = offset[0] ? by_age >> 8 : by_age;

  for (genvar level = 1; level < 5; level++) begin : g_shift
    assign shifted[level] = offset[level] ? shifted[level-1] >> (8 << level) : shifted[level-1];
  end

  // stage 1, oldest sample first
  always_ff @(posedge pipe_clk) begin
    for (int index = 0; index <= HEAD_TAPS; index++) begin
      samples[index] <= shifted[4][HEAD_TAPS-index];
    end
  end

endmodule
