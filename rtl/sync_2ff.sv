// Two-flop synchroniser with an optional synchronous reset
module sync_2ff #(
  parameter bit USE_RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_no_reset
    // rst_n is left unused here because the stages must keep their state through it
    logic unused_rst_n;
    assign unused_rst_n = rst_n;

    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
