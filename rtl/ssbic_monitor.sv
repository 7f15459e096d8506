// Sample and square monitor

module ssbic_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [255:0] sample_data,
  input  logic [4:0]   window,
  input  logic         enable,
  input  logic         restart,
  output logic         total_valid,
  output logic [32:0]  sample_total,
  output logic [40:0]  square_total
);

  // Sums of 2^20 words of 32 samples fit 33 and 41 bits
  localparam int SAMPLE_WIDTH = 33;
  localparam int SQUARE_WIDTH = 41;

  logic [10:0] column_sample [4];
  logic [18:0] column_square [4];

  logic        counted;
  logic [19:0] window_count;
  logic [19:0] count_base;
  logic [19:0] window_mask;
  logic        first_word;
  logic        last_word;
  logic [1:0]  stage_counted;
  logic [1:0]  stage_first;
  logic [1:0]  stage_last;

  for (genvar column = 0; column < 4; column++) begin : g_column
    ssbic_monitor_column u_column (
      .clk        (clk),
      .samples    (sample_data[64*column +: 64]),
      .sample_sum (column_sample[column]),
      .square_sum (column_square[column])
    );
  end

  // Place the word in its window
  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_mask
    assign window_mask[bit_index] = window > 5'(bit_index);
  end

  assign counted = sample_valid && enable;
  assign count_base = restart ? '0 : window_count;
  assign first_word = count_base == '0;
  assign last_word = count_base == window_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (counted && last_word) begin
      window_count <= '0;
    end else if (counted) begin
      window_count <= count_base + 20'd1;
    end else begin
      window_count <= count_base;
    end
  end

  // Carry the tags beside the column stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_counted <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_counted <= {stage_counted[0], counted};
      stage_first <= {stage_first[0], counted && first_word};
      stage_last <= {stage_last[0], counted && last_word};
    end
  end

  // Accumulate in carry-save form
  // The running pair takes no carry-propagate add until its window ends, as in
  // "Using Delayed Addition Techniques to Accelerate Integer and Floating-Point
  // Calculations in Configurable Hardware", section II.C.
  logic [SAMPLE_WIDTH-1:0] sample_sum_row;
  logic [SAMPLE_WIDTH-1:0] sample_carry_row;
  logic [SQUARE_WIDTH-1:0] square_sum_row;
  logic [SQUARE_WIDTH-1:0] square_carry_row;
  logic [SAMPLE_WIDTH-1:0] sample_sum_next;
  logic [SAMPLE_WIDTH-1:0] sample_carry_next;
  logic [SQUARE_WIDTH-1:0] square_sum_next;
  logic [SQUARE_WIDTH-1:0] square_carry_next;
  logic [SAMPLE_WIDTH-1:0] sample_base [2];
  logic [SQUARE_WIDTH-1:0] square_base [2];
  logic [SAMPLE_WIDTH-1:0] sample_feed [4];
  logic [SQUARE_WIDTH-1:0] square_feed [4];
  logic [SAMPLE_WIDTH-1:0] sample_level [6];
  logic [SQUARE_WIDTH-1:0] square_level [6];

  assign sample_base[0] = stage_first[1] ? '0 : sample_sum_row;
  assign sample_base[1] = stage_first[1] ? '0 : sample_carry_row;
  assign square_base[0] = stage_first[1] ? '0 : square_sum_row;
  assign square_base[1] = stage_first[1] ? '0 : square_carry_row;

  for (genvar column = 0; column < 4; column++) begin : g_feed
    assign sample_feed[column] = stage_counted[1] ? SAMPLE_WIDTH'(column_sample[column]) : '0;
    assign square_feed[column] = stage_counted[1] ? SQUARE_WIDTH'(column_square[column]) : '0;
  end

  ssbic_carry_save #(.WIDTH(SAMPLE_WIDTH)) u_sample_level_1a (
    .a     (sample_base[0]),
    .b     (sample_base[1]),
    .c     (sample_feed[0]),
    .sum   (sample_level[0]),
    .carry (sample_level[1])
  );

  ssbic_carry_save #(.WIDTH(SAMPLE_WIDTH)) u_sample_level_1b (
    .a     (sample_feed[1]),
    .b     (sample_feed[2]),
    .c     (sample_feed[3]),
    .sum   (sample_level[2]),
    .carry (sample_level[3])
  );

  ssbic_carry_save #(.WIDTH(SAMPLE_WIDTH)) u_sample_level_2 (
    .a     (sample_level[0]),
    .b     (sample_level[1]),
    .c     (sample_level[2]),
    .sum   (sample_level[4]),
    .carry (sample_level[5])
  );

  ssbic_carry_save #(.WIDTH(SAMPLE_WIDTH)) u_sample_level_3 (
    .a     (sample_level[4]),
    .b     (sample_level[5]),
    .c     (sample_level[3]),
    .sum   (sample_sum_next),
    .carry (sample_carry_next)
  );

  ssbic_carry_save #(.WIDTH(SQUARE_WIDTH)) u_square_level_1a (
    .a     (square_base[0]),
    .b     (square_base[1]),
    .c     (square_feed[0]),
    .sum   (square_level[0]),
    .carry (square_level[1])
  );

  ssbic_carry_save #(.WIDTH(SQUARE_WIDTH)) u_square_level_1b (
    .a     (square_feed[1]),
    .b     (square_feed[2]),
    .c     (square_feed[3]),
    .sum   (square_level[2]),
    .carry (square_level[3])
  );

  ssbic_carry_save #(.WIDTH(SQUARE_WIDTH)) u_square_level_2 (
    .a     (square_level[0]),
    .b     (square_level[1]),
    .c     (square_level[2]),
    .sum   (square_level[4]),
    .carry (square_level[5])
  );

  ssbic_carry_save #(.WIDTH(SQUARE_WIDTH)) u_square_level_3 (
    .a     (square_level[4]),
    .b     (square_level[5]),
    .c     (square_level[3]),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  always_ff @(posedge clk) begin
    sample_sum_row <= sample_sum_next;
    sample_carry_row <= sample_carry_next;
    square_sum_row <= square_sum_next;
    square_carry_row <= square_carry_next;
  end

  // Resolve the pair after the last word of a window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= stage_last[1];
    end
  end

  assign sample_total = sample_sum_row + sample_carry_row;
  assign square_total = square_sum_row + square_carry_row;

endmodule
