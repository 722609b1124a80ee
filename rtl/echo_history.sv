// One copy of the precoded history: 1,024 samples in two SRAMs, even rows in
// one and odd rows in the other, eight samples to a 64-bit row
module echo_history (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic [15:0] precoded_pair,
  input  logic [8:0]  pair_index,

  input  logic [5:0]  even_address,
  input  logic [5:0]  odd_address,
  output logic [63:0] even_data,
  output logic [63:0] odd_data
);

  // write registers, loaded with the pair on its advance edge
  logic [15:0] write_pair;
  logic [8:0]  write_slot;
  logic        write_pending;

  always_ff @(posedge pipe_clk) begin
    write_pair <= precoded_pair;
    write_slot <= pair_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= advance;
    end
  end

  // pair q fills bytes 2q mod 8 and up of row (2q / 8) mod 128
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [5:0]  write_address;
  logic        write_odd_row;

  assign write_odd_row = write_slot[2];
  assign write_address = write_slot[8:3];
  assign write_data = {4{write_pair}};

  for (genvar position = 0; position < 4; position++) begin : g_mask
    assign write_mask[16*position +: 16] = {16{write_slot[1:0] == position[1:0]}};
  end

  sram_2p_64x64 u_even (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_pending & ~write_odd_row),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_enable(advance),
    .read_address(even_address),
    .read_data(even_data)
  );

  sram_2p_64x64 u_odd (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_pending & write_odd_row),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_enable(advance),
    .read_address(odd_address),
    .read_data(odd_data)
  );

endmodule
