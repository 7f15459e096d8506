// Sample input register

module ssbic_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         sample_valid,
  output logic [255:0] sample_data
);

  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

  // Take no word while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

endmodule
