// Gain multiply

module ssbic_gain (
  input  logic            clk_product,
  input  logic [9:0]      gain,
  input  logic [7:0][9:0] clean,
  output logic [7:0][9:0] real_part
);

  // Rounding bias of 63, with the +1 of a positive product added per lane, and the sign
  // corrections of the five Booth rows
  localparam logic [19:0] BIAS = 20'(63 - (1 << 10) - (1 << 12) - (1 << 14) - (1 << 16) - (1 << 18));

  // Recode the gain in radix 4
  // The gain changes only with a commit, so the recoded digits are quiet and the partial
  // products switch with the data alone.
  logic [4:0] digit_one;
  logic [4:0] digit_two;
  logic [4:0] digit_negative;

  for (genvar k = 0; k < 5; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    assign high = gain[2*k+1];
    assign middle = gain[2*k];
    if (k == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = gain[2*k-1];
    end
    assign digit_one[k] = middle ^ low;
    assign digit_two[k] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[k] = high;
  end

  logic [7:0][12:0] product_sum;
  logic [7:0][12:0] product_carry;
  logic [7:0]       product_low_carry;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [4:0][10:0] partial;
    logic [5:0][19:0] rows;
    logic [19:0]      sum;
    logic [19:0]      carry;
    logic [7:0]       low;
    logic             positive;

    // Form the Booth partial products
    for (genvar k = 0; k < 5; k++) begin : g_partial
      logic [10:0] multiple;
      assign multiple = digit_one[k] ? {clean[lane][9], clean[lane]} : digit_two[k] ? {clean[lane], 1'b0} : '0;
      assign partial[k] = multiple ^ {11{digit_negative[k]}};
    end

    // Place the rows with inverted sign bits
    // The +1 of each negated row sits in a free low bit of the next row, and the rounding +1 of a
    // positive product in row 2. A zero product rounds to zero with either bias.
    assign positive = ~(clean[lane][9] ^ gain[9]);
    assign rows[0] = {9'b0, ~partial[0][10], partial[0][9:0]};
    assign rows[1] = {7'b0, ~partial[1][10], partial[1][9:0], 1'b0, digit_negative[0]};
    assign rows[2] = {5'b0, ~partial[2][10], partial[2][9:0], 1'b0, digit_negative[1], 1'b0, positive};
    assign rows[3] = {3'b0, ~partial[3][10], partial[3][9:0], 1'b0, digit_negative[2], 4'b0};
    assign rows[4] = {1'b0, ~partial[4][10], partial[4][9:0], 1'b0, digit_negative[3], 6'b0};
    assign rows[5] = BIAS | {11'b0, digit_negative[4], 8'b0};

    ssbic_compressor #(
      .ROWS  (6),
      .WIDTH (20)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Resolve the bits below the rounding point to their carry
    assign low = {1'b0, sum[6:0]} + {1'b0, carry[6:0]};

    always_ff @(posedge clk_product) begin
      product_sum[lane] <= sum[19:7];
      product_carry[lane] <= carry[19:7];
      product_low_carry[lane] <= low[7];
    end
  end

  // Add, then saturate to 10 bits
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    logic [12:0] rounded;

    assign rounded = product_sum[lane] + product_carry[lane] + 13'(product_low_carry[lane]);

    always_comb begin
      if (!rounded[12] && rounded[11:9] != 3'b000) begin
        real_part[lane] = 10'h1ff;
      end else if (rounded[12] && rounded[11:9] != 3'b111) begin
        real_part[lane] = 10'h200;
      end else begin
        real_part[lane] = rounded[9:0];
      end
    end
  end

endmodule
