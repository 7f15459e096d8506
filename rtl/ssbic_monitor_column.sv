// Monitor column sums

module ssbic_monitor_column (
  input  logic        clk,
  input  logic [63:0] samples,
  output logic [10:0] sample_sum,
  output logic [18:0] square_sum
);

  logic [9:0]  sample [8];
  logic [15:0] square [8];
  logic [15:0] square_stage [8];
  logic [9:0]  sample_half [2];

  logic [18:0] column_square;

  always_comb begin
    column_square = '0;
    for (int lane = 0; lane < 8; lane++) begin
      column_square = column_square + {3'b000, square_stage[lane]};
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign sample[lane] = {2'b00, samples[8*lane +: 8]};
    assign square[lane] = samples[8*lane +: 8] * samples[8*lane +: 8];
  end

  // Square each sample and sum the samples in halves
  always_ff @(posedge clk) begin
    square_stage <= square;
    sample_half[0] <= sample[0] + sample[1] + sample[2] + sample[3];
    sample_half[1] <= sample[4] + sample[5] + sample[6] + sample[7];
  end

  // Sum the column
  always_ff @(posedge clk) begin
    square_sum <= column_square;
    sample_sum <= {1'b0, sample_half[0]} + {1'b0, sample_half[1]};
  end

endmodule
