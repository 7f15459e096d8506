// Reset synchronizer

module ssbic_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n <= first_stage;
    end
  end

endmodule
