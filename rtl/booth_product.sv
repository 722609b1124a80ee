// Radix-4 Booth product of a 10-bit tap and an 8-bit sample, as five rows
// for a carry-save tree. Each partial product row has its sign bit inverted,
// so it can be added as an unsigned row, and the caller adds the constant
// -(2^10 + 2^12 + 2^14 + 2^16) once for every product. The +1 of a negative
// digit is placed in a free low bit of the next row, and the last one has a
// row of its own.
module booth_product #(
  parameter int WIDTH = 23
) (
  input  logic [9:0]            tap,
  input  logic [7:0]            sample,
  output logic [4:0][WIDTH-1:0] rows
);

  logic [8:0]  multiplier;
  logic [10:0] extended;
  logic [3:0]  negative;
  logic [3:0][10:0] partial;

  assign multiplier = {sample, 1'b0};
  assign extended = {tap[9], tap};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] triple;
    logic       one;
    logic       two;
    logic [10:0] magnitude;

    assign triple = multiplier[2*digit +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign negative[digit] = triple[2];
    assign magnitude = ({11{one}} & extended) | ({11{two}} & {extended[9:0], 1'b0});
    assign partial[digit] = magnitude ^ {11{negative[digit]}};
  end

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < 4; digit++) begin
      rows[digit][2*digit +: 11] = {~partial[digit][10], partial[digit][9:0]};
    end
    for (int digit = 1; digit < 4; digit++) begin
      rows[digit][2*digit-2] = negative[digit-1];
    end
    rows[4][6] = negative[3];
  end

endmodule
