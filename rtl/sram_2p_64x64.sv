// Two-port 64x64 SRAM with the read word held between reads
module sram_2p_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // port clocks
  // The macro takes the energy of an access from every edge of either clock
  // pin, whether the port is enabled or not, so each pin is clocked only in
  // the cycles that use its port. The SRAM is on no scan chain, so the gates
  // take no test enable.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(macro_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clk),
    .rclk(read_clk)
  );

  // The macro output is valid only in the cycle after a read, so we keep
  // that word and show it until the next read.
  logic        read_last_cycle;
  logic [63:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_cycle <= 1'b0;
    end else begin
      read_last_cycle <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last_cycle) begin
      held <= macro_data;
    end
  end

  assign read_data = read_last_cycle ? macro_data : held;

endmodule
