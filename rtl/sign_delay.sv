// Signs of the estimate register delayed by ERR_DELAY + 4 cycles in all, so
// that the tap update at the end of cycle c + 2 sees the signs of the
// estimate that the error of cycle c belongs to.
module sign_delay #(
  parameter int WIDTH = 45
) (
  input  logic             clk,
  input  logic [4:0]       err_delay,
  input  logic [WIDTH-1:0] estimate_signs,
  output logic [WIDTH-1:0] update_signs
);

  localparam int DEPTH = 19;

  // The line has no reset. The estimate signs are held at zero through
  // clk_rst_n (at least 16 cycles) and the configuration handshake that
  // follows, so the line is all zeros before any error can reach it.
  logic [DEPTH:1][WIDTH-1:0] line;

  always_ff @(posedge clk) begin
    line[1] <= estimate_signs;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      line[stage] <= line[stage-1];
    end
  end

  // line[k] holds the signs of k cycles ago; the output register adds one
  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = line[3];
    for (int delay = 1; delay <= 16; delay++) begin
      if (err_delay == 5'(delay)) begin
        selected = line[delay+3];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_signs <= selected;
  end

endmodule
