// Snapshot sender

module ssbic_snapshot_sync #(
  // Cycles of a core reset before the request may clear: longer than the round trip in which the
  // ring side sees a release of this reset and the follow flag falls here (4 ring_clk + 4 clk)
  parameter int SETTLE = 72
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_follow,
  input  logic        commit_applied,
  input  logic        total_valid,
  input  logic [32:0] sample_total,
  input  logic [40:0] square_total,
  input  logic        snapshot_acknowledge,
  output logic        snapshot_request,
  output logic [32:0] snapshot_sum,
  output logic [40:0] snapshot_squares,
  output logic [7:0]  snapshot_lost
);

  logic              acknowledge_sync;
  logic              follow_sync;
  logic [SETTLE-1:0] settle;
  logic              held;
  logic              send;
  logic              lose;
  logic [7:0]        lost_count;

  ssbic_sync u_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_sync)
  );

  ssbic_sync u_follow_sync (
    .clk (clk),
    .d   (snapshot_follow),
    .q   (follow_sync)
  );

  // Time in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= {settle[SETTLE-2:0], 1'b1};
    end else begin
      settle <= '0;
    end
  end

  // Hold a snapshot until the ring side has taken it
  assign held = snapshot_request != acknowledge_sync;
  assign send = total_valid && !held;
  assign lose = total_valid && held;

  // Request toggle
  // It changes only on a send, and clears only in a core reset that has lasted SETTLE cycles
  // while the ring side follows it (a joint reset), which gives it a known value at power-up.
  // A reset of either side alone leaves it, so it never fires, loses or repeats a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n && settle[SETTLE-1] && follow_sync) begin
      snapshot_request <= 1'b0;
    end else if (send) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      snapshot_sum <= sample_total;
      snapshot_squares <= square_total;
      snapshot_lost <= lost_count;
    end
  end

  // Count lost windows up to 255
  // The count restarts on the clock edge at which the core applies a commit, with the monitor
  // settings; a window lost in that cycle is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || commit_applied) begin
      lost_count <= '0;
    end else if (lose && lost_count != 8'hff) begin
      lost_count <= lost_count + 8'd1;
    end
  end

endmodule
