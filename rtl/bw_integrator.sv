// Baseline-wander integrator of the slicer errors
module bw_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        adapt,
  input  logic [3:0]  step,

  input  logic        error_valid,
  input  logic [8:0]  error_sum,

  output logic [19:0] accumulator,
  output logic [9:0]  bw
);

  // shifted error, registered with the tap broadcast
  logic [19:0] increment;
  logic        update;

  always_ff @(posedge clk) begin
    increment <= {{11{error_sum[8]}}, error_sum} << step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= error_valid & adapt;
    end
  end

  // saturating accumulator; a clear wins over an update
  logic [20:0] total;
  logic [19:0] saturated;

  assign total = {accumulator[19], accumulator} + {increment[19], increment};

  always_comb begin
    if (total[20] != total[19]) begin
      saturated = {total[20], {19{~total[20]}}};
    end else begin
      saturated = total[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulator <= '0;
    end else if (update) begin
      accumulator <= saturated;
    end
  end

  assign bw = accumulator[19:10];

endmodule
