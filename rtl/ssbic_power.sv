// Power sum

module ssbic_power (
  input  logic            clk_sum,
  input  logic [7:0][9:0] real_part,
  input  logic [7:0][9:0] imaginary,
  output logic [7:0][8:0] power
);

  // Sign corrections of both squares and a rounding bias of 32
  // The sum of two squares is never negative, so the bias needs no sign.
  localparam logic [19:0] BIAS = 20'(32 + 2 * ((1 << 10) - (1 << 19)));

  // Fold the partial products of a signed square
  // Row i holds x_i at bit 2i and x_i x_j (j > i) at bit i + j + 1, so each cross product
  // appears once at twice its weight and x_i x_i is x_i. The products with the sign bit x_9
  // count negative and are inverted into the constant.
  function automatic logic [9:0][19:0] square_rows(input logic [9:0] x);
    logic [9:0][19:0] rows;
    rows = '0;
    for (int i = 0; i < 10; i++) begin
      rows[i][2*i] = x[i];
      for (int j = i + 1; j < 9; j++) begin
        rows[i][i+j+1] = x[i] & x[j];
      end
      if (i < 9) begin
        rows[i][i+10] = ~(x[i] & x[9]);
      end
    end
    return rows;
  endfunction

  logic [7:0][13:0] square_sum;
  logic [7:0][13:0] square_carry;
  logic [7:0]       square_low_carry;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [9:0][19:0]  real_rows;
    logic [9:0][19:0]  imaginary_rows;
    logic [12:0][19:0] rows;
    logic [19:0]       sum;
    logic [19:0]       carry;
    logic [6:0]        low;

    assign real_rows = square_rows(real_part[lane]);
    assign imaginary_rows = square_rows(imaginary[lane]);

    // Pack both squares into one array of twelve rows
    // Row i ends at bit i + 10 and row i + 6 starts at bit 2i + 12, so they share a word. Both
    // squares go into one tree, where their correlated products stay visible to synthesis
    // ("Improving XOR-Dominated Circuits by Exploiting Dependencies between Operands", Section 1).
    for (genvar a = 0; a < 4; a++) begin : g_pack
      assign rows[a] = real_rows[a] | real_rows[a+6];
      assign rows[a+6] = imaginary_rows[a] | imaginary_rows[a+6];
    end
    assign rows[4] = real_rows[4];
    assign rows[5] = real_rows[5];
    assign rows[10] = imaginary_rows[4];
    assign rows[11] = imaginary_rows[5];
    assign rows[12] = BIAS;

    ssbic_compressor #(
      .ROWS  (13),
      .WIDTH (20)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    // Resolve the bits below the rounding point to their carry
    assign low = {1'b0, sum[5:0]} + {1'b0, carry[5:0]};

    always_ff @(posedge clk_sum) begin
      square_sum[lane] <= sum[19:6];
      square_carry[lane] <= carry[19:6];
      square_low_carry[lane] <= low[6];
    end
  end

  // Add, then saturate to 511
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    logic [13:0] rounded;

    assign rounded = square_sum[lane] + square_carry[lane] + 14'(square_low_carry[lane]);
    assign power[lane] = (rounded[13:9] != 5'b0) ? 9'h1ff : rounded[8:0];
  end

endmodule
