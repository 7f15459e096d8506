// Output register and valid delay

module ssbic_output #(
  parameter int ITERATIONS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [319:0] return_data,
  output logic         out_valid,
  output logic [319:0] out_data
);

  // Input register to output register
  localparam int DELAY = 2 + 15 * ITERATIONS;

  logic [DELAY-1:0] valid_delay;

  always_ff @(posedge clk) begin
    out_data <= return_data;
  end

  // Delay the valid flag to meet its word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], sample_valid};
    end
  end

  assign out_valid = valid_delay[DELAY-1];

endmodule
