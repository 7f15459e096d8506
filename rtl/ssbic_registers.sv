// Configuration registers and ring side of the crossings

module ssbic_registers (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        write_apply,
  input  logic [7:0]  write_start,
  input  logic [2:0]  write_last,
  input  logic [63:0] write_data,
  input  logic [7:0]  read_address,
  output logic [7:0]  read_data,
  input  logic        read_busy,
  output logic        commit_request,
  output logic [9:0]  hold_level,
  output logic [39:0] hold_gain,
  output logic [3:0]  hold_bypass,
  output logic [4:0]  hold_window,
  output logic        hold_enable,
  input  logic        commit_acknowledge,
  input  logic [31:0] commit_word,
  input  logic        commit_follow,
  input  logic        core_reset_flag,
  input  logic        core_rst_n_late,
  input  logic        snapshot_request,
  input  logic [32:0] snapshot_sum,
  input  logic [40:0] snapshot_squares,
  input  logic [7:0]  snapshot_lost,
  output logic        snapshot_acknowledge,
  output logic        snapshot_follow
);

  // Ring cycles of a ring reset before the commit request may clear: longer than the round trip
  // in which the core sees a release of this reset and its follow flag falls here
  localparam int SETTLE = 6;


  logic [9:0]  level;
  logic [39:0] gain;
  logic [3:0]  bypass;
  logic [4:0]  window;
  logic        enable;
  logic [15:2] write_hit;
  logic [7:0]  write_byte [2:15];
  logic [4:0]  window_written;
  logic        commit_write;
  logic        commit_pending;
  logic        commit_send;
  logic        acknowledge_sync;
  logic        acknowledge_previous;
  logic        commit_follow_sync;
  logic [SETTLE-1:0] settle;
  logic        commit_done;
  logic        commit_busy;
  logic [31:0] commit_word_copy;
  logic        core_reset_status;
  logic        core_rst_n_sync;
  logic        snapshot_request_sync;
  logic        snapshot_take;
  logic [32:0] monitor_sum;
  logic [40:0] monitor_squares;
  logic [7:0]  monitor_lost;
  logic [7:0]  monitor_count;
  logic        snapshot_seen;

  // Pick the frame byte for each writable address
  for (genvar address = 2; address < 16; address++) begin : g_write
    logic [7:0] distance;

    assign distance = 8'(address) - write_start;
    assign write_hit[address] = write_apply && distance <= {5'b00000, write_last};
    assign write_byte[address] = write_data[8*distance[2:0] +: 8];
  end

  // Clamp the window to 7 to 20
  always_comb begin
    if (write_byte[13] < 8'd7) begin
      window_written = 5'd7;
    end else if (write_byte[13] > 8'd20) begin
      window_written = 5'd20;
    end else begin
      window_written = write_byte[13][4:0];
    end
  end

  // Programmer registers
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      level <= '0;
      gain <= {4{10'd40}};
      bypass <= '0;
      window <= 5'd10;
      enable <= 1'b0;
    end else begin
      if (write_hit[2]) begin
        level[7:0] <= write_byte[2];
      end
      if (write_hit[3]) begin
        level[9:8] <= write_byte[3][1:0];
      end
      for (int row = 0; row < 4; row++) begin
        if (write_hit[4+2*row]) begin
          gain[10*row +: 8] <= write_byte[4+2*row];
        end
        if (write_hit[5+2*row]) begin
          gain[10*row+8 +: 2] <= write_byte[5+2*row][1:0];
        end
      end
      if (write_hit[12]) begin
        bypass <= write_byte[12][3:0];
      end
      if (write_hit[13]) begin
        window <= window_written;
      end
      if (write_hit[14]) begin
        enable <= write_byte[14][0];
      end
    end
  end

  assign commit_write = write_hit[15];

  // Commit request
  // A commit written while one is in transfer waits here, and later ones merge
  // into it. It is sent in the cycle after its frame, so it sees the whole frame.
  ssbic_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (commit_acknowledge),
    .q   (acknowledge_sync)
  );

  ssbic_sync u_commit_follow_sync (
    .clk (ring_clk),
    .d   (commit_follow),
    .q   (commit_follow_sync)
  );

  // A queued commit is sent once the last acknowledge has been taken
  assign commit_send = commit_pending && commit_request == acknowledge_previous;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending && !commit_send) || commit_write;
    end
  end

  // Time in reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      settle <= {settle[SETTLE-2:0], 1'b1};
    end else begin
      settle <= '0;
    end
  end

  // Request toggle
  // It changes only on a send, and clears only in a ring reset that has lasted SETTLE cycles
  // while the core follows it (a joint reset), which gives it a known value at power-up. A
  // reset of either side alone leaves it, so it never fires, loses or repeats a transfer.
  always_ff @(posedge ring_clk) begin
    if (!rst_n && settle[SETTLE-1] && commit_follow_sync) begin
      commit_request <= 1'b0;
    end else if (commit_send) begin
      commit_request <= ~commit_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (commit_send) begin
      hold_level <= level;
      hold_gain <= gain;
      hold_bypass <= bypass;
      hold_window <= window;
      hold_enable <= enable;
    end
  end

  // Copy the first word when the core acknowledges
  // A read frame for this node defers the copy, and with it the end of COMMIT_BUSY, until
  // its last byte, so that it reads COMMIT_WORD whole. An acknowledge that the core loads
  // while it follows a joint reset drops a transfer and copies nothing.
  always_ff @(posedge ring_clk) begin
    if (commit_follow_sync || !read_busy) begin
      acknowledge_previous <= acknowledge_sync;
    end
  end

  assign commit_done = !commit_follow_sync && !read_busy && acknowledge_sync != acknowledge_previous;
  assign commit_busy = commit_pending || commit_request != acknowledge_previous;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_word_copy <= '0;
    end else if (commit_done) begin
      commit_word_copy <= commit_word;
    end
  end

  ssbic_sync u_core_reset_flag_sync (
    .clk (ring_clk),
    .d   (core_reset_flag),
    .q   (core_reset_status)
  );

  // Snapshot receiver
  ssbic_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n_late),
    .q   (core_rst_n_sync)
  );

  // Follow the request through a joint reset
  // From the first edge at which the ring side is in reset and sees the core in reset, until it
  // sees the core out of reset, the acknowledge loads the synchronized request, so nothing in
  // transfer is taken. A ring reset alone leaves it, so a snapshot on its way is taken later.
  always_ff @(posedge ring_clk) begin
    if (!rst_n && !core_rst_n_sync) begin
      snapshot_follow <= 1'b1;
    end else if (core_rst_n_sync) begin
      snapshot_follow <= 1'b0;
    end
  end

  ssbic_sync u_snapshot_request_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  assign snapshot_take = rst_n && !snapshot_follow && !read_busy
      && snapshot_request_sync != snapshot_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (snapshot_follow) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= ~snapshot_acknowledge;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      monitor_sum <= '0;
      monitor_squares <= '0;
      monitor_lost <= '0;
      monitor_count <= '0;
      snapshot_seen <= 1'b0;
    end else if (snapshot_take) begin
      monitor_sum <= snapshot_sum;
      monitor_squares <= snapshot_squares;
      monitor_lost <= snapshot_lost;
      monitor_count <= monitor_count + 8'd1;
      snapshot_seen <= 1'b1;
    end
  end

  // Register map
  always_comb begin
    case (read_address)
      8'h00: read_data = 8'h5c;
      8'h01: read_data = {5'b00000, snapshot_seen, core_reset_status, commit_busy};
      8'h02: read_data = level[7:0];
      8'h03: read_data = {6'b000000, level[9:8]};
      8'h04: read_data = gain[7:0];
      8'h05: read_data = {6'b000000, gain[9:8]};
      8'h06: read_data = gain[17:10];
      8'h07: read_data = {6'b000000, gain[19:18]};
      8'h08: read_data = gain[27:20];
      8'h09: read_data = {6'b000000, gain[29:28]};
      8'h0a: read_data = gain[37:30];
      8'h0b: read_data = {6'b000000, gain[39:38]};
      8'h0c: read_data = {4'b0000, bypass};
      8'h0d: read_data = {3'b000, window};
      8'h0e: read_data = {7'b0000000, enable};
      8'h10: read_data = commit_word_copy[7:0];
      8'h11: read_data = commit_word_copy[15:8];
      8'h12: read_data = commit_word_copy[23:16];
      8'h13: read_data = commit_word_copy[31:24];
      8'h14: read_data = monitor_sum[7:0];
      8'h15: read_data = monitor_sum[15:8];
      8'h16: read_data = monitor_sum[23:16];
      8'h17: read_data = monitor_sum[31:24];
      8'h18: read_data = {7'b0000000, monitor_sum[32]};
      8'h19: read_data = monitor_squares[7:0];
      8'h1a: read_data = monitor_squares[15:8];
      8'h1b: read_data = monitor_squares[23:16];
      8'h1c: read_data = monitor_squares[31:24];
      8'h1d: read_data = monitor_squares[39:32];
      8'h1e: read_data = {7'b0000000, monitor_squares[40]};
      8'h1f: read_data = monitor_count;
      8'h20: read_data = monitor_lost;
      8'h21: read_data = 8'h02;
      default: read_data = 8'h00;
    endcase
  end

endmodule
