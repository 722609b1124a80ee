// Kogge-Stone adder, sum = a + b mod 2^WIDTH. Each level joins a group with
// the one 2^level bits below it, as in "Ripple Carry and Carry Lookahead"
// (section "Combine groups instead of waiting for carries").
module prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [LEVELS:0][WIDTH-1:0] generate_group;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_group;
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_group[0] = a & b;
  assign propagate_group[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_join
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index]
            | (propagate_group[level][bit_index] & generate_group[level][bit_index-SPAN]);
      end else begin : g_pass
        assign generate_group[level+1][bit_index] = generate_group[level][bit_index];
      end
      // the last level needs no group propagate
      if (level + 1 < LEVELS) begin : g_propagate
        if (bit_index >= SPAN) begin : g_join
          assign propagate_group[level+1][bit_index] = propagate_group[level][bit_index]
              & propagate_group[level][bit_index-SPAN];
        end else begin : g_pass
          assign propagate_group[level+1][bit_index] = propagate_group[level][bit_index];
        end
      end
    end
  end

  // carry into bit i is the group generate of bits i-1..0
  assign sum = half_sum ^ {generate_group[LEVELS][WIDTH-2:0], 1'b0};

endmodule
