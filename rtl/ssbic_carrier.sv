// Carrier subtraction

module ssbic_carrier (
  input  logic         clk,
  input  logic         sample_valid,
  input  logic [255:0] sample_data,
  input  logic [9:0]   level,
  output logic [319:0] raw
);

  logic [319:0] raw_next;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [10:0] difference;

    assign difference = {3'b000, sample_data[8*lane +: 8]} - {level[9], level};

    // Saturate at the top only
    // The difference of an unsigned sample and the level is never below -511.
    always_comb begin
      if (!sample_valid) begin
        raw_next[10*lane +: 10] = '0;
      end else if (!difference[10] && difference[9]) begin
        raw_next[10*lane +: 10] = 10'h1ff;
      end else begin
        raw_next[10*lane +: 10] = difference[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    raw <= raw_next;
  end

endmodule
