// One step of the precoder recurrence, y = ((128 x - t y_prev + 2) >>> 2) mod 256.
// We write -t as at most two signed powers of two (every value from -7 to 8
// has such a form), so -t y_prev is two shifted copies of y_prev, each
// selected by a mux and inverted when negative. With the constant row that
// leaves three rows, one 3:2 compressor and one 10-bit prefix add, and only
// bits [9:2] of the sum are kept.
module thp_step (
  input  logic [3:0] thp_tap,
  input  logic [1:0] symbol,
  input  logic [7:0] previous,
  output logic [7:0] precoded
);

  // -t as two signed power-of-two terms
  logic       major_enable;
  logic       major_negative;
  logic [1:0] major_shift;
  logic       minor_enable;
  logic       minor_negative;
  logic       minor_shift;

  always_comb begin
    major_enable = 1'b1;
    major_negative = 1'b0;
    major_shift = 2'd0;
    minor_enable = 1'b0;
    minor_negative = 1'b0;
    minor_shift = 1'b0;
    unique case (thp_tap)
      4'h0: begin
        major_enable = 1'b0;
      end
      4'h1: begin
        major_negative = 1'b1;
      end
      4'h2: begin
        major_negative = 1'b1;
        major_shift = 2'd1;
      end
      4'h3: begin
        major_negative = 1'b1;
        major_shift = 2'd2;
        minor_enable = 1'b1;
      end
      4'h4: begin
        major_negative = 1'b1;
        major_shift = 2'd2;
      end
      4'h5: begin
        major_negative = 1'b1;
        major_shift = 2'd2;
        minor_enable = 1'b1;
        minor_negative = 1'b1;
      end
      4'h6: begin
        major_negative = 1'b1;
        major_shift = 2'd3;
        minor_enable = 1'b1;
        minor_shift = 1'b1;
      end
      4'h7: begin
        major_negative = 1'b1;
        major_shift = 2'd3;
        minor_enable = 1'b1;
      end
      4'h8: begin
        major_shift = 2'd3;
      end
      4'h9: begin
        major_shift = 2'd3;
        minor_enable = 1'b1;
        minor_negative = 1'b1;
      end
      4'hA: begin
        major_shift = 2'd3;
        minor_enable = 1'b1;
        minor_negative = 1'b1;
        minor_shift = 1'b1;
      end
      4'hB: begin
        major_shift = 2'd2;
        minor_enable = 1'b1;
      end
      4'hC: begin
        major_shift = 2'd2;
      end
      4'hD: begin
        major_shift = 2'd2;
        minor_enable = 1'b1;
        minor_negative = 1'b1;
      end
      4'hE: begin
        major_shift = 2'd1;
      end
      4'hF: begin
        major_shift = 2'd0;
      end
    endcase
  end

  // shifted copies of y_prev
  logic [9:0] extended;
  logic [9:0] major_row;
  logic [9:0] minor_row;
  logic [9:0] major_magnitude;
  logic [9:0] minor_magnitude;

  assign extended = {{2{previous[7]}}, previous};

  always_comb begin
    unique case (major_shift)
      2'd0: major_magnitude = extended;
      2'd1: major_magnitude = {extended[8:0], 1'b0};
      2'd2: major_magnitude = {extended[7:0], 2'b0};
      2'd3: major_magnitude = {extended[6:0], 3'b0};
    endcase
  end

  assign minor_magnitude = minor_shift ? {extended[8:0], 1'b0} : extended;
  assign major_row = ({10{major_enable}} & major_magnitude) ^ {10{major_negative}};
  assign minor_row = ({10{minor_enable}} & minor_magnitude) ^ {10{minor_negative}};

  // 128 x + 2 with x = 2c - 3 is 256 c + 0x282 mod 1024; the +1 of each
  // inverted row joins it in the low byte
  logic [9:0] constant_row;
  logic [7:0] constant_low;

  assign constant_low = 8'h82 + {7'd0, major_negative} + {7'd0, minor_negative};
  assign constant_row = {~symbol[1], symbol[0], constant_low};

  // three rows to two, then the carry-propagate add
  logic [9:0] partial_sum;
  logic [9:0] partial_carry;
  // bits [1:0] of the sum only carry into the kept bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  csa_3to2 #(.WIDTH(10)) u_csa (
    .a(constant_row),
    .b(major_row),
    .c(minor_row),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  prefix_adder #(.WIDTH(10)) u_add (
    .a(partial_sum),
    .b(partial_carry),
    .sum(total)
  );

  assign precoded = total[9:2];

endmodule
