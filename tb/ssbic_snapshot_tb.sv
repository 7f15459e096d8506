// Snapshot sender testbench

`timescale 1ns/1ps

module ssbic_snapshot_tb;

  localparam int MAX_PRINTS = 25;
  localparam int SETTLE = 72;
  localparam int POWER_UP_CYCLES = 100;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        snapshot_follow = 1'b0;
  logic        commit_applied = 1'b0;
  logic        total_valid = 1'b0;
  logic [32:0] sample_total = '0;
  logic [40:0] square_total = '0;
  logic        snapshot_acknowledge = 1'b0;
  logic        snapshot_request;
  logic [32:0] snapshot_sum;
  logic [40:0] snapshot_squares;
  logic [7:0]  snapshot_lost;

  ssbic_snapshot_sync dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .snapshot_follow      (snapshot_follow),
    .commit_applied       (commit_applied),
    .total_valid          (total_valid),
    .sample_total         (sample_total),
    .square_total         (square_total),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_sum         (snapshot_sum),
    .snapshot_squares     (snapshot_squares),
    .snapshot_lost        (snapshot_lost)
  );

  // Run options
  string test_name = "snapshot";
  int seed = 1;
  int cycles = 30000;
  real period_ns = 0.709;

  int errors = 0;
  int prints = 0;
  int edge_count = 0;

  // Random numbers
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (prints < MAX_PRINTS) begin
      prints++;
      $display("[%t] ERROR %s: %s", $time, test_name, text);
    end
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0111);
    if (random_state == 0) random_state = 1;
  end

  initial begin
    #0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Cycle model

  bit          model_request;
  bit          model_request_known = 0;
  bit [1:0]    model_acknowledge;
  int          model_lost = 0;
  bit [32:0]   model_sum;
  bit [40:0]   model_squares;
  bit [7:0]    model_snapshot_lost;
  bit          model_data_known = 0;
  int          model_settle = 0;
  bit [1:0]    model_follow = 2'b00;
  bit          model_send = 0;
  bit          model_clear = 0;
  logic        seen_request = 1'bx;
  bit          seen_known = 0;

  // Inputs as the DUT sampled them at the last edge
  bit          applied_rst_n;
  bit          applied_follow;
  bit          applied_commit;
  bit          applied_valid;
  bit [32:0]   applied_sum;
  bit [40:0]   applied_squares;
  bit          applied_acknowledge;

  // Case counts
  int windows = 0;
  int sends = 0;
  int losses = 0;
  int takes = 0;
  int commits = 0;
  int commit_with_send = 0;
  int commit_with_loss = 0;
  int commit_at_saturation = 0;
  int saturated_losses = 0;
  int saturated_sends = 0;
  int core_resets_counting = 0;
  int joint_resets = 0;
  int highest_lost = 0;
  int clears_from_one = 0;
  int joint_kept = 0;
  int alone_kept = 0;
  int toggle_changes = 0;
  bit reset_followed = 0;
  bit request_at_reset = 0;
  int reset_length = 0;

  function automatic void model_edge();
    bit held;
    bit send;
    bit lose;
    bit clear;
    held = model_request != model_acknowledge[1];
    send = applied_valid && !held;
    lose = applied_valid && held;

    // The request clears in a core reset of SETTLE edges while the synchronized follow flag is set
    clear = !applied_rst_n && model_settle >= SETTLE && model_follow[1];
    model_send = send && model_request_known;
    model_clear = clear;

    // Count the cases of interest
    if (applied_valid) windows++;
    if (send && model_request_known) sends++;
    if (lose) losses++;
    if (applied_commit && applied_rst_n) begin
      commits++;
      if (send) commit_with_send++;
      if (lose) commit_with_loss++;
      if (model_lost == 255) commit_at_saturation++;
    end
    if (lose && model_lost == 255 && applied_rst_n && !applied_commit) saturated_losses++;
    if (send && model_lost == 255) saturated_sends++;
    if (!applied_rst_n && !reset_followed && model_lost > 0) core_resets_counting++;
    if (clear && model_request_known && model_request) clears_from_one++;

    // Snapshot registers
    if (send && model_request_known) begin
      model_sum = applied_sum;
      model_squares = applied_squares;
      model_snapshot_lost = 8'(model_lost);
      model_data_known = 1;
    end

    // Request toggle, cleared only by a joint reset that lasts
    if (clear) begin
      model_request = 0;
      model_request_known = 1;
    end else if (send) begin
      model_request = !model_request;
    end

    // Resets that keep the request
    if (!applied_rst_n) begin
      if (reset_length == 0) begin
        reset_followed = 0;
        request_at_reset = model_request_known && model_request;
      end
      reset_length++;
      if (applied_follow) reset_followed = 1;
    end else if (reset_length > 0) begin
      if (request_at_reset && model_request_known && model_request) begin
        if (reset_followed) joint_kept++;
        else if (reset_length >= SETTLE) alone_kept++;
      end
      reset_length = 0;
    end
    model_settle = applied_rst_n ? 0 : model_settle + 1;
    model_follow = {model_follow[0], applied_follow};

    // Lost windows since the core reset or the last applied commit
    if (!applied_rst_n || applied_commit) model_lost = 0;
    else if (lose && model_lost != 255) model_lost++;
    if (model_lost > highest_lost) highest_lost = model_lost;

    model_acknowledge = {model_acknowledge[0], applied_acknowledge};
  endfunction

  function automatic void check_outputs();
    // The request changes only on a send and on the clear
    if (seen_known && snapshot_request !== seen_request) begin
      toggle_changes++;
      if (!model_send && !(model_clear && snapshot_request === 1'b0))
        fail($sformatf("edge %0d: snapshot_request changed to %b with no send and no clear", edge_count,
                       snapshot_request));
    end
    seen_request = snapshot_request;
    seen_known = model_request_known;

    if (!model_request_known || edge_count < 3) return;
    if (snapshot_request !== model_request)
      fail($sformatf("edge %0d: snapshot_request %b, expected %b", edge_count, snapshot_request, model_request));
    if (!model_data_known) return;
    if (snapshot_sum !== model_sum)
      fail($sformatf("edge %0d: snapshot_sum %h, expected %h", edge_count, snapshot_sum, model_sum));
    if (snapshot_squares !== model_squares)
      fail($sformatf("edge %0d: snapshot_squares %h, expected %h", edge_count, snapshot_squares, model_squares));
    if (snapshot_lost !== model_snapshot_lost)
      fail($sformatf("edge %0d: snapshot_lost %0d, expected %0d", edge_count, snapshot_lost, model_snapshot_lost));
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus

  typedef enum int {
    PHASE_MIXED,
    PHASE_FILL,
    PHASE_DRAIN
  } phase_t;

  phase_t phase = PHASE_MIXED;
  int phase_end = 3000;
  int window_gap = 8;
  int next_window = 10;
  int busy_until = 0;
  int take_delay = 3;
  int pending_take = -1;
  int next_commit = 200;
  int commit_kind = 0;
  int commit_wait = 0;
  int next_reset = 1500;
  int reset_left = 0;
  bit reset_joint = 0;
  int resets_started = 0;
  int follow_start = 0;
  int follow_end = POWER_UP_CYCLES + 30;
  bit [1:0] request_seen = 2'b00;

  // Tell whether the snapshot of the last window is still held at the next edge
  function automatic bit held_next();
    return model_request != model_acknowledge[1];
  endfunction

  always @(negedge clk) begin
    bit want_window;
    bit want_commit;
    edge_count++;
    model_edge();
    check_outputs();

    // Alternate mixed traffic with runs that fill the count to 255
    case (phase)
      PHASE_MIXED:
        if (edge_count >= phase_end && reset_left == 0) begin
          phase = PHASE_FILL;
          busy_until = cycles + 100;
          $display("[%t] %s: edge %0d, ring side held until the count saturates", $time, test_name, edge_count);
        end
      PHASE_FILL:
        if (model_lost == 255 && saturated_losses > 0 && pick(0, 199) == 0) begin
          phase = PHASE_DRAIN;
          busy_until = edge_count;
          phase_end = edge_count + 400;
        end
      default:
        if (edge_count >= phase_end) begin
          phase = PHASE_MIXED;
          phase_end = edge_count + pick(2000, 4000);
          next_commit = edge_count;
          $display("[%t] %s: edge %0d, count %0d, mixed traffic", $time, test_name, edge_count, model_lost);
        end
    endcase

    // Ring side takes a held snapshot a few cycles after seeing it, unless busy. While it
    // follows a joint reset it loads the acknowledge from the synchronized request.
    request_seen = {request_seen[0], snapshot_request === 1'b1};
    if (snapshot_follow) begin
      snapshot_acknowledge = request_seen[1];
      pending_take = -1;
    end else if (snapshot_request !== snapshot_acknowledge && edge_count >= busy_until) begin
      if (pending_take < 0) pending_take = edge_count + take_delay;
      if (edge_count >= pending_take) begin
        snapshot_acknowledge = !snapshot_acknowledge;
        pending_take = -1;
        takes++;
        take_delay = pick(2, 8);
        if (phase == PHASE_MIXED && pick(0, 5) == 0)
          busy_until = edge_count + ((pick(0, 2) == 0) ? pick(100, 600) : pick(0, 40));
      end
    end

    // Windows end at random gaps
    want_window = edge_count >= next_window;
    if (want_window) begin
      next_window = edge_count + ((pick(0, 3) == 0) ? 1 : pick(2, window_gap));
      if (pick(0, 99) == 0) window_gap = pick(3, 40);
    end

    // Commits alone, with a window sent or with a window lost, and one at 255 after each fill
    want_commit = 0;
    if (phase != PHASE_FILL && edge_count >= next_commit) begin
      if (commit_wait == 0) commit_kind = pick(0, 2);
      commit_wait++;
      case (commit_kind)
        1: want_commit = !held_next() || commit_wait > 200;
        2: want_commit = held_next() || commit_wait > 200;
        default: want_commit = 1;
      endcase
      if (want_commit) begin
        if (commit_kind != 0) want_window = 1;
        commit_wait = 0;
        next_commit = edge_count + ((pick(0, 4) == 0) ? pick(1, 20) : pick(30, 600));
      end
    end
    if (phase == PHASE_DRAIN && saturated_sends > 0 && model_lost == 255 && pick(0, 1) == 0) begin
      want_commit = 1;
      want_window = pick(0, 1);
      phase_end = edge_count + 300;
    end

    // Core resets alone, and now and then together with the ring side, short or longer than
    // SETTLE. The ring side follows a joint reset from a few cycles after the core reset starts
    // until a few ring cycles after it ends.
    // Each reset waits a while for a set request, and the kinds take turns.
    if (phase == PHASE_MIXED && reset_left == 0 && edge_count >= next_reset
        && ((model_request_known && model_request) || edge_count >= next_reset + 300)) begin
      case (resets_started % 4)
        0: reset_left = pick(1, 6);
        1: reset_left = pick(SETTLE + 10, SETTLE + 60);
        2: reset_left = pick(1, SETTLE - 10);
        default: reset_left = pick(SETTLE, SETTLE + 60);
      endcase
      reset_joint = resets_started % 4 == 1 || resets_started % 4 == 2;
      resets_started++;
      next_reset = edge_count + pick(600, 2000);
      if (reset_joint) begin
        joint_resets++;
        follow_start = edge_count + pick(0, (reset_left < 4) ? reset_left : 4);
        follow_end = edge_count + reset_left + pick(2, 45);
      end
    end

    if (edge_count < POWER_UP_CYCLES || edge_count > cycles) begin
      rst_n = 1'b0;
      total_valid = 1'b0;
      commit_applied = 1'b0;
    end else if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      total_valid = 1'b0;
      commit_applied = 1'b0;
    end else begin
      rst_n = 1'b1;
      total_valid = want_window;
      commit_applied = want_commit;
    end
    snapshot_follow = edge_count >= 4 && edge_count < follow_end
                      && (edge_count < POWER_UP_CYCLES || edge_count >= follow_start);
    sample_total = {1'(next_random()), 32'(next_random())};
    square_total = {9'(next_random()), 32'(next_random())};

    applied_rst_n = rst_n;
    applied_follow = snapshot_follow;
    applied_commit = commit_applied;
    applied_valid = total_valid;
    applied_sum = sample_total;
    applied_squares = square_total;
    applied_acknowledge = snapshot_acknowledge;

    if (edge_count % 10000 == 0)
      $display("[%t] %s: edge %0d, %0d windows, %0d sent, %0d lost, %0d commits, highest count %0d", $time,
               test_name, edge_count, windows, sends, losses, commits, highest_lost);
  end

  //--------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit;
    #0;
    limit = 200_000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("[%t] ERROR %s: watchdog expired", $time, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0;
    #0;
    $display("[%t] %s: seed %0d, %0d cycles", $time, test_name, seed, cycles);
    wait (edge_count >= cycles + 8);

    // Every case must have been reached
    if (commit_with_send == 0) fail("no commit in the cycle of a snapshot send");
    if (commit_with_loss == 0) fail("no commit in the cycle of a lost window");
    if (commit_at_saturation == 0) fail("no commit with the count at 255");
    if (saturated_losses == 0) fail("no window lost with the count at 255");
    if (saturated_sends == 0) fail("no snapshot sent with the count at 255");
    if (core_resets_counting == 0) fail("no core reset alone with windows counted");
    if (joint_resets == 0) fail("no joint reset");
    if (clears_from_one == 0) fail("no joint reset cleared a set request");
    if (joint_kept == 0) fail("no joint reset shorter than SETTLE kept a set request");
    if (alone_kept == 0) fail("no core reset alone of SETTLE cycles or more kept a set request");
    $display("%s: %0d windows, %0d sent, %0d lost, %0d taken", test_name, windows, sends, losses, takes);
    $display("%s: %0d commits, %0d with a send, %0d with a loss, %0d at 255", test_name, commits, commit_with_send,
             commit_with_loss, commit_at_saturation);
    $display("%s: %0d windows lost and %0d sent at 255, %0d core reset cycles with a count, %0d joint resets",
             test_name, saturated_losses, saturated_sends, core_resets_counting, joint_resets);
    $display("%s: request set before a reset, cleared by %0d joint resets, kept by %0d shorter joint resets and %0d long resets alone; %0d request changes checked",
             test_name, clears_from_one, joint_kept, alone_kept, toggle_changes);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
