// Snapshot sender

module ssbic_snapshot_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        joint_reset,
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

  logic       acknowledge_sync;
  logic       held;
  logic       send;
  logic       lose;
  logic [7:0] lost_count;

  ssbic_sync u_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_sync)
  );

  // Hold a snapshot until the ring side has taken it
  assign held = snapshot_request != acknowledge_sync;
  assign send = total_valid && !held;
  assign lose = total_valid && held;

  // Clear the request only under a joint reset, so a core reset alone keeps a transfer
  always_ff @(posedge clk) begin
    if (joint_reset) begin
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
  // Metal revision 1: the count restarts on the clock edge at which the core applies a commit,
  // with the monitor settings; a window lost in that cycle is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || commit_applied) begin
      lost_count <= '0;
    end else if (lose && lost_count != 8'hff) begin
      lost_count <= lost_count + 8'd1;
    end
  end

endmodule
