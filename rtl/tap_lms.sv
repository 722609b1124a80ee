// Sign-data LMS accumulators of one tap group. The group registers its own
// copy of the shifted error terms (e0 + e1 and e0 - e1, times 2^TAP_STEP),
// and each tap adds one of them, or its negative, as its two sample signs
// select. The accumulators run on the gated clock, which only ticks for an
// update, a clear or the reset, so they load on every edge.
module tap_lms #(
  parameter int COUNT = 6
) (
  input  logic                  clk,
  input  logic                  accumulator_clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic [19:0]           step_sum,
  input  logic [19:0]           step_difference,
  input  logic [COUNT:0]        signs,

  output logic [COUNT-1:0][19:0] accumulators,
  output logic [COUNT-1:0][9:0]  taps
);

  // error broadcast, near the group
  logic [19:0] sum_held;
  logic [19:0] difference_held;

  always_ff @(posedge clk) begin
    sum_held <= step_sum;
    difference_held <= step_difference;
  end

  // tap t takes the signs of samples COUNT-1-t (i = 0) and COUNT-t (i = 1)
  for (genvar tap = 0; tap < COUNT; tap++) begin : g_tap
    logic        first_negative;
    logic        second_negative;
    logic [19:0] step;
    logic [20:0] total;
    logic [19:0] saturated;

    assign first_negative = signs[COUNT-1-tap];
    assign second_negative = signs[COUNT-tap];

    // e0 s0 + e1 s1 is +-(e0 + e1) for equal signs, +-(e0 - e1) otherwise
    assign step = (first_negative ^ second_negative) ? difference_held : sum_held;
    assign total = {accumulators[tap][19], accumulators[tap]}
        + ({step[19], step} ^ {21{first_negative}})
        + {20'd0, first_negative};

    always_comb begin
      if (total[20] != total[19]) begin
        saturated = {total[20], {19{~total[20]}}};
      end else begin
        saturated = total[19:0];
      end
    end

    always_ff @(posedge accumulator_clk) begin
      if (!rst_n || clear) begin
        accumulators[tap] <= '0;
      end else begin
        accumulators[tap] <= saturated;
      end
    end

    assign taps[tap] = accumulators[tap][19:10];
  end

endmodule
