// Reset synchroniser: both edges of rst_n pass two clk flops
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  // Plain flops with no asynchronous clear, so the reset reaches the
  // synchronous-reset flops and the clock-gate enables only on a clk edge,
  // on the way in as well as on the way out.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // scan bypass
  assign rst_sync_n = test_mode ? rst_n : held;

endmodule
