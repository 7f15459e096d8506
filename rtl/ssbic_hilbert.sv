// Hilbert filter

module ssbic_hilbert (
  input  logic             clk_sum,
  input  logic [21:0][9:0] window,
  output logic [7:0][9:0]  imaginary
);

  // Taps as signed digits
  //   h1 = 315 = 256 + 64 - 4 - 1
  //   h3 = 78 = 64 + 16 - 2
  //   h5 = 24 = 16 + 8
  //   h7 = 5 = 4 + 1
  // Every row carries an inverted sign bit, so the sign corrections of all eleven rows, the +1 of
  // the three negated rows and a rounding bias of 255 make one constant.
  localparam int ROW_WEIGHTS = 256 + 64 + 4 + 1 + 64 + 16 + 2 + 16 + 8 + 4 + 1;
  localparam int NEGATED_ONES = 4 + 1 + 2;
  localparam logic [19:0] BIAS = 20'(255 + NEGATED_ONES - (ROW_WEIGHTS << 10));

  logic [7:0][10:0] filter_sum;
  logic [7:0][10:0] filter_carry;
  logic [7:0][1:0]  filter_low_carry;
  logic [7:0][1:0]  filter_low_ones;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0][10:0]  difference;
    logic [11:0][19:0] rows;
    logic [19:0]       sum;
    logic [19:0]       carry;
    logic [5:0]        low_bottom;
    logic [4:0]        low_top;

    // Subtract the antisymmetric pairs before the taps
    for (genvar k = 0; k < 4; k++) begin : g_pair
      logic [9:0] early;
      logic [9:0] late;
      assign early = window[lane+7-(2*k+1)];
      assign late = window[lane+7+(2*k+1)];
      assign difference[k] = {early[9], early} - {late[9], late};
    end

    // Shift the differences by the tap digits
    assign rows[0] = {1'b0, ~difference[0][10], difference[0][9:0], 8'b0};
    assign rows[1] = {3'b0, ~difference[0][10], difference[0][9:0], 6'b0};
    assign rows[2] = {7'b0, difference[0][10], ~difference[0][9:0], 2'b0};
    assign rows[3] = {9'b0, difference[0][10], ~difference[0][9:0]};
    assign rows[4] = {3'b0, ~difference[1][10], difference[1][9:0], 6'b0};
    assign rows[5] = {5'b0, ~difference[1][10], difference[1][9:0], 4'b0};
    assign rows[6] = {8'b0, difference[1][10], ~difference[1][9:0], 1'b0};
    assign rows[7] = {5'b0, ~difference[2][10], difference[2][9:0], 4'b0};
    assign rows[8] = {6'b0, ~difference[2][10], difference[2][9:0], 3'b0};
    assign rows[9] = {7'b0, ~difference[3][10], difference[3][9:0], 2'b0};
    assign rows[10] = {9'b0, ~difference[3][10], difference[3][9:0]};
    assign rows[11] = BIAS;

    ssbic_compressor #(
      .ROWS  (12),
      .WIDTH (20)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Resolve the bits below the rounding point in two groups
    // Their carry and whether they are all ones are enough to round. Two words add up to all
    // ones only where every bit propagates, so that test needs no carries. The groups are
    // joined in the next stage, which has time to spare.
    assign low_bottom = {1'b0, sum[4:0]} + {1'b0, carry[4:0]};
    assign low_top = {1'b0, sum[8:5]} + {1'b0, carry[8:5]};

    always_ff @(posedge clk_sum) begin
      filter_sum[lane] <= sum[19:9];
      filter_carry[lane] <= carry[19:9];
      filter_low_carry[lane][0] <= low_bottom[5];
      filter_low_carry[lane][1] <= low_top[4];
      filter_low_ones[lane][0] <= &(sum[4:0] ^ carry[4:0]);
      filter_low_ones[lane][1] <= &(sum[8:5] ^ carry[8:5]);
    end
  end

  // Add, round ties away from zero, then saturate to 10 bits
  // The bias of 255 already rounds a negative sum. A sum that is not negative and whose low bits
  // are all ones after the bias is a tie or above, so it takes one more.
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    logic        low_carry;
    logic        low_ones;
    logic [10:0] biased;
    logic        increment;
    logic [11:0] rounded;

    assign low_carry = filter_low_carry[lane][1] | (filter_low_ones[lane][1] & filter_low_carry[lane][0]);
    assign low_ones = &filter_low_ones[lane];
    assign biased = filter_sum[lane] + filter_carry[lane] + 11'(low_carry);
    assign increment = ~biased[10] & low_ones;
    assign rounded = {biased[10], biased} + 12'(increment);

    always_comb begin
      if (!rounded[11] && rounded[10:9] != 2'b00) begin
        imaginary[lane] = 10'h1ff;
      end else if (rounded[11] && rounded[10:9] != 2'b11) begin
        imaginary[lane] = 10'h200;
      end else begin
        imaginary[lane] = rounded[9:0];
      end
    end
  end

endmodule
