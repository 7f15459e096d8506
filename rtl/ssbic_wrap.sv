// History wrap register

module ssbic_wrap (
  input  logic        clk,
  input  logic [69:0] real_in,
  input  logic [19:0] sum_in,
  output logic [69:0] real_out,
  output logic [19:0] sum_out
);

  always_ff @(posedge clk) begin
    real_out <= real_in;
    sum_out <= sum_in;
  end

endmodule
