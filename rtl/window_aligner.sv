// Window aligner of one history copy. The seven samples of the window for
// E[q + 7] start at symbol 2q + 9 - win_delay, which lies in two neighbouring
// rows, one even and one odd. We read both at the advance edge of pair q - 1,
// and at the next advance the held words are rotated by the start's low bits
// into stage 1, with every sample from before the reset set to zero.
module window_aligner (
  input  logic              clk,
  input  logic              pipe_clk,

  input  logic [9:0]        next_pair_count,
  input  logic [10:0]       win_delay,

  output logic [5:0]        even_address,
  output logic [5:0]        odd_address,
  input  logic [63:0]       even_data,
  input  logic [63:0]       odd_data,

  output logic [6:0][7:0]   samples
);

  // Window start of the next read. It is worked out every cycle from the
  // count the next advance cycle will see, so the read address comes
  // straight from flops.
  logic signed [11:0] written;
  logic signed [11:0] delay;
  logic signed [11:0] start;
  logic [6:0]         start_row;

  assign written = {1'b0, next_pair_count, 1'b0};
  assign delay = {1'b0, win_delay};
  assign start = written + 12'sd11 - delay;
  assign start_row = start[9:3];

  logic [2:0] rotate;
  logic       lower_odd;
  logic [6:0] keep;

  always_ff @(posedge clk) begin
    even_address <= start_row[6:1] + {5'd0, start_row[0]};
    odd_address <= start_row[6:1];
    rotate <= start[2:0];
    lower_odd <= start_row[0];
    for (int index = 0; index < 7; index++) begin
      keep[index] <= start >= -12'(index);
    end
  end

  // read parameters, held from the read edge to the rotate edge
  logic [2:0] rotate_held;
  logic       lower_odd_held;
  logic [6:0] keep_held;

  always_ff @(posedge pipe_clk) begin
    rotate_held <= rotate;
    lower_odd_held <= lower_odd;
    keep_held <= keep;
  end

  // rotate and mask into stage 1
  logic [127:0] both_rows;
  logic [127:0] rotated;

  assign both_rows = lower_odd_held ? {even_data, odd_data} : {odd_data, even_data};
  assign rotated = both_rows >> {rotate_held, 3'b000};

  always_ff @(posedge pipe_clk) begin
    for (int index = 0; index < 7; index++) begin
      samples[index] <= rotated[8*index +: 8] & {8{keep_held[index]}};
    end
  end

endmodule
