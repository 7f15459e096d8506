// Carry-save compressor tree

module ssbic_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after some levels of 3:2 counters
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels down to two rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Rows are kept as words, and the bits that are zero or constant in a row leave half adders or
  // wires after synthesis. The tree holds all products of one sum, and its two outputs are
  // registered and added in the next stage, as the pseudo-sum of "Using Delayed Addition
  // Techniques to Accelerate Integer and Floating-Point Calculations in Configurable Hardware",
  // Section II.B.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;

    wire [WIDTH-1:0] level_in [COUNT];
    wire [WIDTH-1:0] level_out [rows_after(level + 1)];

    // Take the rows of the level below
    for (genvar r = 0; r < COUNT; r++) begin : g_input
      if (level == 0) begin : g_first
        assign level_in[r] = rows[r];
      end else begin : g_next
        assign level_in[r] = g_level[level-1].level_out[r];
      end
    end

    // Reduce each triple of rows to a sum and a carry row
    for (genvar t = 0; t < TRIPLES; t++) begin : g_counter
      wire [WIDTH-1:0] a;
      wire [WIDTH-1:0] b;
      wire [WIDTH-1:0] c;
      wire [WIDTH-1:0] majority;
      assign a = level_in[3*t];
      assign b = level_in[3*t+1];
      assign c = level_in[3*t+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_out[2*t] = a ^ b ^ c;
      assign level_out[2*t+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // Pass the rows left over to the next level
    for (genvar r = 3 * TRIPLES; r < COUNT; r++) begin : g_pass
      assign level_out[r-TRIPLES] = level_in[r];
    end
  end

  if (LEVELS == 0) begin : g_short
    assign sum = rows[0];
    if (ROWS > 1) begin : g_carry
      assign carry = rows[1];
    end else begin : g_no_carry
      assign carry = '0;
    end
  end else begin : g_last
    assign sum = g_level[LEVELS-1].level_out[0];
    assign carry = g_level[LEVELS-1].level_out[1];
  end

endmodule
