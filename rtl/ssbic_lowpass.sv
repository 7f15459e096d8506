// Low-pass filter

module ssbic_lowpass (
  input  logic             clk_sum,
  input  logic [11:0][8:0] window,
  output logic [7:0][8:0]  estimate
);

  // Taps as sums of powers of two
  //   c0 = 176 = 128 + 32 + 16
  //   c1 = 128
  //   c2 = 40 = 32 + 8
  // The power sums and taps are never negative, so the rows need no sign bits and the sum
  // rounds with a plain bias of 256. The largest sum, 512 * 511, then rounds to 511, so the
  // estimate needs no saturation.
  localparam logic [17:0] BIAS = 18'(256);

  logic [7:0][8:0] filter_sum;
  logic [7:0][8:0] filter_carry;
  logic [7:0]      filter_low_carry;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [8:0]       before_two;
    logic [8:0]       before_one;
    logic [8:0]       centre;
    logic [8:0]       after_one;
    logic [8:0]       after_two;
    logic [9:0][17:0] rows;
    logic [17:0]      sum;
    logic [17:0]      carry;
    logic [9:0]       low;

    assign before_two = window[lane];
    assign before_one = window[lane+1];
    assign centre = window[lane+2];
    assign after_one = window[lane+3];
    assign after_two = window[lane+4];

    // Shift the samples by the tap digits
    assign rows[0] = {2'b0, centre, 7'b0};
    assign rows[1] = {4'b0, centre, 5'b0};
    assign rows[2] = {5'b0, centre, 4'b0};
    assign rows[3] = {2'b0, before_one, 7'b0};
    assign rows[4] = {2'b0, after_one, 7'b0};
    assign rows[5] = {4'b0, before_two, 5'b0};
    assign rows[6] = {6'b0, before_two, 3'b0};
    assign rows[7] = {4'b0, after_two, 5'b0};
    assign rows[8] = {6'b0, after_two, 3'b0};
    assign rows[9] = BIAS;

    ssbic_compressor #(
      .ROWS  (10),
      .WIDTH (18)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Resolve the bits below the rounding point to their carry
    assign low = {1'b0, sum[8:0]} + {1'b0, carry[8:0]};

    always_ff @(posedge clk_sum) begin
      filter_sum[lane] <= sum[17:9];
      filter_carry[lane] <= carry[17:9];
      filter_low_carry[lane] <= low[9];
    end
  end

  // Add the rounded sum
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    assign estimate[lane] = filter_sum[lane] + filter_carry[lane] + 9'(filter_low_carry[lane]);
  end

endmodule
