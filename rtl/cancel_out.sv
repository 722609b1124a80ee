// Receive path: ADC port register, a - E - bw, saturation to 11 bits and the
// FFE port register, three cycles from an accepted ADC pair to the FFE port
module cancel_out (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ready,

  input  logic [19:0]     adc_sample,
  input  logic            adc_valid,

  input  logic [1:0][16:0] estimate,
  input  logic [9:0]      bw,

  output logic [21:0]     ffe_sample,
  output logic            ffe_valid,

  // clip counter (revision 1.2)
  input  logic            clip_clear,
  output logic [15:0]     clip_count
);

  // ADC port register
  logic [19:0] adc_held;
  logic        adc_received;

  always_ff @(posedge clk) begin
    if (adc_valid & ready) begin
      adc_held <= adc_sample;
    end
  end

  // subtraction, with the estimate and bw of the cycle after acceptance
  logic [1:0][17:0] difference;
  logic [1:0][17:0] difference_held;
  logic             difference_valid;

  for (genvar index = 0; index < 2; index++) begin : g_subtract
    assign difference[index] = {{8{adc_held[10*index+9]}}, adc_held[10*index +: 10]}
        - {estimate[index][16], estimate[index]}
        - {{8{bw[9]}}, bw};
  end

  always_ff @(posedge clk) begin
    difference_held <= difference;
  end

  // saturate to [-1024, 1023]
  logic [1:0][10:0] saturated;
  logic [1:0]       clipped;

  for (genvar index = 0; index < 2; index++) begin : g_saturate
    logic [7:0] top;

    assign top = difference_held[index][17:10];
    assign clipped[index] = !(top == 8'h00 || top == 8'hFF);

    always_comb begin
      if (top == 8'h00 || top == 8'hFF) begin
        saturated[index] = difference_held[index][10:0];
      end else begin
        saturated[index] = {top[7], {10{~top[7]}}};
      end
    end
  end

  // valids and FFE port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adc_received <= 1'b0;
      difference_valid <= 1'b0;
      ffe_valid <= 1'b0;
      ffe_sample <= '0;
    end else begin
      adc_received <= adc_valid & ready;
      difference_valid <= adc_received;
      ffe_valid <= difference_valid;
      if (difference_valid) begin
        ffe_sample <= {saturated[1], saturated[0]};
      end
    end
  end

  // clip counter: each lane's sample that leaves on ffe_* clipped adds one,
  // in the cycle in which it is on the port; a clear restarts the count from
  // that cycle's clipped samples, and the count stops at 65,535
  logic [1:0]  clipped_held;
  logic [16:0] clip_sum;

  assign clip_sum = (clip_clear ? 17'd0 : {1'b0, clip_count})
      + 17'(clipped_held[0]) + 17'(clipped_held[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped_held <= '0;
      clip_count <= '0;
    end else begin
      clipped_held <= difference_valid ? clipped : 2'b00;
      clip_count <= clip_sum[16] ? 16'hFFFF : clip_sum[15:0];
    end
  end

endmodule
