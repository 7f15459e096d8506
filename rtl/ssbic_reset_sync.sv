// Reset synchronizer

module ssbic_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n,
  output logic rst_n_late
);

  logic first_stage;

  // Sample the reset on the clock
  // Every register that the reset reaches clears synchronously, so assertion through the two
  // stages costs nothing, and plain flops take scan like any other.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    rst_n <= first_stage;
  end

  // Copy for the other domain
  // It releases one cycle after rst_n, so the other side sees this side's last reset cycle
  // before its release.
  always_ff @(posedge clk) begin
    rst_n_late <= rst_n;
  end

endmodule
