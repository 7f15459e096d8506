// Commit receiver and core settings

module ssbic_commit_sync #(
  parameter int ITERATIONS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n_late,
  input  logic                     commit_request,
  input  logic [9:0]               hold_level,
  input  logic [39:0]              hold_gain,
  input  logic [3:0]               hold_bypass,
  input  logic [4:0]               hold_window,
  input  logic                     hold_enable,
  output logic                     commit_acknowledge,
  output logic                     commit_follow,
  output logic [31:0]              commit_word,
  output logic                     core_reset_flag,
  output logic [9:0]               level,
  output logic [10*ITERATIONS-1:0] staged_gain,
  output logic [ITERATIONS-1:0]    staged_bypass,
  output logic [4:0]               monitor_window,
  output logic                     monitor_enable,
  output logic                     monitor_restart,
  output logic                     commit_applied,
  output logic                     travel_active,
  output logic [5:0]               travel_count
);

  // The last row takes word N this many cycles after the carrier subtraction
  localparam logic [5:0] LAST_ARRIVAL = 6'(14 * (ITERATIONS - 1));

  logic        request_sync;
  logic        ring_rst_n_sync;
  logic        pending;
  logic        apply;
  logic        finish;
  logic [31:0] next_word;

  ssbic_sync u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_sync)
  );

  ssbic_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n_late),
    .q   (ring_rst_n_sync)
  );

  // Follow the request through a joint reset
  // From the first edge at which the core is in reset and sees the ring side in reset, until it
  // sees the ring side out of reset, the acknowledge loads the synchronized request. A commit in
  // transfer is then dropped, and one that nobody sent cannot fire. The ring side clears its
  // request only while this flag reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n && !ring_rst_n_sync) begin
      commit_follow <= 1'b1;
    end else if (ring_rst_n_sync) begin
      commit_follow <= 1'b0;
    end
  end

  // Apply a new request once the last one has reached every row
  assign pending = request_sync != commit_acknowledge;
  assign apply = rst_n && !commit_follow && pending && !travel_active;
  assign finish = rst_n && travel_active && travel_count == LAST_ARRIVAL;

  // The lost-window count restarts with each applied commit
  assign commit_applied = apply;

  // Acknowledge when the settings have reached the last row
  // A core reset alone leaves it, so a cut commit is applied again.
  always_ff @(posedge clk) begin
    if (commit_follow) begin
      commit_acknowledge <= request_sync;
    end else if (finish) begin
      commit_acknowledge <= ~commit_acknowledge;
    end
  end

  // Count words from word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= next_word + 32'd1;
    end
  end

  // Record the first word of the new settings
  always_ff @(posedge clk) begin
    if (apply) begin
      commit_word <= next_word;
    end
  end

  // Load the settings from the holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      staged_gain <= {ITERATIONS{10'd40}};
      staged_bypass <= '0;
      monitor_window <= 5'd10;
      monitor_enable <= 1'b0;
    end else if (apply) begin
      level <= hold_level;
      staged_gain <= hold_gain[10*ITERATIONS-1:0];
      staged_bypass <= hold_bypass[ITERATIONS-1:0];
      monitor_window <= hold_window;
      monitor_enable <= hold_enable;
    end
  end

  // Restart the window when its length or enable changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor_restart <= 1'b0;
    end else begin
      monitor_restart <= apply && (hold_window != monitor_window || hold_enable != monitor_enable);
    end
  end

  // Time the settings on their way up the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      travel_active <= 1'b0;
      travel_count <= '0;
    end else if (apply) begin
      travel_active <= 1'b1;
      travel_count <= '0;
    end else if (finish) begin
      travel_active <= 1'b0;
    end else if (travel_active) begin
      travel_count <= travel_count + 6'd1;
    end
  end

  // Flag a core reset until the next commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (apply) begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
