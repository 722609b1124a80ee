// Echo estimate, stages 2 to 7. Stage 2 multiplies the stage-1 samples by
// the taps as they stand and reduces each tap group (head and each window)
// to a carry-save pair per output. Stage 3 reduces the groups and the
// constant of all products to one pair, stage 4 adds and rounds, and stages
// 5 to 7 carry the 17-bit estimates. The sample signs travel alongside.
module echo_mac
  import ec_thp_pkg::*;
(
  input  logic                                   pipe_clk,
  input  logic                                   rst_n,
  input  logic                                   warm,

  input  logic [HEAD_TAPS:0][7:0]                head_samples,
  input  logic [WINDOWS-1:0][WINDOW_TAPS:0][7:0] window_samples,
  input  logic [TAPS-1:0][9:0]                   taps,

  output logic [1:0][16:0]                       estimate,
  output logic [HEAD_TAPS+WINDOWS*(WINDOW_TAPS+1):0] signs
);

  localparam int SUM_WIDTH = 23;
  localparam int GROUPS = 1 + WINDOWS;
  localparam int SIGN_COUNT = HEAD_TAPS + 1 + WINDOWS * (WINDOW_TAPS + 1);

  // Booth row constants of every product, and +32 to round half up at bit 6
  localparam int CORRECTION = 32 - TAPS * 87040;
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = SUM_WIDTH'(CORRECTION);

  // stage 2: products and group trees
  logic [1:0][GROUPS-1:0][SUM_WIDTH-1:0] group_sum;
  logic [1:0][GROUPS-1:0][SUM_WIDTH-1:0] group_carry;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_output
    logic [5*HEAD_TAPS-1:0][SUM_WIDTH-1:0] head_rows;

    for (genvar tap = 0; tap < HEAD_TAPS; tap++) begin : g_head
      booth_product #(.WIDTH(SUM_WIDTH)) u_product (
        .tap(taps[tap]),
        .sample(head_samples[HEAD_TAPS-1+output_index-tap]),
        .rows(head_rows[5*tap +: 5])
      );
    end

    csa_tree #(.ROWS(5*HEAD_TAPS), .WIDTH(SUM_WIDTH)) u_head_tree (
      .rows(head_rows),
      .sum(group_sum[output_index][0]),
      .carry(group_carry[output_index][0])
    );

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
      logic [5*WINDOW_TAPS-1:0][SUM_WIDTH-1:0] window_rows;

      for (genvar tap = 0; tap < WINDOW_TAPS; tap++) begin : g_tap
        booth_product #(.WIDTH(SUM_WIDTH)) u_product (
          .tap(taps[HEAD_TAPS+WINDOW_TAPS*window+tap]),
          .sample(window_samples[window][WINDOW_TAPS-1+output_index-tap]),
          .rows(window_rows[5*tap +: 5])
        );
      end

      csa_tree #(.ROWS(5*WINDOW_TAPS), .WIDTH(SUM_WIDTH)) u_window_tree (
        .rows(window_rows),
        .sum(group_sum[output_index][1+window]),
        .carry(group_carry[output_index][1+window])
      );
    end
  end

  logic [1:0][GROUPS-1:0][SUM_WIDTH-1:0] stage2_sum;
  logic [1:0][GROUPS-1:0][SUM_WIDTH-1:0] stage2_carry;

  always_ff @(posedge pipe_clk) begin
    stage2_sum <= group_sum;
    stage2_carry <= group_carry;
  end

  // stage 3: groups and constant to one carry-save pair
  logic [1:0][SUM_WIDTH-1:0] reduced_sum;
  logic [1:0][SUM_WIDTH-1:0] reduced_carry;
  logic [1:0][SUM_WIDTH-1:0] stage3_sum;
  logic [1:0][SUM_WIDTH-1:0] stage3_carry;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_reduce
    csa_tree #(.ROWS(2*GROUPS+1), .WIDTH(SUM_WIDTH)) u_tree (
      .rows({CONSTANT_ROW, stage2_carry[output_index], stage2_sum[output_index]}),
      .sum(reduced_sum[output_index]),
      .carry(reduced_carry[output_index])
    );
  end

  always_ff @(posedge pipe_clk) begin
    stage3_sum <= reduced_sum;
    stage3_carry <= reduced_carry;
  end

  // stage 4: final add; E = (S + 32) >>> 6 is bits [22:6]
  logic [1:0][SUM_WIDTH-1:0] total;
  logic [1:0][16:0]          stage4;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_add
    prefix_adder #(.WIDTH(SUM_WIDTH)) u_add (
      .a(stage3_sum[output_index]),
      .b(stage3_carry[output_index]),
      .sum(total[output_index])
    );
  end

  always_ff @(posedge pipe_clk) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      stage4[output_index] <= total[output_index][SUM_WIDTH-1:6];
    end
  end

  // stages 5 and 6 only carry the result
  logic [1:0][16:0] stage5;
  logic [1:0][16:0] stage6;

  always_ff @(posedge pipe_clk) begin
    stage5 <= stage4;
    stage6 <= stage5;
  end

  // signs of the stage-1 samples, stages 2 to 6
  logic [SIGN_COUNT-1:0] sample_signs;
  logic [6:2][SIGN_COUNT-1:0] sign_stage;

  always_comb begin
    for (int index = 0; index <= HEAD_TAPS; index++) begin
      sample_signs[index] = head_samples[index][7];
    end
    for (int window = 0; window < WINDOWS; window++) begin
      for (int index = 0; index <= WINDOW_TAPS; index++) begin
        sample_signs[HEAD_TAPS+1+(WINDOW_TAPS+1)*window+index] = window_samples[window][index][7];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    sign_stage[2] <= sample_signs;
    for (int stage = 3; stage <= 6; stage++) begin
      sign_stage[stage] <= sign_stage[stage-1];
    end
  end

  // Stage 7, the estimate register. Stages 2 to 6 are not reset, so until
  // pair 7 has advanced (E[j] for j < 8 is zero) we load zeros instead.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n || !warm) begin
      estimate <= '0;
      signs <= '0;
    end else begin
      estimate <= stage6;
      signs <= sign_stage[6];
    end
  end

endmodule
