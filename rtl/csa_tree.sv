// Wallace tree of row-wise 3:2 compressors, from ROWS rows down to a
// carry-save pair. Each level compresses every full group of three rows and
// passes the rest on, as in the carry-save addition of "Fast Addition,
// Multiplication" (lecture notes, the part on adding several operands).
module csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      csa_3to2 #(.WIDTH(WIDTH)) u_csa (
        .a(rows[3*group]),
        .b(rows[3*group+1]),
        .c(rows[3*group+2]),
        .sum(next_rows[2*group]),
        .carry(next_rows[2*group+1])
      );
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign next_rows[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    csa_tree #(.ROWS(NEXT_ROWS), .WIDTH(WIDTH)) u_next (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
