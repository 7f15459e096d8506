// Canceller top-level testbench

`timescale 1ns/1ps

`include "ssbic_iterations.svh"

package ssbic_bench_pkg;
  import ssbic_model_pkg::*;

  class ring_frame;
    int id;
    byte_t bytes[$];
    int gap;
    bit mine;
    bit read;
    bit write;
    byte_t reply[8];
    bit replied[8];
    bit registered[8];
    int first_edge;
    int last_edge;
    bit done;

    function new(int number);
      id = number;
      gap = 1;
      mine = 0;
      read = 0;
      write = 0;
      first_edge = -1;
      last_edge = -1;
      done = 0;
      for (int j = 0; j < 8; j++) begin
        reply[j] = 0;
        replied[j] = 0;
        registered[j] = 0;
      end
    endfunction
  endclass

  typedef enum int {
    COMMIT_WAITING,
    COMMIT_APPLIED,
    COMMIT_DROPPED
  } commit_state_t;

  class commit_record;
    int id;
    settings_t values;
    int write_edge;
    int write_slot;
    int lo;
    int hi_seen;
    commit_state_t state;
    int word;
    bit queued;
    bit infer;
    bit none_allowed;
    bit joint;
    bit complete_seen;
    int clear_edge;

    function new(int number);
      id = number;
      write_edge = 0;
      write_slot = 0;
      lo = 0;
      hi_seen = -1;
      state = COMMIT_WAITING;
      word = -1;
      queued = 0;
      infer = 0;
      none_allowed = 0;
      joint = 0;
      complete_seen = 0;
      clear_edge = -1;
    endfunction
  endclass

  class register_read;
    int frame;
    byte_t address[8];
    byte_t data[8];
    bit present[8];
    int edge_of[8];
    int header_slot;
    int end_slot;
    int ring_epoch;
    bit validated;
    int window_number;
    int count_value;
    int lost_value;
    bit has_count;
    bit has_lost;

    function new(int number);
      frame = number;
      header_slot = 0;
      end_slot = 0;
      ring_epoch = 0;
      validated = 0;
      window_number = -2;
      count_value = -1;
      lost_value = -1;
      has_count = 0;
      has_lost = 0;
      for (int j = 0; j < 8; j++) begin
        address[j] = 0;
        data[j] = 0;
        present[j] = 0;
        edge_of[j] = 0;
      end
    endfunction
  endclass

  typedef struct {
    int assert_slot;
    int word0;
    int assert_edge;
    int release_edge;
    bit joint;
  } core_reset_t;

  typedef struct {
    int assert_slot;
    int release_slot;
    int assert_edge;
    int active_edge;
  } ring_reset_t;

  typedef struct {
    int first_slot;
    int last_slot;
  } interval_t;
endpackage

module ssbic_tb;
  import ssbic_model_pkg::*;
  import ssbic_bench_pkg::*;

  localparam int ITERATIONS = `SSBIC_ITERATIONS;
  localparam int LATENCY = 3 + 15 * ITERATIONS;
  localparam int SCAN_CHAINS = 40 * ITERATIONS + 10;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int MAX_SLOTS = 1 << 18;
  localparam int MAX_RING_EDGES = 1 << 15;
  localparam int MAX_PRINTS = 25;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic [319:0] out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] ring_id = 4'h3;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ssbic dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_id(ring_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.709;
  int ring_phase_ps = 0;
  int commit_slots = 0;

  // Failure counts
  int errors = 0;
  int data_errors = 0;
  int ring_errors = 0;
  int prints = 0;
  int words_checked = 0;
  int valid_words_checked = 0;
  int ring_bytes_checked = 0;
  int reads_validated = 0;
  int commits_applied = 0;
  int commits_inferred = 0;
  int status_bits_checked = 0;
  int monitor_reads_identified = 0;
  int most_lost = 0;
  int absent_words_checked = 0;
  int restarts_checked = 0;
  int restarted_nonzero = 0;
  int older_count_reads = 0;
  int commits_at_send = 0;
  bit finishing = 1'b0;

  // Random numbers (own generator, so every simulator draws the same stream)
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
    end else if (prints == MAX_PRINTS) begin
      prints++;
      $display("[%t] ERROR %s: further errors are counted but not printed", $time, test_name);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0111);
    if (random_state == 0) random_state = 1;
    void'(next_random());
    ring_phase_ps = pick(0, 9999);
    ring_id = 4'(pick(1, 14));
    commit_slots = int'((16.0 * RING_PERIOD_NS) / period_ns) + 24;
  end

  realtime clk_high_ns = 0.0;

  initial begin
    realtime low_time;
    #0;
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time = period_ns - clk_high_ns;
    forever begin
      #(low_time) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0;
    #(real'(ring_phase_ps) / 1000.0 + 0.001);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  int clk_edge = -1;
  int ring_edge = -1;
  int ring_slot_of[];

  realtime clk_time0 = 0.0;
  realtime ring_time0 = 0.0;

  always @(posedge clk) begin
    clk_edge++;
    if (clk_edge == 0) clk_time0 = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge == 0) ring_time0 = $realtime;
    if (ring_edge < MAX_RING_EDGES) ring_slot_of[ring_edge] = clk_edge;
  end

  event core_tick;
  event ring_tick;

  //--------------------------------------------------------------------------
  // Slot records, one slot per rising edge of clk

  logic [255:0] in_d[];
  bit in_v[];
  bit slot_reset[];
  bit nocheck[];
  bit out_seen[];
  logic out_v[];
  logic [319:0] out_d[];
  settings_t cfg[];
  int driven = 1;
  int last_seen = -1;

  initial begin
    in_d = new[MAX_SLOTS];
    in_v = new[MAX_SLOTS];
    slot_reset = new[MAX_SLOTS];
    nocheck = new[MAX_SLOTS];
    out_seen = new[MAX_SLOTS];
    out_v = new[MAX_SLOTS];
    out_d = new[MAX_SLOTS];
    cfg = new[MAX_SLOTS];
    ring_slot_of = new[MAX_RING_EDGES];
    foreach (in_d[i]) begin
      in_d[i] = '0;
      in_v[i] = 0;
      slot_reset[i] = 0;
      nocheck[i] = 0;
      out_seen[i] = 0;
      out_v[i] = 0;
      out_d[i] = '0;
    end
    foreach (ring_slot_of[i]) ring_slot_of[i] = 0;
    slot_reset[0] = 1;
  end

  //--------------------------------------------------------------------------
  // Sample source

  typedef enum int {
    SOURCE_REALISTIC,
    SOURCE_UNIFORM,
    SOURCE_EXTREME,
    SOURCE_ZERO
  } source_t;

  typedef enum int {
    VALID_ALWAYS,
    VALID_RANDOM,
    VALID_BURSTS,
    VALID_NEVER,
    VALID_AIM
  } valid_pattern_t;

  source_t source_mode = SOURCE_REALISTIC;
  valid_pattern_t valid_mode = VALID_ALWAYS;
  int valid_percent = 90;
  int carrier = 128;
  int symbol = 0;
  int burst_left = 0;
  bit burst_on = 1;

  // Monitor window followed from a known start, for aimed window ends
  int window_words = 0;
  int window_size = 128;
  bit window_followed = 0;
  int aim_slot = 0;

  function automatic logic [255:0] next_samples();
    logic [255:0] word;
    int x;
    for (int lane = 0; lane < LANES; lane++) begin
      case (source_mode)
        SOURCE_REALISTIC: begin
          if (lane % 2 == 0) symbol = 2 * pick(0, 3) - 3;
          x = carrier + 9 * symbol + symbol * symbol + pick(-3, 3);
        end
        SOURCE_UNIFORM: x = pick(0, 255);
        SOURCE_EXTREME: x = (next_random() % 2 == 0) ? 0 : 255;
        default: x = 0;
      endcase
      if (x < 0) x = 0;
      if (x > 255) x = 255;
      word[8 * lane +: 8] = 8'(x);
    end
    return word;
  endfunction

  function automatic bit next_valid();
    case (valid_mode)
      VALID_ALWAYS: return 1;
      VALID_RANDOM: return pick(1, 100) <= valid_percent;
      VALID_BURSTS: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? pick(1, 40) : ((next_random() % 4 == 0) ? pick(100, 400) : pick(1, 3));
        end
        burst_left--;
        return burst_on;
      end
      VALID_AIM: begin
        if (window_words != window_size - 1) return 1;
        if (clk_edge + 1 < aim_slot) return 0;
        aim_slot = NEVER;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Core reset control

  core_reset_t core_resets[$];
  bit core_assert_request = 0;
  bit core_release_request = 0;
  bit core_joint_request = 0;
  int core_word0 = NEVER;

  function automatic bit core_in_reset_at(int slot);
    foreach (core_resets[i])
      if (slot >= core_resets[i].assert_slot && slot < core_resets[i].word0) return 1;
    return 0;
  endfunction

  function automatic int current_word0();
    if (core_resets.size() == 0) return 0;
    return core_resets[$].word0;
  endfunction

  // Drive the core side once a cycle
  always @(negedge clk) begin
    int t;
    int slot;
    logic [255:0] word;
    bit valid;
    core_reset_t entry;
    t = clk_edge;

    // Capture the output word
    slot = t - LATENCY + 1;
    if (slot >= 0 && slot < MAX_SLOTS) begin
      out_seen[slot] = 1;
      out_v[slot] = out_valid;
      out_d[slot] = out_data;
      last_seen = slot;
    end

    // Apply reset requests
    if (core_assert_request) begin
      core_assert_request = 0;
      rst_n = 1'b0;
      core_word0 = NEVER;
      entry.assert_slot = t + 1;
      entry.word0 = NEVER;
      entry.assert_edge = ring_edge + 1;
      entry.release_edge = NEVER;
      entry.joint = core_joint_request;
      core_resets.push_back(entry);
      for (int s = t + 1 - LATENCY; s < t + 4; s++) if (s >= 0) nocheck[s] = 1;
    end
    if (core_release_request) begin
      core_release_request = 0;
      rst_n = 1'b1;
      core_word0 = t + 3;
      core_resets[$].word0 = t + 3;
      core_resets[$].release_edge = ring_edge + 1;
    end

    // Drive the next word
    if (t + 1 >= MAX_SLOTS - 8) begin
      if (!finishing) fail("run exceeds the slot record");
    end else begin
      word = next_samples();
      valid = next_valid();
      if (window_followed && valid) window_words = (window_words + 1) % window_size;
      in_data = word;
      in_valid = valid;
      in_d[t + 1] = word;
      in_v[t + 1] = valid;
      slot_reset[t + 1] = !rst_n || (t + 1 < core_word0);
      driven = t + 2;
    end

    advance(0);
    -> core_tick;
  end

  //--------------------------------------------------------------------------
  // Ring driver and node model

  ring_node_model node;
  ring_frame frames[$];
  ring_frame tx_queue[$];
  ring_frame tx_current;
  int tx_position = 0;
  int tx_gap = 0;
  int tx_hold_until = 0;
  ring_frame reset_frame;
  int reset_offset = 0;
  int reset_edge = NEVER;
  bit reset_done = 0;
  ring_expect_t ring_expect[];
  int expect_frame[];
  int expect_index[];
  ring_reset_t ring_resets[$];
  bit ring_assert_request = 0;
  bit ring_release_request = 0;
  int ring_active_edge = NEVER;
  int ring_epoch = 0;
  interval_t read_intervals[$];
  int read_open_slot = -1;
  commit_record commits[$];
  commit_record applied[$];
  register_read reads[$];
  register_read pending_reads[$];

  initial begin
    ring_expect_t idle;
    ring_expect = new[MAX_RING_EDGES];
    expect_frame = new[MAX_RING_EDGES];
    expect_index = new[MAX_RING_EDGES];
    idle.kind = EXPECT_ANY;
    idle.data = 0;
    idle.address = 0;
    idle.frame = -1;
    idle.position = -1;
    foreach (ring_expect[i]) begin
      ring_expect[i] = idle;
      expect_frame[i] = -1;
      expect_index[i] = -1;
    end
    node = new(4'h0);
    tx_current = null;
    reset_frame = null;
  end

  function automatic int slot_of_edge(int edge_number);
    if (edge_number < 0) return 0;
    if (edge_number <= ring_edge && edge_number < MAX_RING_EDGES) return ring_slot_of[edge_number];
    return clk_edge + int'(real'(edge_number - ring_edge) * RING_PERIOD_NS / period_ns) + 1;
  endfunction

  function automatic void next_ring_byte(output bit valid, output byte_t data, output int frame,
                                         output int index, output int length);
    valid = 0;
    data = 0;
    frame = -1;
    index = -1;
    length = 0;
    if (tx_current == null) begin
      if (tx_gap > 0) begin
        tx_gap--;
        return;
      end
      if (tx_queue.size() == 0 || ring_edge + 1 < tx_hold_until) return;
      tx_current = tx_queue.pop_front();
      tx_position = 0;
    end
    valid = 1;
    data = tx_current.bytes[tx_position];
    frame = tx_current.id;
    index = tx_position;
    length = tx_current.bytes.size();
    if (tx_position == 0) tx_current.first_edge = ring_edge + 1;
    if (tx_position == length - 1) begin
      tx_current.last_edge = ring_edge + 1;
      tx_gap = tx_current.gap;
      tx_current = null;
    end else begin
      tx_position++;
    end
  endfunction

  function automatic void new_commit(int edge_number);
    commit_record c;
    commit_record previous;
    previous = null;
    foreach (commits[i])
      if (commits[i].state != COMMIT_DROPPED && !commits[i].complete_seen) previous = commits[i];

    // Merge into a commit that is still queued
    if (previous != null)
      if (previous.queued) begin
        previous.values = node.registers;
        return;
      end

    c = new(commits.size());
    c.values = node.registers;
    c.write_edge = edge_number;
    c.write_slot = clk_edge;
    c.lo = clk_edge + 2;
    c.queued = previous != null;
    commits.push_back(c);
  endfunction

  function automatic void check_ring_output(int sample_edge);
    ring_expect_t expected;
    ring_frame f;
    register_read r;
    int frame;
    int position;
    expected = ring_expect[sample_edge];
    frame = expect_frame[sample_edge];
    case (expected.kind)
      EXPECT_IDLE: begin
        ring_bytes_checked++;
        if (ring_out_valid !== 1'b0) begin
          ring_errors++;
          fail($sformatf("ring byte sampled at edge %0d: expected no output, got valid %b data %02h",
                         sample_edge, ring_out_valid, ring_out_data));
        end
      end
      EXPECT_BYTE: begin
        ring_bytes_checked++;
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected.data) begin
          ring_errors++;
          fail($sformatf("ring byte sampled at edge %0d (frame %0d byte %0d): expected %02h, got valid %b data %02h",
                         sample_edge, frame, expect_index[sample_edge], expected.data, ring_out_valid,
                         ring_out_data));
        end
      end
      EXPECT_REGISTER: begin
        ring_bytes_checked++;
        if (ring_out_valid !== 1'b1) begin
          ring_errors++;
          fail($sformatf("ring byte sampled at edge %0d: expected a reply byte for address %02h, got no output",
                         sample_edge, expected.address));
        end
      end
      default: ;
    endcase

    // Collect the reply of a read frame
    if (frame >= 0) begin
      f = frames[frame];
      position = expect_index[sample_edge];
      if (f.mine && f.read && position >= 2 && position - 2 < 8 && ring_out_valid === 1'b1
          && (expected.kind == EXPECT_BYTE || expected.kind == EXPECT_REGISTER)) begin
        f.reply[position - 2] = ring_out_data;
        f.replied[position - 2] = 1;
        f.registered[position - 2] = expected.kind == EXPECT_REGISTER;
      end
      if (position == f.bytes.size() - 1) begin
        f.done = 1;
        if (f.mine && f.read && f.bytes.size() >= 2) begin
          r = new(f.id);
          r.ring_epoch = ring_epoch;
          r.header_slot = slot_of_edge(f.first_edge);
          r.end_slot = slot_of_edge(f.last_edge);
          for (int j = 0; j < 8; j++) begin
            r.address[j] = byte_t'(f.bytes[1] + j);
            r.data[j] = f.reply[j];
            r.present[j] = f.registered[j];
            r.edge_of[j] = f.first_edge + 2 + j;
          end
          reads.push_back(r);
          pending_reads.push_back(r);
        end
      end
    end
  endfunction

  // Drive the ring side once a ring cycle
  always @(negedge ring_clk) begin
    int r;
    bit valid;
    byte_t data;
    int frame;
    int index;
    int length;
    bit in_reset;
    ring_expect_t expected;
    ring_event_t happened;
    ring_reset_t entry;
    r = ring_edge;

    // Check the byte forwarded after this edge
    if (r >= 2 && r - 2 < MAX_RING_EDGES) check_ring_output(r - 2);

    // Pick the byte for the next edge
    valid = 0;
    if (r + 1 < MAX_RING_EDGES) next_ring_byte(valid, data, frame, index, length);

    // Aim a reset at a byte relative to the start of a frame
    if (reset_frame != null)
      if (frame == reset_frame.id && index == 0) reset_edge = r + 1 + reset_offset;
    if (r + 1 == reset_edge) begin
      ring_assert_request = 1;
      reset_edge = NEVER;
      reset_frame = null;
      reset_done = 1;
    end

    // Apply reset requests
    if (ring_assert_request) begin
      ring_assert_request = 0;
      ring_rst_n = 1'b0;
      ring_active_edge = NEVER;
      entry.assert_slot = clk_edge;
      entry.release_slot = NEVER;
      entry.assert_edge = r + 1;
      entry.active_edge = NEVER;
      ring_resets.push_back(entry);
      ring_epoch++;
      for (int e = r - 1; e <= r; e++) if (e >= 0) ring_expect[e].kind = EXPECT_ANY;
      foreach (commits[i])
        if (commits[i].state == COMMIT_WAITING && !commits[i].complete_seen) begin
          if (commits[i].write_edge >= r - 1) commits[i].none_allowed = 1;
          if (commits[i].queued) commits[i].none_allowed = 1;
        end
      if (read_open_slot >= 0) begin
        read_intervals.push_back('{read_open_slot, clk_edge + 16});
        read_open_slot = -1;
      end
    end
    if (ring_release_request) begin
      ring_release_request = 0;
      ring_rst_n = 1'b1;
      ring_active_edge = r + 3;
      ring_resets[$].release_slot = clk_edge;
      ring_resets[$].active_edge = r + 3;

      // Start no frame before the node can have seen an idle cycle
      tx_hold_until = r + 4;
    end

    // Drive the byte and predict it
    if (r + 1 < MAX_RING_EDGES) begin
      ring_in_valid = valid;
      ring_in_data = data;
      in_reset = !ring_rst_n || (r + 1 < ring_active_edge);
      node.node = ring_id;
      node.step(in_reset, valid, data, frame, length, expected, happened);
      ring_expect[r + 1] = expected;
      expect_frame[r + 1] = frame;
      expect_index[r + 1] = index;
      if (happened.commit) new_commit(r + 1);
      if (happened.read_begin) read_open_slot = clk_edge;
      if (happened.read_end && read_open_slot >= 0) begin
        read_intervals.push_back('{read_open_slot, clk_edge + 16});
        read_open_slot = -1;
      end
    end else if (!finishing) begin
      fail("run exceeds the ring record");
    end

    -> ring_tick;
  end

  //--------------------------------------------------------------------------
  // Output checker

  int frontier = 0;
  int cfg_filled = 0;
  settings_t fill_settings;
  int fill_epoch = 0;
  int apply_index = 0;
  monitor_model monitor;

  initial begin
    fill_settings = default_settings();
    monitor = new();
  end

  function automatic void gather(int s, output logic [255:0] data[5], output bit valid[5]);
    int t;
    for (int j = 0; j < 5; j++) begin
      t = s - 2 + j;
      if (t < 0 || slot_reset[t]) begin
        data[j] = '0;
        valid[j] = 0;
      end else begin
        data[j] = in_d[t];
        valid[j] = in_v[t];
      end
    end
  endfunction

  function automatic void report_word(int s, logic [319:0] expected, bit expected_valid);
    int shown;
    shown = 0;
    if (out_v[s] !== logic'(expected_valid)) begin
      data_errors++;
      fail($sformatf("slot %0d (output cycle %0d): out_valid %b, expected %b", s, s + LATENCY - 1,
                     out_v[s], expected_valid));
    end
    if (out_d[s] !== expected) begin
      data_errors++;
      for (int lane = 0; lane < LANES && shown < 4; lane++)
        if (out_d[s][10 * lane +: 10] !== expected[10 * lane +: 10]) begin
          shown++;
          fail($sformatf("slot %0d (output cycle %0d, valid %b) lane %0d: expected %0d, got %0d",
                         s, s + LATENCY - 1, expected_valid, lane, lane_output(expected, lane),
                         lane_output(out_d[s], lane)));
        end
    end
  endfunction

  function automatic int min_waiting_lo();
    int result;
    result = NEVER;
    foreach (commits[i])
      if (commits[i].state == COMMIT_WAITING && commits[i].lo < result) result = commits[i].lo;
    return result;
  endfunction

  function automatic void insert_applied(commit_record c);
    int position;
    position = applied.size();
    for (int i = apply_index; i < applied.size(); i++)
      if (applied[i].word > c.word) begin
        position = i;
        break;
      end
    applied.insert(position, c);
  endfunction

  function automatic void fill_to(int limit);
    int t;
    while (cfg_filled < limit) begin
      t = cfg_filled;
      if (slot_reset[t]) begin
        if (t == 0 || !slot_reset[t - 1]) begin
          fill_settings = default_settings();
          fill_epoch++;
          monitor.reset(fill_epoch);
        end
        while (apply_index < applied.size() && applied[apply_index].word <= t) begin
          fail($sformatf("commit %0d applied at slot %0d while the core was in reset", applied[apply_index].id,
                         applied[apply_index].word));
          apply_index++;
        end
        cfg[t] = default_settings();
      end else begin
        while (apply_index < applied.size() && applied[apply_index].word <= t) begin
          if (applied[apply_index].word < t)
            fail($sformatf("commit %0d resolved at slot %0d after that slot was settled", applied[apply_index].id,
                           applied[apply_index].word));
          fill_settings = applied[apply_index].values;
          monitor.commit(fill_settings);
          apply_index++;
        end
        cfg[t] = fill_settings;
        monitor.add(t, in_v[t], in_d[t]);
      end
      cfg_filled++;
    end
  endfunction

  // Tell whether a word carries settings of a row above the last iteration
  function automatic bit absent_rows_set(settings_t s);
    for (int k = ITERATIONS; k < ROWS; k++)
      if (s.bypass[k] || s.gain[k] != 10'(DEFAULT_GAIN)) return 1;
    return 0;
  endfunction

  function automatic void check_slot(int s);
    logic [255:0] data[5];
    bit valid[5];
    settings_t window[5];
    logic [319:0] expected;
    if (nocheck[s]) return;
    gather(s, data, valid);
    for (int j = 0; j < 5; j++) window[j] = (s - 2 + j < 0) ? default_settings() : cfg[s - 2 + j];
    expected = compute_word(data, valid, window, ITERATIONS);
    words_checked++;
    if (valid[2]) valid_words_checked++;
    if (absent_rows_set(window[2])) absent_words_checked++;
    if (out_v[s] !== logic'(valid[2]) || out_d[s] !== expected) report_word(s, expected, valid[2]);
  endfunction

  //--------------------------------------------------------------------------
  // Commit word inference
  //
  // A commit whose COMMIT_WORD cannot be read (ring reset, queued behind
  // another) is placed by the output words: every candidate word N is tried
  // and the one that explains every checked output is taken.

  int infer_lo;
  settings_t infer_base[];
  int infer_event[];

  function automatic int commit_hi(commit_record c);
    int hi;
    hi = c.write_slot + 4 * commit_slots;
    if (c.queued) hi += 4 * commit_slots;
    foreach (core_resets[i])
      if (core_resets[i].word0 > c.write_slot - 8 && core_resets[i].assert_slot < hi) begin
        if (core_resets[i].joint) return (core_resets[i].assert_slot - 1 < hi) ? core_resets[i].assert_slot - 1 : hi;
        if (core_resets[i].word0 == NEVER) return NEVER;
        hi = core_resets[i].word0 + 4 * commit_slots;
      end
    if (c.hi_seen >= 0 && c.hi_seen < hi) hi = c.hi_seen;
    return hi;
  endfunction

  function automatic settings_t candidate_cfg(int t, int n, commit_record c);
    if (t < 0) return default_settings();
    if (t < infer_lo) return cfg[t];
    if (n >= 0 && t >= n && t < infer_event[n - infer_lo]) return c.values;
    return infer_base[t - infer_lo];
  endfunction

  function automatic bit candidate_bad(int s, int n, commit_record c);
    logic [255:0] data[5];
    bit valid[5];
    settings_t window[5];
    logic [319:0] expected;
    if (s < 0 || !out_seen[s] || nocheck[s]) return 0;
    gather(s, data, valid);
    for (int j = 0; j < 5; j++) window[j] = candidate_cfg(s - 2 + j, n, c);
    expected = compute_word(data, valid, window, ITERATIONS);
    return out_v[s] !== logic'(valid[2]) || out_d[s] !== expected;
  endfunction

  function automatic void infer_commit(commit_record c, int hi);
    int last;
    int first;
    int size;
    int old_bad[];
    int new_bad[];
    int segment;
    int bad;
    int best;
    int best_bad;
    int choice;
    int fits;
    int earliest;
    int latest;
    settings_t running;
    int index;

    infer_lo = c.lo;
    last = hi + 24;
    if (last > last_seen) last = last_seen;
    if (last > driven - 3) last = driven - 3;
    if (hi > last - 2) hi = last - 2;
    first = c.lo - 3;
    size = last - infer_lo + 8;
    infer_base = new[size];
    infer_event = new[size];

    // Settle the slots after lo without this commit
    running = fill_settings;
    index = apply_index;
    for (int t = infer_lo; t < infer_lo + size; t++) begin
      if (slot_reset[t]) running = default_settings();
      else
        while (index < applied.size() && applied[index].word <= t) begin
          running = applied[index].values;
          index++;
        end
      infer_base[t - infer_lo] = slot_reset[t] ? default_settings() : running;
    end
    infer_event[size - 1] = infer_lo + size;
    for (int t = infer_lo + size - 2; t >= infer_lo; t--) begin
      bit boundary;
      boundary = slot_reset[t + 1];
      foreach (applied[i]) if (applied[i].word == t + 1) boundary = 1;
      infer_event[t - infer_lo] = boundary ? t + 1 : infer_event[t + 1 - infer_lo];
    end

    // Order against the other commits
    earliest = infer_lo;
    latest = hi;
    foreach (applied[i]) begin
      if (applied[i].id < c.id && applied[i].word >= earliest) earliest = applied[i].word + 1;
      if (applied[i].id > c.id && applied[i].word <= latest) latest = applied[i].word - 1;
    end

    // Score every word against the settings without the commit
    old_bad = new[last - first + 2];
    old_bad[0] = 0;
    for (int s = first; s <= last; s++) old_bad[s - first + 1] = old_bad[s - first] + candidate_bad(s, -1, c);

    best = -1;
    best_bad = NEVER;
    choice = -2;
    fits = 0;
    if (c.none_allowed && old_bad[last - first + 1] == 0) begin
      choice = -1;
      fits++;
    end
    segment = -1;
    new_bad = new[last - first + 2];
    for (int n = earliest; n <= latest; n++) begin
      if (slot_reset[n]) continue;
      if (infer_event[n - infer_lo] != segment) begin
        segment = infer_event[n - infer_lo];
        new_bad[last - first + 1] = 0;
        for (int s = last; s >= first; s--)
          new_bad[s - first] = new_bad[s - first + 1] + ((s >= n + 3) ? candidate_bad(s, n, c) : 0);
      end
      bad = (n - 3 >= first) ? old_bad[n - 3 - first + 1] : 0;
      for (int s = n - 2; s <= n + 2; s++) if (s >= first && s <= last) bad += candidate_bad(s, n, c);
      if (n + 3 <= last) bad += new_bad[n + 3 - first];
      if (bad < best_bad) begin
        best_bad = bad;
        best = n;
      end
      if (bad == 0) begin
        fits++;
        if (choice == -2) choice = n;
      end
    end

    commits_inferred++;
    if (choice == -2) begin
      fail($sformatf("commit %0d (%s) explains no output: best word %0d leaves %0d words wrong (candidates %0d to %0d)",
                     c.id, settings_text(c.values), best, best_bad, earliest, latest));
      if (best >= 0) begin
        for (int s = first; s <= last; s++)
          if (candidate_bad(s, best, c)) begin
            logic [255:0] data[5];
            bit valid[5];
            settings_t window[5];
            gather(s, data, valid);
            for (int j = 0; j < 5; j++) window[j] = candidate_cfg(s - 2 + j, best, c);
            report_word(s, compute_word(data, valid, window, ITERATIONS), valid[2]);
            break;
          end
        choice = best;
      end else begin
        choice = -1;
      end
    end
    if (choice == -1) begin
      c.state = COMMIT_DROPPED;
      $display("[%t] %s: commit %0d was not applied (placed by the output words)", $time, test_name, c.id);
    end else begin
      c.state = COMMIT_APPLIED;
      c.word = choice;
      insert_applied(c);
      commits_applied++;
      $display("[%t] %s: commit %0d placed at slot %0d by the output words%s", $time, test_name, c.id, choice,
               (fits > 1) ? $sformatf(" (%0d candidates fit)", fits) : "");
    end
  endfunction

  function automatic void advance(bit final_pass);
    int limit;
    int lowest;
    commit_record waiting;
    int hi;
    bit blocked;
    forever begin
      limit = driven - 4;
      lowest = min_waiting_lo();
      if (lowest < limit) limit = lowest;
      fill_to(limit);
      while (frontier + 2 < cfg_filled && out_seen[frontier]) begin
        check_slot(frontier);
        frontier++;
      end

      // Place a commit whose word is not read
      waiting = null;
      foreach (commits[i])
        if (commits[i].state == COMMIT_WAITING && commits[i].lo == lowest) waiting = commits[i];
      if (waiting == null) break;
      if (cfg_filled < waiting.lo) break;
      if (!waiting.infer && !final_pass) break;
      hi = commit_hi(waiting);
      if (hi == NEVER && !final_pass) break;
      if (hi != NEVER && last_seen < hi + 24 && !final_pass) break;
      if (hi == NEVER) hi = last_seen;

      // Wait for a later commit whose word is still to be read
      blocked = 0;
      foreach (commits[i])
        if (commits[i] != waiting && commits[i].state == COMMIT_WAITING && !commits[i].infer
            && commits[i].lo <= hi + 32) blocked = 1;
      if (blocked && !final_pass) break;
      infer_commit(waiting, hi);
    end
    validate_reads(final_pass);
  endfunction

  // Take a COMMIT_WORD read as the commit's word
  function automatic void resolve_commit(commit_record c, int word);
    if (c.state != COMMIT_WAITING) return;
    if (word < c.lo || word > commit_hi(c) || word < cfg_filled) begin
      fail($sformatf("COMMIT_WORD gives slot %0d for commit %0d, outside the possible slots %0d to %0d",
                     word, c.id, c.lo, commit_hi(c)));
      if (word < cfg_filled) begin
        c.infer = 1;
        return;
      end
    end
    if (word - c.write_slot > commit_slots && !c.queued && !core_in_reset_at(c.write_slot))
      fail($sformatf("commit %0d applied %0d cycles after its write, beyond 16 ring cycles", c.id, word - c.write_slot));
    c.state = COMMIT_APPLIED;
    c.word = word;
    insert_applied(c);
    commits_applied++;
  endfunction

  //--------------------------------------------------------------------------
  // Register read validation

  int last_identified[$];

  function automatic bit read_overlaps(int first_slot, int last_slot);
    foreach (read_intervals[i])
      if (read_intervals[i].first_slot <= last_slot && read_intervals[i].last_slot >= first_slot) return 1;
    if (read_open_slot >= 0 && read_open_slot <= last_slot) return 1;
    return 0;
  endfunction

  function automatic bit possibly_lost(int number);
    window_t w;
    int from;
    w = monitor.done[number];
    from = (number >= 2 && monitor.done[number - 2].core_epoch == w.core_epoch) ? monitor.done[number - 2].end_slot
         : w.end_slot - 3 * (1 << 20);
    if (read_overlaps(from - 16, w.end_slot)) return 1;
    foreach (core_resets[i]) begin
      if (core_resets[i].assert_slot >= w.end_slot - 3 && core_resets[i].assert_slot <= w.end_slot + 3) return 1;
      if (core_resets[i].joint && core_resets[i].assert_slot >= w.end_slot - 3
          && core_resets[i].assert_slot <= w.end_slot + 600) return 1;
    end
    foreach (ring_resets[i])
      if (ring_resets[i].assert_slot <= w.end_slot + 600 && ring_resets[i].release_slot >= w.end_slot - 600
          && core_in_reset_at(ring_resets[i].assert_slot)) return 1;
    return 0;
  endfunction

  function automatic int ring_reset_before(int slot);
    int found;
    found = -1;
    foreach (ring_resets[i]) if (ring_resets[i].assert_slot <= slot) found = i;
    return found;
  endfunction

  function automatic void check_status(byte_t value, int edge_number);
    int s;
    int margin;
    int ring_index;
    bit must_one;
    bit must_zero;
    int release_edge;
    int start_edge;
    int latest_reset;
    s = slot_of_edge(edge_number);
    margin = int'(6.0 * RING_PERIOD_NS / period_ns);
    if (value[7:3] != 0) fail($sformatf("STATUS reads %02h, unused bits set", value));

    // Commit busy
    must_one = 0;
    must_zero = 1;
    foreach (commits[i]) begin
      commit_record c;
      c = commits[i];
      if (c.write_edge > edge_number) continue;
      if (c.write_edge >= edge_number - 1 && c.state != COMMIT_DROPPED) must_one = 1;
      start_edge = c.write_edge;
      foreach (core_resets[k])
        if (core_resets[k].word0 > c.write_slot - 8 && core_resets[k].assert_slot < c.write_slot + commit_slots) begin
          release_edge = core_resets[k].release_edge;
          if (release_edge > start_edge) start_edge = release_edge;
          if (core_resets[k].assert_slot < c.write_slot && (core_resets[k].word0 == NEVER
              || core_resets[k].word0 > s + margin) && c.state != COMMIT_DROPPED
              && ring_reset_before(s) == ring_reset_before(c.write_slot))
            must_one = 1;
        end
      if (c.queued) start_edge += 40;
      if (start_edge + 40 >= edge_number) must_zero = 0;
    end
    if (must_one || must_zero) status_bits_checked++;
    if (must_one && value[0] !== 1'b1) fail($sformatf("STATUS.COMMIT_BUSY is 0 at ring edge %0d with a commit waiting", edge_number));
    if (must_zero && !must_one && value[0] !== 1'b0)
      fail($sformatf("STATUS.COMMIT_BUSY is 1 at ring edge %0d, long after the last commit", edge_number));

    // Core reset flag
    ring_index = ring_reset_before(s);
    if (ring_index < 0 || ring_resets[ring_index].release_slot == NEVER
        || ring_resets[ring_index].release_slot < s - margin) begin
      latest_reset = -1;
      foreach (core_resets[k]) if (core_resets[k].assert_slot <= s + 2) latest_reset = k;
      if (latest_reset >= 0) begin
        bit applied_since;
        bit applied_early;
        applied_since = 0;
        applied_early = 0;
        foreach (applied[i])
          if (applied[i].word >= core_resets[latest_reset].word0 && applied[i].word <= s) begin
            applied_since = 1;
            if (applied[i].word <= s - margin) applied_early = 1;
          end
        if ((core_resets[latest_reset].assert_slot <= s - margin && !applied_since)
            || (applied_early && core_resets[latest_reset].assert_slot < s - margin))
          status_bits_checked++;
        if (core_resets[latest_reset].assert_slot <= s - margin && !applied_since && value[1] !== 1'b1)
          fail($sformatf("STATUS.CORE_RESET is 0 at ring edge %0d, with no commit since the core reset", edge_number));
        if (applied_early && core_resets[latest_reset].assert_slot < s - margin && value[1] !== 1'b0) begin
          bit reset_near;
          reset_near = 0;
          foreach (core_resets[k]) if (core_resets[k].assert_slot > s - margin && core_resets[k].assert_slot <= s + 4) reset_near = 1;
          if (!reset_near)
            fail($sformatf("STATUS.CORE_RESET is 1 at ring edge %0d, after a commit was applied", edge_number));
        end
      end
    end

    // Snapshot flag
    if (ring_index >= 0) begin
      bit ended_before;
      bit ended_long_ago;
      ended_before = 0;
      ended_long_ago = 0;
      foreach (monitor.done[i]) begin
        if (monitor.done[i].end_slot >= ring_resets[ring_index].assert_slot - 400 && monitor.done[i].end_slot <= s)
          ended_before = 1;
        if (monitor.done[i].end_slot >= ring_resets[ring_index].release_slot && monitor.done[i].end_slot <= s - 500
            && !possibly_lost(i))
          ended_long_ago = 1;
      end
      if (!ended_before || ended_long_ago) status_bits_checked++;
      if (!ended_before && value[2] !== 1'b0)
        fail($sformatf("STATUS.SNAPSHOT is 1 at ring edge %0d, before any window ended", edge_number));
      if (ended_long_ago && value[2] !== 1'b1)
        fail($sformatf("STATUS.SNAPSHOT is 0 at ring edge %0d, long after a window ended", edge_number));
    end
  endfunction

  function automatic longint field_value(register_read r, byte_t base, int size, output bit complete, output bit any);
    longint value;
    int offset;
    value = 0;
    complete = 1;
    any = 0;
    for (int k = 0; k < size; k++) begin
      bit found;
      found = 0;
      for (int j = 0; j < 8; j++)
        if (r.present[j] && r.address[j] == byte_t'(base + k)) begin
          value |= longint'(r.data[j]) << (8 * k);
          found = 1;
          any = 1;
        end
      if (!found) complete = 0;
    end
    return value;
  endfunction

  function automatic bit field_matches(register_read r, byte_t base, int size, longint expected);
    for (int j = 0; j < 8; j++)
      if (r.present[j] && int'(r.address[j]) >= int'(base) && int'(r.address[j]) < int'(base) + size)
        if (r.data[j] != byte_t'(expected >> (8 * (int'(r.address[j]) - int'(base))))) return 0;
    return 1;
  endfunction

  // Find the last edge at or before which the lost count was cleared
  // The count restarts at the edge of each applied commit (the edge of word N) and in a core
  // reset. A snapshot sent or a window lost in the cycle of the edge carries or counts the old
  // count, so a window's snapshot is sent at edge end_slot + 4 and counts from the last clear
  // before that.
  function automatic int last_clear(int edge_slot);
    int found;
    found = -1;
    foreach (core_resets[i])
      if (core_resets[i].word0 != NEVER && core_resets[i].word0 <= edge_slot && core_resets[i].word0 > found)
        found = core_resets[i].word0;
    foreach (applied[i])
      if (applied[i].state == COMMIT_APPLIED && applied[i].word < edge_slot && applied[i].word > found)
        found = applied[i].word;
    return found;
  endfunction

  // Count the windows of an epoch that can have been lost between two edges
  function automatic int lost_between(int epoch, int after_edge, int before_edge, int first, int last);
    int result;
    result = 0;
    for (int i = first; i <= last; i++)
      if (monitor.done[i].core_epoch == epoch && monitor.done[i].end_slot + 4 > after_edge
          && monitor.done[i].end_slot + 4 < before_edge && possibly_lost(i))
        result++;
    return result;
  endfunction

  function automatic void validate_monitor_read(register_read r);
    bit has_sums;
    bit complete;
    bit any;
    longint count;
    longint lost;
    int found;
    int ring_index;
    int previous;
    register_read p;
    window_t w;
    window_t v;
    int clear_w;

    has_sums = 0;
    clear_w = -1;
    for (int j = 0; j < 8; j++)
      if (r.present[j] && r.address[j] >= ADDR_MON_SUM && r.address[j] < ADDR_MON_COUNT) has_sums = 1;
    count = field_value(r, ADDR_MON_COUNT, 1, complete, any);
    r.has_count = complete;
    r.count_value = int'(count);
    lost = field_value(r, ADDR_MON_LOST, 1, complete, any);
    r.has_lost = complete;
    r.lost_value = int'(lost);
    if (!has_sums) return;

    // Identify the window
    found = -2;
    for (int i = monitor.done.size() - 1; i >= 0; i--) begin
      w = monitor.done[i];
      if (w.end_slot >= r.header_slot) continue;
      if (field_matches(r, ADDR_MON_SUM, 5, w.sum) && field_matches(r, ADDR_MON_SQUARES, 6, w.squares)) begin
        found = i;
        break;
      end
    end
    if (found == -2 && field_matches(r, ADDR_MON_SUM, 5, 0) && field_matches(r, ADDR_MON_SQUARES, 6, 0)) found = -1;
    r.window_number = found;
    ring_index = ring_reset_before(r.header_slot);

    if (found == -2) begin
      fail($sformatf("monitor read of frame %0d agrees with no complete window", r.frame));
      return;
    end

    if (found == -1) begin
      if (r.has_count && r.count_value != 0) fail($sformatf("monitor read of frame %0d: zero sums with MON_COUNT %0d", r.frame, r.count_value));
      if (r.has_lost && r.lost_value != 0) fail($sformatf("monitor read of frame %0d: zero sums with MON_LOST %0d", r.frame, r.lost_value));
      foreach (monitor.done[i])
        if (ring_index >= 0 && monitor.done[i].end_slot >= ring_resets[ring_index].release_slot
            && monitor.done[i].end_slot < r.header_slot - 400 && !possibly_lost(i))
          fail($sformatf("monitor read of frame %0d returns cleared results, but window %0d ended at slot %0d",
                         r.frame, i, monitor.done[i].end_slot));
    end else begin
      w = monitor.done[found];
      monitor_reads_identified++;
      if (r.has_lost && r.lost_value > most_lost) most_lost = r.lost_value;
      if (r.has_lost && r.lost_value > w.index)
        fail($sformatf("monitor read of frame %0d: MON_LOST %0d exceeds the %0d windows before it", r.frame, r.lost_value, w.index));

      // Only windows lost since the last clear may count
      clear_w = last_clear(w.end_slot + 4);
      if (r.has_lost) begin
        int possible;
        possible = lost_between(w.core_epoch, clear_w, w.end_slot + 4, 0, found - 1);
        if (r.lost_value > possible)
          fail($sformatf("monitor read of frame %0d: MON_LOST %0d, but only %0d windows since slot %0d can have been lost",
                         r.frame, r.lost_value, possible, clear_w));
        if (r.lost_value > 0)
          foreach (applied[i])
            if (applied[i].state == COMMIT_APPLIED && applied[i].word == clear_w) begin
              restarted_nonzero++;
              break;
            end
        foreach (applied[i])
          if (applied[i].state == COMMIT_APPLIED && applied[i].word > w.end_slot + 4 && applied[i].word < r.header_slot
              && r.lost_value > 0 && read_overlaps(applied[i].word - 4, applied[i].word + 4)) begin
            older_count_reads++;
            $display("[%t] %s: read of frame %0d returns the window ending at slot %0d, held by reads over the commit at slot %0d, with MON_LOST %0d",
                     $time, test_name, r.frame, w.end_slot, applied[i].word, r.lost_value);
            break;
          end
      end

      // Newer windows must have been taken unless lost
      for (int i = found + 1; i < monitor.done.size(); i++)
        if (monitor.done[i].end_slot < r.header_slot - 400 && !possibly_lost(i))
          fail($sformatf("monitor read of frame %0d returns window %0d, but window %0d ended at slot %0d and was not lost",
                         r.frame, found, i, monitor.done[i].end_slot));
    end

    // Compare with the previous read of this ring epoch
    previous = -1;
    for (int i = 0; i < last_identified.size(); i++)
      if (reads[last_identified[i]].ring_epoch == r.ring_epoch) previous = last_identified[i];
    if (previous >= 0) begin
      p = reads[previous];
      if (found >= 0 && p.window_number >= 0 && found < p.window_number)
        fail($sformatf("monitor read of frame %0d returns window %0d, older than window %0d read before", r.frame,
                       found, p.window_number));
      if (found == -1 && p.window_number >= 0)
        fail($sformatf("monitor read of frame %0d returns cleared results after window %0d", r.frame, p.window_number));
      if (found >= 0 && p.window_number >= 0 && r.has_count && p.has_count && r.has_lost && p.has_lost) begin
        v = monitor.done[p.window_number];
        w = monitor.done[found];
        if (v.core_epoch == w.core_epoch && r.lost_value < 255 && last_clear(v.end_slot + 4) == clear_w) begin
          int delivered;
          int possible;
          delivered = (r.count_value - p.count_value + 256) % 256;
          if (r.lost_value < p.lost_value)
            fail($sformatf("MON_LOST falls from %0d to %0d", p.lost_value, r.lost_value));
          if (delivered != (w.index - v.index) - (r.lost_value - p.lost_value))
            fail($sformatf("MON_COUNT moved by %0d from window %0d to %0d with MON_LOST %0d to %0d", delivered,
                           v.index, w.index, p.lost_value, r.lost_value));
          possible = 0;
          for (int i = p.window_number + 1; i <= found; i++) if (possibly_lost(i)) possible++;
          if (r.lost_value - p.lost_value > possible)
            fail($sformatf("MON_LOST rose by %0d from window %0d to %0d, but only %0d windows ended during a read",
                           r.lost_value - p.lost_value, v.index, w.index, possible));
        end else if (v.core_epoch == w.core_epoch && r.lost_value < 255) begin
          int delivered;
          int uncounted;
          int possible;

          // A clear between the two windows: the windows lost up to it are uncounted
          delivered = (r.count_value - p.count_value + 256) % 256;
          uncounted = (w.index - v.index) - r.lost_value - delivered;
          possible = lost_between(w.core_epoch, v.end_slot + 4, clear_w + 1, p.window_number + 1, found);
          if (uncounted < 0 || uncounted > possible)
            fail($sformatf("MON_COUNT moved by %0d from window %0d to %0d with MON_LOST %0d after a clear at slot %0d, so %0d windows were lost before it, of %0d possible",
                           delivered, v.index, w.index, r.lost_value, clear_w, uncounted, possible));
          restarts_checked++;
        end
      end
    end
    if (r.has_count && r.has_lost) last_identified.push_back(index_of(r));
  endfunction

  function automatic int index_of(register_read r);
    foreach (reads[i]) if (reads[i] == r) return i;
    return -1;
  endfunction

  function automatic void validate_reads(bit final_pass);
    register_read r;
    while (pending_reads.size() > 0) begin
      r = pending_reads[0];
      if (!final_pass && r.end_slot + 8 >= cfg_filled) break;
      void'(pending_reads.pop_front());
      for (int j = 0; j < 8; j++)
        if (r.present[j] && r.address[j] == ADDR_STATUS) check_status(r.data[j], r.edge_of[j]);
      validate_monitor_read(r);
      r.validated = 1;
      reads_validated++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Host tasks

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  function automatic ring_frame make_frame(bit [3:0] destination, bit write, byte_t address, byte_t data[$], int count);
    ring_frame f;
    f = new(frames.size());
    f.bytes.push_back({destination, write, 3'(count - 1)});
    f.bytes.push_back(address);
    for (int j = 0; j < count; j++) f.bytes.push_back(write ? data[j] : byte_t'(pick(0, 255)));
    f.mine = destination == ring_id;
    f.read = !write;
    f.write = write;
    frames.push_back(f);
    return f;
  endfunction

  function automatic ring_frame raw_frame(byte_t data[$]);
    ring_frame f;
    f = new(frames.size());
    f.bytes = data;
    f.mine = data[0][7:4] == ring_id;
    f.read = !data[0][3];
    f.write = data[0][3];
    frames.push_back(f);
    return f;
  endfunction

  task automatic send(ring_frame f, int gap = 1);
    f.gap = gap;
    tx_queue.push_back(f);
  endtask

  task automatic wait_frame(ring_frame f);
    while (!f.done) @(ring_tick);
  endtask

  task automatic ring_write(byte_t address, byte_t data[$]);
    ring_frame f;
    f = make_frame(ring_id, 1, address, data, data.size());
    send(f);
    wait_frame(f);
  endtask

  task automatic ring_read_frame(byte_t address, int count, output ring_frame f);
    byte_t none[$];
    f = make_frame(ring_id, 0, address, none, count);
    send(f);
    wait_frame(f);
  endtask

  task automatic ring_read(byte_t address, int count, output byte_t data[8]);
    ring_frame f;
    ring_read_frame(address, count, f);
    data = f.reply;
  endtask

  function automatic void settings_bytes(settings_t s, output byte_t low[$], output byte_t high[$]);
    low.delete();
    high.delete();
    low.push_back(s.level[7:0]);
    low.push_back({6'b0, s.level[9:8]});
    for (int k = 0; k < 3; k++) begin
      low.push_back(s.gain[k][7:0]);
      low.push_back({6'b0, s.gain[k][9:8]});
    end
    high.push_back(s.gain[3][7:0]);
    high.push_back({6'b0, s.gain[3][9:8]});
    high.push_back({4'b0, s.bypass});
    high.push_back({3'b0, s.window});
    high.push_back({7'b0, s.monitor});
  endfunction

  // Write every setting and commit in the second frame
  task automatic write_settings(settings_t s, bit commit, output commit_record c);
    byte_t low[$];
    byte_t high[$];
    int count_before;
    ring_frame second;
    settings_bytes(s, low, high);
    if (commit) high.push_back(8'h01);

    // Send both frames one idle cycle apart
    count_before = commits.size();
    send(make_frame(ring_id, 1, ADDR_LEVEL, low, low.size()));
    second = make_frame(ring_id, 1, 8'h0A, high, high.size());
    send(second);
    wait_frame(second);
    c = null;
    if (commits.size() > count_before) c = commits[commits.size() - 1];
    if (c == null)
      if (commit) fail("commit write created no commit");
  endtask

  // Poll STATUS until COMMIT_BUSY clears
  task automatic wait_not_busy(int limit_edges, output byte_t status);
    ring_frame f;
    ring_frame polls[$];
    byte_t none[$];
    int start;
    start = ring_edge;

    // Keep a second poll on the ring, so that the polls follow each other four ring cycles apart
    polls.push_back(make_frame(ring_id, 0, ADDR_STATUS, none, 1));
    send(polls[0]);
    forever begin
      polls.push_back(make_frame(ring_id, 0, ADDR_STATUS, none, 1));
      send(polls[$]);
      wait_frame(polls[0]);
      f = polls.pop_front();
      status = f.reply[0];
      if (status[0] == 1'b0) begin
        foreach (commits[i])
          if (commits[i].write_edge < f.first_edge && !commits[i].complete_seen) begin
            commits[i].complete_seen = 1;
            commits[i].hi_seen = slot_of_edge(f.first_edge + 5) + 2;
            commits[i].clear_edge = f.first_edge;
          end
        return;
      end
      if (ring_edge - start > limit_edges) begin
        fail($sformatf("COMMIT_BUSY still set %0d ring cycles after the commit", ring_edge - start));
        return;
      end
    end
  endtask

  task automatic read_commit_word(output int word);
    byte_t data[8];
    ring_read(ADDR_COMMIT_WORD, 4, data);
    word = {data[3], data[2], data[1], data[0]};
  endtask

  // Commit and place the commit by reading COMMIT_WORD
  task automatic commit_and_read(settings_t s);
    commit_record c;
    byte_t status;
    int word;
    write_settings(s, 1, c);
    if (c == null) return;
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    learn_timing(c);
  endtask

  // Commit timing
  // Word N of a commit follows the ring edge that takes the last byte of its frame by a fixed
  // number of ring edges and then of core edges. Both are learnt from the commits read so far,
  // so that a window can be made to end at N - 4.
  int timing_edges[$];
  int timing_words[$];

  function automatic int slot_at(realtime moment);
    return int'($floor((moment - clk_time0) / period_ns));
  endfunction

  function automatic int edge_slot(int edge_number);
    return slot_at(ring_time0 + real'(edge_number) * RING_PERIOD_NS);
  endfunction

  function automatic void learn_timing(commit_record c);
    if (c.state != COMMIT_APPLIED || c.queued || core_in_reset_at(c.write_slot) || c.word - c.write_slot > commit_slots)
      return;
    timing_edges.push_back(c.write_edge);
    timing_words.push_back(c.word);
  endfunction

  function automatic int predict_word(int edge_number);
    int offset;
    int other;
    bit fits;
    for (int delay = 0; delay < 8; delay++) begin
      fits = timing_edges.size() >= 3;
      offset = 0;
      foreach (timing_edges[i]) begin
        other = timing_words[i] - edge_slot(timing_edges[i] + delay);
        if (i == 0) offset = other;
        else if (other != offset) fits = 0;
      end
      if (fits) return edge_slot(edge_number + delay) + offset;
    end
    return -1;
  endfunction

  task automatic core_reset(int cycles, bit joint = 0);
    core_joint_request = joint;
    core_assert_request = 1;
    @(core_tick);
    wait_core(cycles - 1);
    core_release_request = 1;
    @(core_tick);
  endtask

  // Assert ring_rst_n at a byte of a frame (offset from its header) for the minimum length
  task automatic ring_reset_at(ring_frame f, int offset, int cycles, bit joint);
    reset_done = 0;
    reset_offset = offset;
    reset_frame = f;
    while (!reset_done) @(ring_tick);
    if (joint) begin
      fork
        begin
          wait_ring(cycles - 1);
          ring_release_request = 1;
          @(ring_tick);
        end
        begin
          core_joint_request = 1;
          core_assert_request = 1;
          @(core_tick);
          wait_core(int'(real'(cycles) * RING_PERIOD_NS / period_ns) + 2);
          core_release_request = 1;
          @(core_tick);
          core_joint_request = 0;
        end
      join
    end else begin
      wait_ring(cycles - 1);
      ring_release_request = 1;
      @(ring_tick);
    end
  endtask

  task automatic ring_reset(int cycles);
    ring_assert_request = 1;
    @(ring_tick);
    wait_ring(cycles - 1);
    ring_release_request = 1;
    @(ring_tick);
  endtask

  task automatic joint_reset(int ring_cycles);
    fork
      begin
        ring_assert_request = 1;
        @(ring_tick);
        wait_ring(ring_cycles - 1);
        ring_release_request = 1;
        @(ring_tick);
      end
      begin
        core_joint_request = 1;
        core_assert_request = 1;
        @(core_tick);
        wait_core(int'(real'(ring_cycles + 1) * RING_PERIOD_NS / period_ns) + 2);
        core_release_request = 1;
        @(core_tick);
      end
    join
    core_joint_request = 0;
  endtask

  task automatic power_up();
    core_joint_request = 1;
    core_resets.push_back('{0, NEVER, 0, NEVER, 1});
    ring_resets.push_back('{0, NEVER, 0, NEVER});
    for (int s = 0; s < 3; s++) nocheck[s] = 1;
    for (int e = 0; e < 3; e++) ring_expect[e].kind = EXPECT_ANY;
    wait_ring(16);
    ring_release_request = 1;
    core_release_request = 1;
    @(ring_tick);
    core_joint_request = 0;
    wait_ring(2);
    $display("[%t] %s: power-up reset released, ring id %0d, ring phase %0d ps", $time, test_name, ring_id,
             ring_phase_ps);
  endtask

  function automatic settings_t random_settings(bit monitor_on, int window);
    settings_t s;
    s.level = 10'(carrier + pick(-6, 6));
    for (int k = 0; k < ROWS; k++) s.gain[k] = 10'(pick(24, 72));
    s.bypass = '0;
    s.window = 5'(window);
    s.monitor = monitor_on;
    return s;
  endfunction

  task automatic other_node_frame(int gap);
    ring_frame f;
    byte_t data[$];
    bit [3:0] other;
    int count;
    other = 4'(ring_id + pick(1, 15));
    count = pick(1, 8);
    for (int j = 0; j < count; j++) data.push_back(byte_t'(pick(0, 255)));
    f = make_frame(other, next_random() % 2, byte_t'(pick(0, 255)), data, count);
    send(f, gap);
  endtask

  //--------------------------------------------------------------------------
  // Tests

  int traffic_first = 0;
  int traffic_last = 0;

  task automatic test_workload();
    settings_t s;
    int cycles;
    int valid_out;
    int figure_first;
    int figure_last;
    byte_t data[8];
    cycles = 12000;
    void'($value$plusargs("cycles=%d", cycles));
    source_mode = SOURCE_REALISTIC;
    valid_mode = VALID_ALWAYS;
    power_up();
    s = random_settings(1, 7);
    commit_and_read(s);
    traffic_first = clk_edge;
    $display("[%t] workload: %0d cycles of sustained traffic with commits over the ring", $time, cycles);
    while (clk_edge < traffic_first + cycles) begin
      s = random_settings(1, 7);
      commit_and_read(s);
      other_node_frame(1);
      ring_read(ADDR_MON_SQUARES, 8, data);
      ring_read(ADDR_MON_SUM, 8, data);
      wait_ring(pick(4, 40));
      $display("[%t] workload: cycle %0d of %0d", $time, clk_edge - traffic_first, cycles);
    end
    traffic_last = clk_edge;
    wait_core(LATENCY + 8);

    // Measure the output rate over the traffic interval
    figure_first = traffic_first + LATENCY + 4;
    figure_last = traffic_last + LATENCY - 4;
    valid_out = 0;
    for (int t = figure_first; t < figure_last; t++) if (out_v[t - LATENCY + 1] === 1'b1) valid_out++;
    $display("FIGURE samples_per_cycle %0.2f", 32.0 * real'(valid_out) / real'(figure_last - figure_first));
    $display("FIGURE cycles %0d", figure_last - figure_first);
    $display("FIGURE traffic_start_ns %0.1f", real'(figure_first) * period_ns);
    $display("FIGURE traffic_end_ns %0.1f", real'(figure_last) * period_ns);
  endtask

  task automatic start_after(ring_frame f, int core_cycles);
    while (f.last_edge < 0 || ring_edge < f.last_edge) @(core_tick);
    wait_core(core_cycles);
  endtask

  // The trials' commit frames write from GAIN3 on. Below four iterations that changes no output,
  // so a commit could not be placed by the output words. Write the level and lower gains first.
  task automatic write_present_rows(byte_t low[$]);
    if (ITERATIONS < ROWS) ring_write(ADDR_LEVEL, low);
  endtask

  // Core reset in one cycle of a commit transfer
  bit trial_settings_written = 0;

  // Write new settings for the next core reset trial, without a commit: the gain of the top row, or
  // below four iterations the level and gain 0. The frame is short enough to pass within a
  // core reset of minimum length.
  function automatic ring_frame trial_settings_frame();
    settings_t s;
    byte_t low[$];
    byte_t high[$];
    s = random_settings(0, 10);
    settings_bytes(s, low, high);
    trial_settings_written = 1;
    if (ITERATIONS < ROWS) return make_frame(ring_id, 1, ADDR_LEVEL, low[0:3], 4);
    return make_frame(ring_id, 1, 8'h0A, high[0:1], 2);
  endfunction

  task automatic core_reset_trial(int offset);
    commit_record c;
    byte_t none[$];
    byte_t commit_byte[$];
    byte_t status;
    ring_frame f;
    ring_frame g;
    int word;
    int count_before;
    if (!trial_settings_written) begin
      f = trial_settings_frame();
      send(f);
      wait_frame(f);
    end
    commit_byte.push_back(8'h01);
    count_before = commits.size();
    f = make_frame(ring_id, 1, ADDR_COMMIT, commit_byte, 1);
    send(f);
    start_after(f, offset);
    if (commits.size() == count_before) begin
      fail("commit frame created no commit");
      return;
    end
    c = commits[commits.size() - 1];

    // Write the next trial's settings while the core is in reset. The commit is already in its
    // holding register, so they change only the programmer registers.
    send(trial_settings_frame());
    core_reset(128);

    // Access the ring in the first ring cycle after the core leaves reset
    while (clk_edge < core_word0) @(core_tick);
    f = make_frame(ring_id, 0, ADDR_STATUS, none, 1);
    send(f);
    wait_not_busy(60, status);

    // Read STATUS behind COMMIT_WORD, whose frame outlasts the six ring cycles that CORE_RESET
    // takes to settle
    f = make_frame(ring_id, 0, ADDR_COMMIT_WORD, none, 4);
    g = make_frame(ring_id, 0, ADDR_STATUS, none, 1);
    send(f);
    send(g);
    wait_frame(g);
    word = {f.reply[3], f.reply[2], f.reply[1], f.reply[0]};
    status = g.reply[0];
    if (status[1] == 1'b0) begin
      resolve_commit(c, current_word0() + word);
      $display("[%t] resets: commit applied after the core reset, at word %0d", $time, word);
    end else begin
      resolve_commit(c, core_resets[core_resets.size() - 2].word0 + word);
      $display("[%t] resets: commit applied before the core reset, at word %0d", $time, word);
    end
  endtask

  // Ring reset in one cycle of a commit transfer
  task automatic ring_reset_trial(int offset, bit joint);
    settings_t s;
    commit_record c;
    byte_t low[$];
    byte_t high[$];
    byte_t status;
    ring_frame f;
    int count_before;
    s = random_settings(0, 10);
    settings_bytes(s, low, high);
    high.push_back(8'h01);
    write_present_rows(low);
    count_before = commits.size();
    f = make_frame(ring_id, 1, 8'h0A, high, high.size());
    send(f);

    // Offsets below zero fall inside the commit frame
    ring_reset_at(f, f.bytes.size() - 1 + offset, 16, joint);
    c = null;
    if (commits.size() > count_before) c = commits[commits.size() - 1];
    if (c != null) c.infer = 1;

    // Access the ring at the first cycle that the node accepts
    f = make_frame(ring_id, 0, ADDR_STATUS, low, 1);
    send(f, 1);
    wait_not_busy(60, status);
  endtask

  task automatic test_resets();
    settings_t s;
    commit_record c;
    byte_t status;
    byte_t data[8];
    int word;
    int apply_cycles;
    int transfer_edges;
    int span;
    byte_t gain[$];
    byte_t commit_byte[$];
    source_mode = SOURCE_REALISTIC;
    valid_mode = VALID_ALWAYS;
    power_up();

    // Write only gain 0 and commit: the other settings stay at their defaults
    gain.push_back(8'h55);
    gain.push_back(8'h00);
    ring_write(8'h04, gain);
    commit_byte.push_back(8'h01);
    ring_write(ADDR_COMMIT, commit_byte);
    c = commits[commits.size() - 1];
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    $display("[%t] resets: gain 0 alone committed at word %0d", $time, word);

    // The seeds share the commits written while the core is in reset: seed 1 has a commit held over
    // the reset, seed 2 a commit queued behind it
    if (seed % 3 == 1) commit_in_core_reset();
    if (seed % 3 == 2) commit_queued_in_core_reset();

    // Measure one transfer: the commit word and the cycle COMMIT_BUSY reads clear
    s = random_settings(0, 10);
    commit_and_read(s);
    c = commits[commits.size() - 1];
    apply_cycles = c.word - c.write_slot;
    transfer_edges = c.clear_edge - c.write_edge;
    $display("[%t] resets: a commit lands %0d cycles after its write and COMMIT_BUSY reads clear after %0d ring cycles",
             $time, apply_cycles, transfer_edges);

    // Core reset alone: seven-cycle steps over the whole transfer, single cycles around the commit
    // word. Each seed takes every third point, so three seeds cover them all.
    span = int'(real'(transfer_edges + 1) * RING_PERIOD_NS / period_ns);
    for (int offset = 0; offset <= span; offset += 7) begin
      if ((offset / 7) % 3 != (seed - 1) % 3) continue;
      if (offset >= apply_cycles - 12 && offset <= apply_cycles + 6) continue;
      $display("[%t] resets: core reset %0d cycles after the commit frame", $time, offset);
      core_reset_trial(offset);
    end
    for (int offset = apply_cycles - 12; offset <= apply_cycles + 6; offset++) begin
      if (offset < 0 || (offset + 300) % 3 != (seed - 1) % 3) continue;
      $display("[%t] resets: core reset %0d cycles after the commit frame", $time, offset);
      core_reset_trial(offset);
    end

    // Ring reset alone and both together, from inside the commit frame to the end of the transfer
    for (int offset = -2; offset <= transfer_edges + 2; offset++) begin
      if ((offset + 300) % 3 != (seed - 1) % 3) continue;
      $display("[%t] resets: ring reset at ring cycle %0d of the commit", $time, offset);
      ring_reset_trial(offset, 0);
      $display("[%t] resets: joint reset at ring cycle %0d of the commit", $time, offset);
      ring_reset_trial(offset, 1);
    end

    // Core, ring and joint resets in a snapshot transfer, 0 to 88 cycles after the window ends
    for (int i = 0; i < 4; i++) begin
      int kind;
      int offset;
      kind = (i + seed) % 3;
      offset = 24 * i + 8 * ((seed - 1) % 3);
      snapshot_reset_trial(kind, offset);
    end

    // Pairs of single resets near each other
    reset_pairs();
    wait_core(2 * LATENCY);
  endtask

  // Commit while the core is in reset, then write a gain without commit
  task automatic commit_in_core_reset();
    settings_t s;
    commit_record c;
    byte_t status;
    byte_t data[8];
    byte_t gain[$];
    int word;
    core_joint_request = 0;
    core_assert_request = 1;
    @(core_tick);
    s = random_settings(1, 7);
    write_settings(s, 1, c);
    gain.delete();
    gain.push_back(8'(pick(80, 120)));
    gain.push_back(8'h00);
    ring_write(8'h06, gain);

    // Change every other programmer register too; none of it may reach the core
    gain.delete();
    gain.push_back(8'(pick(1, 200)));
    gain.push_back(8'h01);
    ring_write(ADDR_LEVEL, gain);
    gain.delete();
    gain.push_back(8'h0f);
    gain.push_back(8'd9);
    gain.push_back(8'h00);
    ring_write(8'h0c, gain);
    ring_read(ADDR_STATUS, 1, data);
    if (data[0][1:0] != 2'b11) fail($sformatf("STATUS reads %02h with a commit waiting in core reset", data[0]));
    wait_core(8);
    core_release_request = 1;
    @(core_tick);
    wait_not_busy(60, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    $display("[%t] resets: commit held over a core reset applied at word %0d", $time, word);

    // Read the monitor after two windows of the committed length
    wait_core(2 * 128);
    read_monitor();

  endtask

  // A second commit while one waits in reset is queued, not lost
  task automatic commit_queued_in_core_reset();
    settings_t s;
    commit_record c;
    byte_t status;
    byte_t gain[$];
    byte_t commit_byte[$];
    int word;
    core_joint_request = 0;
    core_assert_request = 1;
    @(core_tick);
    s = random_settings(0, 10);
    write_settings(s, 1, c);
    c.infer = 1;

    // Change the gain of a row present (row 2 at four iterations), which the queued commit must carry
    gain.push_back(8'(pick(90, 130)));
    gain.push_back(8'h00);
    ring_write(8'(ADDR_GAIN + 2 * (ITERATIONS / 2)), gain);
    commit_byte.push_back(8'h01);
    ring_write(ADDR_COMMIT, commit_byte);

    wait_core(8);
    core_release_request = 1;
    @(core_tick);
    wait_not_busy(100, status);
    read_commit_word(word);
    resolve_commit(commits[commits.size() - 1], current_word0() + word);
    $display("[%t] resets: queued commit applied at word %0d", $time, word);
  endtask

  // Reset while a snapshot crosses to the ring side
  task automatic snapshot_reset_trial(int kind, int offset);
    settings_t s;
    int windows;
    int next_end;
    byte_t data[8];
    string names[3];
    names = '{"core", "ring", "joint"};

    // Enable the monitor at W = 7 unless the core still runs it, as after a ring reset alone
    if (!fill_settings.monitor || fill_settings.window != 5'd7) begin
      commit_record c;
      byte_t status;
      byte_t values[$];
      int word;
      int count_before;
      values = '{8'd7, 8'h01, 8'h01};
      count_before = commits.size();
      ring_write(ADDR_WINDOW, values);
      if (commits.size() == count_before) begin
        fail("monitor commit frame created no commit");
        return;
      end
      c = commits[commits.size() - 1];
      wait_not_busy(40, status);
      read_commit_word(word);
      resolve_commit(c, current_word0() + word);
    end

    // Wait for the checker to see a window, then aim at the next one
    windows = monitor.done.size();
    while (monitor.done.size() == windows) @(core_tick);
    next_end = monitor.done[$].end_slot + (1 << 7);
    while (clk_edge < next_end + offset - 1) @(core_tick);
    $display("[%t] resets: %s reset %0d cycles after a window ends", $time, names[kind], offset);
    case (kind)
      0: core_reset(128);
      1: ring_reset(16);
      default: joint_reset(16);
    endcase
    wait_ring(2);
    read_monitor();
  endtask

  // Read both monitor sums in back-to-back frames
  task automatic read_monitor();
    ring_frame f;
    byte_t none[$];
    send(make_frame(ring_id, 0, ADDR_MON_SQUARES, none, 8));
    f = make_frame(ring_id, 0, ADDR_MON_SUM, none, 8);
    send(f);
    wait_frame(f);
  endtask

  //--------------------------------------------------------------------------
  // Reset pairs
  //
  // A pair is one reset of each side. The offset is the assertion of the second reset less the
  // release of the first, in ring cycles, so a negative offset is an overlap. An overlap below 16
  // ring cycles may act as two single resets or as a joint reset, so the testbench knows the
  // handshake toggles after such a pair only where they were both clear before it.

  localparam int PAIR_RING_CYCLES = 17;
  localparam int PAIR_CORE_CYCLES = 129;

  typedef struct {
    bit core_first;
    real offset;
    int commit_toggle;
    int snapshot_toggle;
    bit failed;
  } pair_result_t;

  typedef struct {
    bit first;
    bit first_core;
    real first_offset;
    bit second_core;
    real second_offset;
    int commit_toggle;
    int snapshot_toggle;
  } pair_group_t;

  pair_result_t pair_results[$];
  int commit_toggle = -1;
  int snapshot_toggle = -1;
  int snapshot_from = 0;

  function automatic realtime ring_change_time(int r);
    return ring_time0 + real'(r) * RING_PERIOD_NS + RING_PERIOD_NS / 2.0;
  endfunction

  // Return the clk edge whose falling edge lies nearest a moment
  function automatic int core_change_near(realtime moment);
    return int'((moment - clk_time0 - clk_high_ns) / period_ns);
  endfunction

  // Wait until just after the falling edge that follows rising edge t
  task automatic wait_core_edge(int t);
    do @(core_tick); while (clk_edge < t);
  endtask

  task automatic wait_ring_edge(int r);
    do @(ring_tick); while (ring_edge < r);
  endtask

  function automatic int snapshots_sent(int first_slot, int last_slot);
    int count;
    count = 0;
    foreach (monitor.done[i])
      if (monitor.done[i].end_slot >= first_slot && monitor.done[i].end_slot + 4 < last_slot) count++;
    return count;
  endfunction

  function automatic string pair_text(bit core_first, real offset);
    string text;
    if (core_first) text = "core reset first";
    else text = "ring reset first";
    if (offset < 0.0) return $sformatf("%s, overlap %0.2f ring cycles", text, -offset);
    return $sformatf("%s, gap %0.2f ring cycles", text, offset);
  endfunction

  // Drive a pair with both resets at their minimum length, the core reset longer where the overlap
  // needs it. Each pin changes at a falling edge of its own clock, which is all that its
  // synchronizer can tell apart, so the offset has the resolution of one clk cycle.
  task automatic reset_pair(bit core_first, real offset, int aim_first, int aim_last, output real realized,
                            output int first_slot);
    int ring_assert;
    int core_assert;
    int core_cycles;
    real offset_ns;
    realtime ring_fall;
    realtime ring_rise;
    realtime core_fall;
    realtime core_rise;
    offset_ns = offset * RING_PERIOD_NS;
    core_cycles = PAIR_CORE_CYCLES;
    if (offset < 0.0 && int'((RING_PERIOD_NS - offset_ns) / period_ns) + 1 > core_cycles)
      core_cycles = int'((RING_PERIOD_NS - offset_ns) / period_ns) + 1;

    // Place the clk edges against the ring edges
    ring_assert = ring_edge + 2;
    if (core_first) begin
      forever begin
        core_assert = core_change_near(ring_change_time(ring_assert) - offset_ns) - core_cycles;
        if (core_assert >= clk_edge + 3 && core_assert >= aim_first) break;
        ring_assert++;
      end
      if (core_assert > aim_last)
        fail($sformatf("pair planned at slot %0d, after the aimed slots %0d to %0d", core_assert, aim_first, aim_last));
      first_slot = core_assert + 1;
    end else begin
      core_assert = core_change_near(ring_change_time(ring_assert + PAIR_RING_CYCLES) + offset_ns);
      first_slot = slot_of_edge(ring_assert + 1);
    end

    fork
      begin
        wait_ring_edge(ring_assert - 1);
        ring_assert_request = 1;
        @(ring_tick);
        ring_fall = $realtime;
        wait_ring(PAIR_RING_CYCLES - 1);
        ring_release_request = 1;
        @(ring_tick);
        ring_rise = $realtime;
      end
      begin
        wait_core_edge(core_assert - 1);
        core_joint_request = 1;
        core_assert_request = 1;
        @(core_tick);
        core_fall = $realtime;
        core_joint_request = 0;
        wait_core(core_cycles - 1);
        core_release_request = 1;
        @(core_tick);
        core_rise = $realtime;
      end
    join
    if (core_first) realized = (ring_fall - core_rise) / RING_PERIOD_NS;
    else realized = (core_fall - ring_rise) / RING_PERIOD_NS;
  endtask

  // Joint reset that clears both handshakes for certain. Every call follows the end of a ring frame,
  // just after a falling edge of ring_clk, so the core reset is asserted first. It is also released
  // last, so both resets are low together for the whole 16 ring cycles.
  task automatic realign_handshakes();
    joint_reset(16);
    wait_ring(2);
    commit_toggle = 0;
    snapshot_toggle = 0;
    snapshot_from = clk_edge;
  endtask

  // Frame that commits the bypass of random rows present and the monitor settings
  function automatic ring_frame monitor_commit_frame(bit monitor_on, int window);
    byte_t values[$];
    values = '{8'(pick(1, (1 << ITERATIONS) - 1)), 8'(window), {7'b0, monitor_on}, 8'h01};
    return make_frame(ring_id, 1, ADDR_BYPASS, values, 4);
  endfunction

  // Wait for a commit frame's commit to be applied, read its word and place it
  task automatic finish_commit(ring_frame f, int count_before, bit read_status, output int word_slot);
    commit_record c;
    byte_t none[$];
    byte_t status;
    ring_frame word_frame;
    ring_frame status_frame;
    int word;
    word_slot = -1;
    wait_frame(f);
    if (commits.size() == count_before) begin
      fail("commit frame created no commit");
      return;
    end
    c = commits[count_before];
    wait_not_busy(60, status);
    word_frame = make_frame(ring_id, 0, ADDR_COMMIT_WORD, none, 4);
    send(word_frame);
    if (read_status) begin
      status_frame = make_frame(ring_id, 0, ADDR_STATUS, none, 1);
      send(status_frame);
      wait_frame(status_frame);
    end else begin
      wait_frame(word_frame);
    end
    word = {word_frame.reply[3], word_frame.reply[2], word_frame.reply[1], word_frame.reply[0]};
    resolve_commit(c, current_word0() + word);
    learn_timing(c);
    word_slot = c.word;
    if (commit_toggle >= 0) commit_toggle = 1 - commit_toggle;
    if (read_status && status_frame.reply[0][1:0] != 2'b00)
      fail($sformatf("STATUS reads %02h after the commit at word %0d, COMMIT_BUSY or CORE_RESET still set",
                     status_frame.reply[0], word));
    $display("[%t] resets: commit applied at word %0d, bypass %04b, monitor %0d at W = %0d", $time, word,
             f.bytes[2][3:0], f.bytes[4][0], f.bytes[3]);
  endtask

  // Pair of resets, the registers and the output words at their defaults, then one commit
  task automatic pair_trial(bit core_first, real offset, int aim_first, int aim_last, bit monitor_next,
                            int window_next, output int word_slot);
    pair_result_t result;
    ring_frame word_frame;
    ring_frame count_frame;
    ring_frame status_frame;
    ring_frame commit_frame;
    byte_t none[$];
    real realized;
    int first_slot;
    int errors_before;
    int count_before;
    int word;
    errors_before = errors;
    @(core_tick);
    if (fill_settings.monitor && !core_first) fail("a ring reset first with the monitor running");
    reset_pair(core_first, offset, aim_first, aim_last, realized, first_slot);

    // Windows sent before the pair, and none in transfer at its start
    result.core_first = core_first;
    result.offset = realized;
    result.commit_toggle = commit_toggle;
    result.snapshot_toggle = -1;
    if (snapshot_toggle >= 0) result.snapshot_toggle = (snapshot_toggle + snapshots_sent(snapshot_from, first_slot)) % 2;
    foreach (monitor.done[i])
      if (monitor.done[i].end_slot >= first_slot - 80 && monitor.done[i].end_slot < first_slot + 4)
        fail($sformatf("window ending at slot %0d is in transfer at the pair", monitor.done[i].end_slot));
    if (result.commit_toggle == 0 && result.snapshot_toggle == 0) begin
      snapshot_from = clk_edge;
    end else begin
      commit_toggle = -1;
      snapshot_toggle = -1;
    end
    $display("[%t] resets: pair, %s, commit toggle %0d, snapshot toggle %0d", $time, pair_text(core_first, realized),
             result.commit_toggle, result.snapshot_toggle);

    // Let a transfer that nobody sent arrive, then read what the pair left and commit once
    while (clk_edge < core_word0 + int'(6.0 * RING_PERIOD_NS / period_ns)) @(core_tick);
    word_frame = make_frame(ring_id, 0, ADDR_COMMIT_WORD, none, 4);
    count_frame = make_frame(ring_id, 0, ADDR_MON_COUNT, none, 2);
    status_frame = make_frame(ring_id, 0, ADDR_STATUS, none, 1);
    commit_frame = monitor_commit_frame(monitor_next, window_next);
    send(word_frame);
    send(count_frame);
    send(status_frame);
    count_before = commits.size();
    send(commit_frame);
    wait_frame(status_frame);
    word = {word_frame.reply[3], word_frame.reply[2], word_frame.reply[1], word_frame.reply[0]};
    $display("[%t] resets: after the pair STATUS %02h, COMMIT_WORD %0d, MON_COUNT %0d, MON_LOST %0d", $time,
             status_frame.reply[0], word, count_frame.reply[0], count_frame.reply[1]);
    if (status_frame.reply[0] != 8'h02) fail($sformatf("STATUS reads %02h after the pair, not 02", status_frame.reply[0]));
    if (word != 0) fail($sformatf("COMMIT_WORD reads %0d after the pair, not 0", word));
    if (count_frame.reply[0] != 0 || count_frame.reply[1] != 0)
      fail($sformatf("MON_COUNT and MON_LOST read %0d and %0d after the pair, not 0", count_frame.reply[0],
                     count_frame.reply[1]));

    // The commit applies once and clears CORE_RESET
    finish_commit(commit_frame, count_before, 1, word_slot);
    result.failed = errors != errors_before;
    pair_results.push_back(result);
  endtask

  // Disable the monitor (W = 7) by a commit whose word falls after an odd number of windows
  task automatic stop_monitor_by_commit(int enable_word);
    ring_frame f;
    int windows;
    int target;
    int word;
    int count_before;

    // Land N between 24 words after the end of a window and 28 before the next one ends. The
    // frame sent now takes its last byte six ring edges on.
    windows = 1;
    while (enable_word + 128 * windows + 100 < expected_commit_word(ring_edge + 6)) windows += 2;
    target = enable_word + 128 * windows + 24;
    while (expected_commit_word(ring_edge + 6) < target) @(ring_tick);
    count_before = commits.size();
    f = monitor_commit_frame(0, 7);
    send(f);
    finish_commit(f, count_before, 0, word);
    $display("[%t] resets: monitor stopped by the commit at slot %0d, aimed at slot %0d after %0d windows", $time,
             word, target, windows);
  endtask

  // Stop the monitor by a core reset alone, between windows, after an odd number of them
  task automatic stop_monitor_by_core_reset(int enable_word, int window_words);
    int windows;
    int slot;
    windows = 1;
    while (enable_word + window_words * windows + 80 < clk_edge + 8) windows += 2;
    slot = enable_word + window_words * windows + 100;
    wait_core_edge(slot - 1);
    core_reset(PAIR_CORE_CYCLES);
    $display("[%t] resets: monitor stopped by a core reset alone at slot %0d, after %0d windows", $time, slot,
             windows);

    // Keep the core reset clearly apart from the pair, twice the longest gap of a pair
    wait_ring(6);
  endtask

  // Word N that a commit whose frame ends at a ring edge will take
  function automatic int expected_commit_word(int edge_number);
    int word;
    word = predict_word(edge_number);
    if (word < 0) word = edge_slot(edge_number) + 56;
    return word;
  endfunction

  // From cleared handshakes, a pair with nothing sent where the group has one, then a pair with the
  // toggles asked for. Both toggles set use windows of 256 words, which end soon after the commit
  // has been read back, and the snapshot toggle alone uses 128.
  task automatic pair_group(pair_group_t group);
    bit monitor_next;
    int window_next;
    int window_words;
    int enable_word;
    int windows;
    int aim_first;
    int aim_last;
    int count_before;
    ring_frame f;
    realign_handshakes();
    monitor_next = group.snapshot_toggle == 1;
    window_next = (group.commit_toggle == 1) ? 8 : 7;
    window_words = 1 << window_next;
    if (group.first) begin
      pair_trial(group.first_core, group.first_offset, 0, NEVER, monitor_next, window_next, enable_word);
    end else begin
      count_before = commits.size();
      f = monitor_commit_frame(monitor_next, window_next);
      send(f);
      finish_commit(f, count_before, 0, enable_word);
    end

    // Set the toggles for the second pair
    aim_first = 0;
    aim_last = NEVER;
    if (group.snapshot_toggle == 1 && group.commit_toggle == 0) begin
      stop_monitor_by_commit(enable_word);
    end else if (group.snapshot_toggle == 1 && !group.second_core) begin
      stop_monitor_by_core_reset(enable_word, window_words);
    end else if (group.snapshot_toggle == 1) begin
      // The core reset stops the monitor between two windows
      windows = 1;
      while (enable_word + window_words * windows + 80 < clk_edge + 8) windows += 2;
      aim_first = enable_word + window_words * windows + 80;
      aim_last = enable_word + window_words * windows + 120;
    end
    pair_trial(group.second_core, group.second_offset, aim_first, aim_last, 0, 7, enable_word);
  endtask

  function automatic string verdict_text(bit failed);
    if (failed) return "failed";
    return "passed";
  endfunction

  typedef struct {
    bit core_first;
    real low;
    real high;
    int commit_toggle;
    int snapshot_toggle;
  } pair_case_t;

  // List the cases of both orders. Eight spans of offset take a pair with a toggle set, both in
  // most: four from 3 ring cycles of overlap to 2 of gap, three of longer overlaps and one of longer
  // gaps. Four more take a pair with both toggles clear, at the ends of the ranges and near zero.
  function automatic void list_pair_cases(ref pair_case_t cases[$]);
    real spans[8][2];
    real clear_spans[4][2];
    int toggles[2][8][2];
    pair_case_t entry;
    spans = '{'{-3.0, -1.75}, '{-1.75, -0.5}, '{-0.5, 0.75}, '{0.75, 2.0}, '{-16.0, -14.5}, '{-14.5, -9.0},
              '{-9.0, -3.0}, '{2.0, 4.0}};
    clear_spans = '{'{-16.0, -15.5}, '{-0.25, 0.25}, '{3.5, 4.0}, '{-8.0, -4.0}};
    toggles = '{'{'{1, 0}, '{1, 1}, '{1, 1}, '{0, 1}, '{1, 1}, '{1, 0}, '{1, 1}, '{1, 1}},
                '{'{1, 1}, '{1, 1}, '{1, 0}, '{1, 1}, '{0, 1}, '{1, 1}, '{1, 0}, '{1, 1}}};
    for (int order = 0; order < 2; order++) begin
      entry.core_first = order;
      for (int k = 0; k < 8; k++) begin
        entry.low = spans[k][0];
        entry.high = spans[k][1];
        entry.commit_toggle = toggles[order][k][0];
        entry.snapshot_toggle = toggles[order][k][1];
        cases.push_back(entry);
      end
      for (int k = 0; k < 4; k++) begin
        entry.low = clear_spans[k][0];
        entry.high = clear_spans[k][1];
        entry.commit_toggle = 0;
        entry.snapshot_toggle = 0;
        cases.push_back(entry);
      end
    end
  endfunction

  // Pairs of this seed's third of the cases. Each case with a toggle set starts from cleared
  // handshakes, behind a case with both clear where one is left.
  task automatic reset_pairs();
    pair_case_t cases[$];
    pair_case_t set_cases[$];
    pair_case_t clear_cases[$];
    pair_group_t group;
    int failed;
    real lowest[2][2];
    real highest[2][2];
    int counts[2][3];
    string names[2];
    names = '{"ring", "core"};
    list_pair_cases(cases);
    foreach (cases[i])
      if (i % 3 == (seed - 1) % 3) begin
        if (cases[i].commit_toggle == 0 && cases[i].snapshot_toggle == 0) clear_cases.push_back(cases[i]);
        else set_cases.push_back(cases[i]);
      end
    $display("[%t] resets: %0d of %0d reset pair cases, %0d with a toggle set", $time,
             set_cases.size() + clear_cases.size(), cases.size(), set_cases.size());
    foreach (set_cases[i]) begin
      group.second_core = set_cases[i].core_first;
      group.second_offset = set_cases[i].low + (set_cases[i].high - set_cases[i].low) * real'(pick(0, 10000)) / 10000.0;
      group.commit_toggle = set_cases[i].commit_toggle;
      group.snapshot_toggle = set_cases[i].snapshot_toggle;
      group.first = clear_cases.size() > 0;
      if (group.first) begin
        group.first_core = clear_cases[0].core_first;
        group.first_offset = clear_cases[0].low
                             + (clear_cases[0].high - clear_cases[0].low) * real'(pick(0, 10000)) / 10000.0;
        void'(clear_cases.pop_front());
      end
      $display("[%t] resets: pair group %0d, %s reset first, toggles %0d and %0d wanted", $time, i,
               names[group.second_core], group.commit_toggle, group.snapshot_toggle);
      pair_group(group);
    end

    // Run the clear cases left over, one to a group
    while (clear_cases.size() > 0) begin
      int enable_word;
      realign_handshakes();
      pair_trial(clear_cases[0].core_first,
                 clear_cases[0].low + (clear_cases[0].high - clear_cases[0].low) * real'(pick(0, 10000)) / 10000.0,
                 0, NEVER, 0, 7, enable_word);
      void'(clear_cases.pop_front());
    end

    // Report what this seed covered
    for (int order = 0; order < 2; order++) begin
      lowest[order] = '{100.0, 100.0};
      highest[order] = '{-1.0, -1.0};
      counts[order] = '{0, 0, 0};
    end
    failed = 0;
    foreach (pair_results[i]) begin
      pair_result_t p;
      int kind;
      real size;
      p = pair_results[i];
      kind = p.offset < 0.0;
      size = (p.offset < 0.0) ? -p.offset : p.offset;
      if (size < lowest[p.core_first][kind]) lowest[p.core_first][kind] = size;
      if (size > highest[p.core_first][kind]) highest[p.core_first][kind] = size;
      if (p.commit_toggle == 1) counts[p.core_first][0]++;
      if (p.snapshot_toggle == 1) counts[p.core_first][1]++;
      if (p.commit_toggle == 0 && p.snapshot_toggle == 0) counts[p.core_first][2]++;
      if (p.failed) failed++;
      $display("resets: pair %0d, %s, toggles %0d and %0d, %s", i, pair_text(p.core_first, p.offset), p.commit_toggle,
               p.snapshot_toggle, verdict_text(p.failed));
    end
    for (int order = 0; order < 2; order++)
      $display("resets: %s reset first, gaps %0.2f to %0.2f and overlaps %0.2f to %0.2f ring cycles, %0d pairs with the commit toggle set, %0d with the snapshot toggle set, %0d with both clear",
               names[order], lowest[order][0], highest[order][0], lowest[order][1], highest[order][1], counts[order][0],
               counts[order][1], counts[order][2]);
    $display("resets: %0d of %0d pairs failed", failed, pair_results.size());
  endtask

  // Gains of 1 to 3.7 in magnitude whose three-bit groups cover every value but 000
  localparam logic [9:0] GAIN_PATTERNS[8] = '{10'h155, 10'h2AA, 10'h222, 10'h377, 10'h088, 10'h1DD, 10'h0FE,
                                               10'h380};

  task automatic test_gaps();
    settings_t s;
    power_up();
    source_mode = SOURCE_REALISTIC;

    // Single-cycle gaps
    valid_mode = VALID_RANDOM;
    valid_percent = 85;
    s = random_settings(1, 7);
    commit_and_read(s);
    wait_core(600);

    // Long gaps and short bursts
    $display("[%t] gaps: long gaps", $time);
    valid_mode = VALID_BURSTS;
    wait_core(1500);

    // Saturation extremes
    // Each setting stays in force through the next commit's transfer of about 600 cycles, so a
    // short wait after each commit is enough.
    source_mode = SOURCE_EXTREME;
    valid_mode = VALID_RANDOM;
    valid_percent = 70;
    for (int i = 0; i < 8; i++) begin
      s = random_settings(0, 10);
      s.level = (i % 2 == 0) ? 10'h200 : 10'h1FF;
      for (int k = 0; k < ROWS; k++) s.gain[k] = ((i + k) % 2 == 0) ? 10'h200 : 10'h1FF;
      if (i >= 4) s.gain[i % ITERATIONS] = 10'(pick(0, 1023));
      $display("[%t] gaps: extremes, level %0d", $time, $signed(s.level));
      commit_and_read(s);
      wait_core(60);
      if (i == 3) source_mode = SOURCE_UNIFORM;
    end
    valid_mode = VALID_ALWAYS;
    wait_core(200);

    // Walk every row through gains in which each group of bits 2j+1 to 2j-1 takes every value
    // but 000 at some step, on small samples so that the products seldom saturate
    source_mode = SOURCE_REALISTIC;
    s = random_settings(0, 10);
    for (int step = 0; step < 8; step++) begin
      for (int k = 0; k < ROWS; k++) s.gain[k] = GAIN_PATTERNS[(step + k) % 8];
      $display("[%t] gaps: gain patterns, %s", $time, settings_text(s));
      commit_and_read(s);
      wait_core(pick(20, 60));
    end
    wait_core(100);
  endtask

  task automatic test_commits();
    commit_record short_spans[$];
    settings_t s;
    commit_record c;
    byte_t status;
    int word;
    byte_t commit_byte[$];
    power_up();
    source_mode = SOURCE_REALISTIC;
    valid_mode = VALID_ALWAYS;

    // Level and gain changes at random ring phases
    for (int i = 0; i < 6; i++) begin
      s = random_settings(0, 10);
      if (i % 3 == 2) s.level = 10'(pick(0, 1023));
      $display("[%t] commits: %s", $time, settings_text(s));
      commit_and_read(s);
      wait_core(pick(0, 60));
    end

    // Set and clear each row's bypass over long spans. A row above the last iteration must
    // leave the output unchanged.
    for (int k = 0; k < ROWS; k++) begin
      s.bypass = 4'(1 << k);
      if (k < ITERATIONS) $display("[%t] commits: bypass row %0d", $time, k);
      else $display("[%t] commits: bypass row %0d, above the last iteration", $time, k);
      commit_and_read(s);
      wait_core(pick(50, 300));
      s.bypass = 0;
      s.gain[k] = 10'(pick(24, 72));
      commit_and_read(s);
    end

    // Set and clear each row's bypass at the shortest span the ring allows,
    // a commit frame followed one idle cycle later by a clearing commit frame
    for (int k = 0; k < ROWS; k++) begin
      byte_t low[$];
      byte_t high[$];
      byte_t clear[$];
      ring_frame set_frame;
      ring_frame clear_frame;
      s.bypass = 4'(1 << k) | 4'(pick(0, 15));
      settings_bytes(s, low, high);
      high.push_back(8'h01);
      clear = '{8'h00, {3'b0, s.window}, {7'b0, s.monitor}, 8'h01};
      ring_write(ADDR_LEVEL, low);
      set_frame = make_frame(ring_id, 1, 8'h0A, high, high.size());
      clear_frame = make_frame(ring_id, 1, ADDR_BYPASS, clear, clear.size());
      send(set_frame, 1);
      send(clear_frame, 1);
      wait_frame(clear_frame);
      short_spans.push_back(commits[commits.size() - 2]);
      short_spans.push_back(commits[commits.size() - 1]);
      commits[commits.size() - 2].infer = 1;
      s.bypass = 0;
      $display("[%t] commits: bypass row %0d set and cleared by back-to-back commits", $time, k);
      wait_not_busy(100, status);
      read_commit_word(word);
      resolve_commit(commits[commits.size() - 1], current_word0() + word);
    end

    // Bypass every row, then run fewer iterations by bypassing the lowest half
    s.bypass = 4'b1111;
    commit_and_read(s);
    wait_core(200);
    s.bypass = 4'((1 << (ITERATIONS / 2)) - 1);
    commit_and_read(s);
    wait_core(200);
    s.bypass = 4'b0000;
    commit_and_read(s);
    wait_core(200);

    if (ITERATIONS < ROWS) absent_rows_trials(s);

    // Report the bypass spans of the back-to-back commits
    for (int i = 0; i + 1 < short_spans.size(); i += 2) begin
      while (short_spans[i].state == COMMIT_WAITING) @(core_tick);
      if (short_spans[i].state == COMMIT_APPLIED && short_spans[i + 1].state == COMMIT_APPLIED)
        $display("[%t] commits: bypass %04b held for %0d words", $time, short_spans[i].values.bypass,
                 short_spans[i + 1].word - short_spans[i].word);
      else
        fail("a commit of a back-to-back pair was not applied");
    end

    // Seeds 1 and 2 read COMMIT_WORD across the end of a transfer
    if (seed % 3 != 0) commit_word_sweep();
  endtask

  // Read COMMIT_WORD in a four-byte frame that follows a commit frame after a growing gap, so that
  // the frame passes before, across and after the end of the transfer. The phase of clk against
  // ring_clk drifts by about a tenth of a clk cycle a ring cycle, so the steps meet it at various
  // phases.
  localparam int SWEEP_LAST_GAP = 8;

  task automatic commit_word_sweep();
    commit_record c;
    ring_frame commit_frame;
    ring_frame read_frame;
    byte_t commit_byte[$];
    byte_t none[$];
    byte_t status;
    int previous;
    int current;
    int reply;
    int count_before;
    int old_replies;
    int new_replies;
    int torn_replies;
    int quarters[4];
    real phase;
    string seen;
    commit_byte.push_back(8'h01);
    old_replies = 0;
    new_replies = 0;
    torn_replies = 0;
    quarters = '{0, 0, 0, 0};
    read_commit_word(previous);
    $display("[%t] commits: COMMIT_WORD read across the end of a transfer, from %0d", $time, previous);
    for (int gap = 1; gap <= SWEEP_LAST_GAP; gap++) begin
      count_before = commits.size();
      commit_frame = make_frame(ring_id, 1, ADDR_COMMIT, commit_byte, 1);
      read_frame = make_frame(ring_id, 0, ADDR_COMMIT_WORD, none, 4);
      send(commit_frame, gap);
      send(read_frame);
      wait_frame(read_frame);
      if (commits.size() == count_before) begin
        fail("commit frame of the sweep created no commit");
        return;
      end
      c = commits[count_before];
      wait_not_busy(60, status);
      read_commit_word(current);
      resolve_commit(c, current_word0() + current);

      // The reply must be one whole value, the previous N or the new one
      reply = {read_frame.reply[3], read_frame.reply[2], read_frame.reply[1], read_frame.reply[0]};
      phase = (ring_time0 + real'(commit_frame.last_edge) * RING_PERIOD_NS - clk_time0) / period_ns;
      phase = phase - $floor(phase);
      quarters[int'($floor(4.0 * phase))]++;
      if (reply == previous) begin
        old_replies++;
        seen = "the previous N";
      end else if (reply == current) begin
        new_replies++;
        seen = "the new N";
      end else begin
        torn_replies++;
        seen = "torn";
        fail($sformatf("COMMIT_WORD read %0d ring cycles after a commit frame returns %08h, neither %08h nor %08h",
                       gap, reply, previous, current));
      end
      $display("[%t] commits: gap %0d, clk phase %0.2f: COMMIT_WORD %0d, %s", $time, gap, phase, reply, seen);
      previous = current;
    end
    $display("commits: COMMIT_WORD sweep over gaps 1 to %0d: %0d previous, %0d new, %0d torn; clk phases by quarter %0d %0d %0d %0d",
             SWEEP_LAST_GAP, old_replies, new_replies, torn_replies, quarters[0], quarters[1], quarters[2], quarters[3]);
    if (old_replies == 0 || new_replies == 0) fail("the COMMIT_WORD sweep did not span the end of a transfer");
  endtask

  // Rows above the last iteration keep their gain and bypass registers. Commit them with
  // extreme and random values, read them back, and check every output word against the rows
  // present alone.
  task automatic absent_rows_trials(settings_t s);
    byte_t data[8];
    byte_t low[$];
    byte_t high[$];
    byte_t stored[$];
    for (int trial = 0; trial < 6; trial++) begin
      for (int k = ITERATIONS; k < ROWS; k++) begin
        case (trial % 3)
          0: s.gain[k] = 10'h200;
          1: s.gain[k] = 10'h1FF;
          default: s.gain[k] = 10'(pick(0, 1023));
        endcase
        s.bypass[k] = (trial + k) % 3 != 0;
      end

      // Keep the rows present running, with row 0 bypassed in one trial and a new gain in another
      for (int k = 0; k < ITERATIONS; k++) s.bypass[k] = 0;
      if (trial == 4) s.bypass[0] = 1;
      if (trial == 5) s.gain[0] = 10'(pick(24, 72));
      $display("[%t] commits: absent rows, %s", $time, settings_text(s));
      commit_and_read(s);
      wait_core(pick(100, 200));

      // Read back every gain and the bypass bits
      settings_bytes(s, low, high);
      stored = low[2:7];
      stored.push_back(high[0]);
      stored.push_back(high[1]);
      ring_read(ADDR_GAIN, 8, data);
      for (int j = 0; j < 8; j++)
        if (data[j] != stored[j])
          fail($sformatf("GAIN%0d byte %0d reads %02h, written %02h", j / 2, j % 2, data[j], stored[j]));
      ring_read(ADDR_BYPASS, 1, data);
      if (data[0] != high[2]) fail($sformatf("BYPASS reads %02h, written %02h", data[0], high[2]));
    end
  endtask

  task automatic back_to_back_reads(int pairs);
    ring_frame first;
    ring_frame second;
    byte_t none[$];
    for (int i = 0; i < pairs; i++) begin
      first = make_frame(ring_id, 0, ADDR_MON_SUM, none, 8);
      second = make_frame(ring_id, 0, ADDR_MON_SQUARES, none, 8);
      send(first, 1);
      send(second, 1);
      wait_frame(second);
    end
  endtask

  // Follow the monitor window from its start at a known word
  task automatic follow_window(int start, int size);
    window_size = size;
    window_words = 0;
    for (int t = start; t < driven; t++) if (in_v[t]) window_words = (window_words + 1) % window_size;
    window_followed = 1;
  endtask

  // Commit among back-to-back reads, with windows lost before and after it
  task automatic restart_among_reads(settings_t s);
    ring_frame f;
    byte_t none[$];
    byte_t low[$];
    byte_t high[$];
    byte_t data[8];
    byte_t status;
    commit_record c;
    int word;
    int count_before;
    $display("[%t] monitor: windows lost before and after a commit among reads", $time);
    lose_windows();

    // The reads hold the snapshot of an earlier window over word N
    s.gain[1] = 10'(pick(24, 72));
    settings_bytes(s, low, high);
    high.push_back(8'h01);
    send(make_frame(ring_id, 0, ADDR_MON_SUM, none, 8), 1);
    send(make_frame(ring_id, 1, ADDR_LEVEL, low, low.size()), 1);
    send(make_frame(ring_id, 0, ADDR_MON_SQUARES, none, 8), 1);
    count_before = commits.size();
    f = make_frame(ring_id, 1, 8'h0A, high, high.size());
    send(f, 1);
    back_to_back_reads(2);
    if (commits.size() == count_before) begin
      fail("commit frame among reads created no commit");
      return;
    end
    c = commits[count_before];
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);

    // Quiet windows: only the windows lost after N may count
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);

    // A commit on a quiet ring restarts the count at none
    s.gain[1] = 10'(pick(24, 72));
    commit_and_read(s);
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);
  endtask

  // Lose windows under back-to-back reads until MON_LOST is above zero
  task automatic lose_windows();
    byte_t data[8];
    for (int tries = 0; tries < 8; tries++) begin
      back_to_back_reads(1);
      ring_read(ADDR_MON_SQUARES, 8, data);
      if (data[7] != 0) return;
    end
    fail("no window was lost under back-to-back reads");
  endtask

  // Commit whose word N comes while a read frame holds the snapshot of a window that ends at N - 30
  task automatic commit_over_held_snapshot(inout settings_t s);
    ring_frame hold;
    commit_record c;
    byte_t data[8];
    byte_t low[$];
    byte_t high[$];
    byte_t none[$];
    byte_t commit_byte[$];
    byte_t status;
    int word;
    int count_before;
    int target;
    $display("[%t] monitor: a commit while a read frame holds an earlier snapshot", $time);
    lose_windows();

    // Park the window one word before its end
    valid_mode = VALID_AIM;
    aim_slot = NEVER;
    while (window_words != window_size - 1) @(core_tick);

    // Commit, then at once a read frame that lasts over word N
    s.gain[0] = 10'(pick(24, 72));
    settings_bytes(s, low, high);
    ring_write(ADDR_LEVEL, low);
    commit_byte.push_back(8'h01);
    count_before = commits.size();
    send(make_frame(ring_id, 1, ADDR_COMMIT, commit_byte, 1));
    hold = make_frame(ring_id, 0, ADDR_MON_SUM, none, 8);
    send(hold, 1);
    while (commits.size() == count_before) @(ring_tick);
    c = commits[count_before];
    target = predict_word(c.write_edge);
    if (target > clk_edge + 40) aim_slot = target - 30;
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    learn_timing(c);
    $display("[%t] monitor: commit applied at slot %0d, window aimed to end at slot %0d", $time, c.word, target - 30);

    // The held snapshot carries the count from before N, the next window the restarted one
    ring_read(ADDR_MON_SQUARES, 8, data);
    valid_mode = VALID_ALWAYS;
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);
  endtask

  // Commit whose word N is the edge that sends the snapshot of a window ending at N - 4
  task automatic commit_at_send(inout settings_t s);
    commit_record c;
    byte_t data[8];
    byte_t low[$];
    byte_t high[$];
    byte_t commit_byte[$];
    byte_t status;
    int word;
    int count_before;
    int target;
    bit ended;

    // Park the window one word before its end
    valid_mode = VALID_AIM;
    aim_slot = NEVER;
    while (window_words != window_size - 1) @(core_tick);
    ring_read(ADDR_MON_SQUARES, 8, data);

    // New gains, then a commit frame of its own, whose word N is predicted from the last ones
    s.gain[0] = 10'(pick(24, 72));
    settings_bytes(s, low, high);
    ring_write(ADDR_LEVEL, low);
    commit_byte.push_back(8'h01);
    count_before = commits.size();
    send(make_frame(ring_id, 1, ADDR_COMMIT, commit_byte, 1));
    while (commits.size() == count_before) @(ring_tick);
    c = commits[count_before];
    target = predict_word(c.write_edge);
    if (target > clk_edge + 6) aim_slot = target - 4;
    $display("[%t] monitor: commit written at slot %0d, word N predicted at slot %0d", $time, c.write_slot, target);
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    learn_timing(c);
    $display("[%t] monitor: commit applied at slot %0d", $time, c.word);

    // Read the snapshot sent at N, then let the next window run
    ring_read(ADDR_MON_SQUARES, 8, data);
    while (cfg_filled <= c.word + 4) @(core_tick);
    ended = 0;
    foreach (monitor.done[i]) if (monitor.done[i].end_slot == c.word - 4) ended = 1;
    if (ended) begin
      commits_at_send++;
      $display("[%t] monitor: commit at slot %0d, in the cycle that sends the window ending at slot %0d", $time,
               c.word, c.word - 4);
    end
    valid_mode = VALID_ALWAYS;
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);
  endtask

  // Firmware restarts the count after a reset of one side: settings in force written again, then COMMIT
  task automatic restart_after_reset(settings_t s);
    byte_t data[8];
    byte_t commit_byte[$];
    byte_t status;
    commit_record c;
    int word;
    commit_byte.push_back(8'h01);
    window_followed = 0;

    // Ring reset alone: the core keeps its settings and its count
    $display("[%t] monitor: ring reset alone, then the settings written again and committed", $time);
    lose_windows();
    ring_reset(16);
    ring_read(ADDR_LEVEL, 8, data);
    ring_read(ADDR_MON_SQUARES, 8, data);
    commit_and_read(s);
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);

    // Core reset alone: the core takes its defaults and clears the count
    $display("[%t] monitor: core reset alone, then the settings written again and committed", $time);
    lose_windows();
    core_reset(128);
    ring_read(ADDR_MON_SQUARES, 8, data);
    commit_and_read(s);
    wait_core(2 * 128 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);

    // COMMIT alone after a ring reset loads the defaults
    $display("[%t] monitor: ring reset alone, then COMMIT alone", $time);
    ring_reset(16);
    ring_write(ADDR_COMMIT, commit_byte);
    c = commits[commits.size() - 1];
    wait_not_busy(40, status);
    read_commit_word(word);
    resolve_commit(c, current_word0() + word);
    ring_read(ADDR_WINDOW, 2, data);
    wait_core(100);
    commit_and_read(s);
  endtask

  task automatic test_monitor();
    settings_t s;
    byte_t data[8];
    byte_t window[$];
    power_up();
    source_mode = SOURCE_UNIFORM;
    valid_mode = VALID_ALWAYS;

    // Window clamps
    window.push_back(8'd3);
    ring_write(ADDR_WINDOW, window);
    ring_read(ADDR_WINDOW, 1, data);
    window[0] = 8'd25;
    ring_write(ADDR_WINDOW, window);
    ring_read(ADDR_WINDOW, 1, data);

    // Back-to-back reads at the minimum window
    s = random_settings(1, 7);
    commit_and_read(s);
    $display("[%t] monitor: back-to-back reads at W = 7", $time);
    for (int i = 0; i < 8; i++) begin
      ring_frame first;
      ring_frame second;
      byte_t none[$];
      first = make_frame(ring_id, 0, ADDR_MON_SUM, none, 8);
      second = make_frame(ring_id, 0, ADDR_MON_SQUARES, none, 8);
      send(first, 1);
      send(second, 1);
      wait_frame(second);
    end

    // Quiet windows, then reads: nothing may be lost
    $display("[%t] monitor: quiet windows", $time);
    wait_core(4 * 128);
    ring_read(ADDR_MON_SQUARES, 8, data);
    wait_core(4 * 128);
    ring_read(ADDR_MON_SQUARES, 8, data);
    ring_read(ADDR_MON_SUM, 8, data);

    // Gaps in the traffic stretch the window
    valid_mode = VALID_RANDOM;
    valid_percent = 60;
    wait_core(6 * 128);
    ring_read(ADDR_MON_SQUARES, 8, data);

    // Restart with another window, keep it over a commit that leaves it alone
    s.window = 8;
    commit_and_read(s);
    wait_core(2 * 256 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);
    s.gain[0] = 10'(pick(24, 72));
    commit_and_read(s);
    wait_core(2 * 256 + 40);
    ring_read(ADDR_MON_SQUARES, 8, data);
    ring_read(ADDR_MON_SUM, 8, data);

    // Lost-window count restarted by commits, from a window start at a known word
    valid_mode = VALID_ALWAYS;
    s.window = 7;
    commit_and_read(s);
    follow_window(commits[commits.size() - 1].word, 1 << 7);

    // The two seeds share the cases
    if (seed % 2 == 1) begin
      restart_among_reads(s);
      commit_over_held_snapshot(s);

      // Disable after windows were lost, then enable again
      $display("[%t] monitor: a commit that disables the monitor", $time);
      lose_windows();
      s.monitor = 0;
      commit_and_read(s);
      wait_core(2 * 128 + 40);
      ring_read(ADDR_MON_SQUARES, 8, data);
      ring_read(ADDR_STATUS, 1, data);
      s.monitor = 1;
      commit_and_read(s);
      wait_core(2 * 128 + 40);
      ring_read(ADDR_MON_SQUARES, 8, data);
    end else begin
      lose_windows();
      for (int trial = 0; trial < 2 || (trial < 4 && commits_at_send == 0); trial++) commit_at_send(s);
      restart_after_reset(s);
    end
  endtask

  task automatic test_ring();
    byte_t data[8];
    byte_t values[$];
    byte_t trap[$];
    ring_frame f;
    ring_frame g;
    byte_t none[$];
    power_up();
    source_mode = SOURCE_REALISTIC;
    valid_mode = VALID_ALWAYS;

    // Frames for other nodes, then reads and writes of this node
    for (int i = 0; i < 20; i++) other_node_frame(pick(1, 3));
    values = '{8'h11, 8'h02, 8'h33, 8'h01, 8'h44, 8'h00, 8'h55, 8'h03};
    ring_write(ADDR_LEVEL, values);
    ring_read(ADDR_ID, 8, data);
    ring_read(8'h08, 8, data);
    ring_read(8'hF8, 8, data);

    // A write followed by a read of the same register, one idle cycle apart
    values = '{8'hA5};
    f = make_frame(ring_id, 1, 8'h04, values, 1);
    g = make_frame(ring_id, 0, 8'h04, none, 2);
    send(f, 1);
    send(g, 1);
    wait_frame(g);

    // Short frames are dropped, long ones ignored past their length
    values = '{{ring_id, 4'b1011}, 8'h02, 8'hFF, 8'h01};
    f = raw_frame(values);
    send(f, 2);
    values = '{{ring_id, 4'b1000}, 8'h0C, 8'h0F, 8'h0E, 8'h01, {ring_id, 4'b1000}};
    f = raw_frame(values);
    send(f, 1);
    values = '{{ring_id, 4'b0001}, 8'h02, 8'h00, 8'h00, {ring_id, 4'b1000}, 8'h0C, 8'h00};
    f = raw_frame(values);
    send(f, 1);
    ring_read(ADDR_LEVEL, 8, data);
    ring_read(8'h0A, 4, data);

    // A short read for the monitor, one idle cycle, then a frame for another node
    f = make_frame(ring_id, 0, ADDR_MON_COUNT, none, 2);
    send(f, 1);
    values = '{8'h12, 8'h34, 8'h56};
    g = make_frame(4'(ring_id + 1), 1, 8'h02, values, 3);
    send(g, 1);
    wait_frame(g);

    // REVISION alone, in frames around it and in a frame that wraps past 0xFF. The two seeds
    // share the longer reads.
    $display("[%t] ring: REVISION reads", $time);
    ring_read(ADDR_REVISION, 1, data);
    ring_read(8'h1F, 4, data);
    if (seed % 2 == 1) begin
      ring_read(8'h1A, 8, data);
      ring_read(8'hFC, 8, data);
    end else begin
      ring_read(ADDR_REVISION, 8, data);
      for (int b = 3; b < 8; b++) if (b != 5) ring_read(ADDR_REVISION ^ byte_t'(1 << b), 1, data);
    end

    // Writes to REVISION are ignored, and frames for other nodes pass it unchanged
    values = '{8'hFE};
    ring_write(ADDR_REVISION, values);
    values = '{8'h5A, 8'hA5, 8'hFE, 8'h7E};
    ring_write(8'h1F, values);
    values = '{{4'(ring_id + 1), 4'b0011}, ADDR_REVISION, 8'h00, 8'h00, 8'h00, 8'h00};
    send(raw_frame(values), 1);
    values = '{{4'(ring_id + 2), 4'b1000}, ADDR_REVISION, 8'hFE};
    send(raw_frame(values), 1);
    ring_read(8'h1F, 4, data);
    ring_read(ADDR_LEVEL, 8, data);

    // Ring reset at every byte of a write frame, a read frame and a read
    // frame after a write frame. Each seed takes half of the positions.
    for (int kind = 0; kind < 3; kind++)
      for (int position = 0; position < 10; position++)
        if ((position + kind) % 2 == seed % 2) ring_reset_in_frame(kind, position);
    ring_read(8'h1F, 4, data);
  endtask

  // Reset the node at one byte of a frame, with a trap frame over the release
  task automatic ring_reset_in_frame(int kind, int position);
    ring_frame first;
    ring_frame second;
    ring_frame target;
    string kind_text;
    byte_t data[8];
    byte_t values[$];
    byte_t none[$];
    values = '{8'(pick(0, 255)), 8'h00, 8'(pick(0, 255)), 8'h00, 8'(pick(0, 255)), 8'h00, 8'h0F, 8'h01};
    first = make_frame(ring_id, kind != 1, ADDR_LEVEL, values, 8);
    second = make_frame(ring_id, kind == 1, 8'h06, values, 8);
    send(first, 1);
    if (kind == 2) send(second, 1);
    target = (kind == 2) ? second : first;
    if (kind == 2) kind_text = "read frame after a write frame";
    else if (target.write) kind_text = "write frame";
    else kind_text = "read frame";
    $display("[%t] ring: reset at byte %0d of a %s", $time, position, kind_text);
    reset_done = 0;
    reset_offset = position;
    reset_frame = target;
    while (!reset_done) @(ring_tick);

    // Bytes that look like a write header run through the release, so the
    // node must ignore them. Every other trial releases into idle cycles.
    if (position % 2 == 0) begin
      values = '{{ring_id, 4'b1000}, 8'h0C, 8'h0F, {ring_id, 4'b1001}, 8'h0D, 8'h14, 8'h00, 8'h0F, 8'h01};
      first = raw_frame(values);
      tx_hold_until = ring_edge + 13;
      send(first, 1);
    end
    wait_ring(15);
    ring_release_request = 1;
    @(ring_tick);
    if (position % 2 == 0) wait_frame(first);
    wait_ring(3);

    // Read back: only whole frames may have changed a register
    first = make_frame(ring_id, 0, ADDR_LEVEL, none, 8);
    second = make_frame(ring_id, 0, 8'h0A, none, 5);
    send(first, 1);
    send(second, 1);
    wait_frame(second);
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit;
    #0;
    limit = 400_000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("[%t] ERROR %s: watchdog expired", $time, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0;
    #0;
    $display("[%t] %s: seed %0d, %0d iterations, clock period %0.3f ns, latency %0d cycles", $time, test_name, seed,
             ITERATIONS, period_ns, LATENCY);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "gaps": test_gaps();
      "commits": test_commits();
      "monitor": test_monitor();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain the pipeline and settle every commit
    wait_ring(4);
    wait_core(LATENCY + 40);
    finishing = 1;
    advance(1);
    foreach (commits[i])
      if (commits[i].state == COMMIT_WAITING) fail($sformatf("commit %0d was never placed", commits[i].id));
    if (words_checked == 0) fail("no output word was checked");
    if (ITERATIONS < ROWS && test_name == "commits" && absent_words_checked == 0)
      fail("no output word was checked with settings in the absent rows");

    $display("%s: %0d output words checked (%0d valid), %0d data errors", test_name, words_checked,
             valid_words_checked, data_errors);
    $display("%s: %0d ring bytes checked, %0d ring errors, %0d register reads validated", test_name,
             ring_bytes_checked, ring_errors, reads_validated);
    $display("%s: %0d commits applied, %0d placed by the output words", test_name, commits_applied,
             commits_inferred);
    $display("%s: %0d windows, %0d monitor reads matched to a window, highest MON_LOST %0d, %0d status bits checked",
             test_name, monitor.done.size(), monitor_reads_identified, most_lost, status_bits_checked);
    $display("%s: %0d reads with windows lost since a commit, %0d reads of a count held over a commit, %0d checks across a restart",
             test_name, restarted_nonzero, older_count_reads, restarts_checked);
    if (test_name == "monitor") begin
      $display("%s: %0d commits in the cycle of a snapshot send", test_name, commits_at_send);
      if (restarted_nonzero == 0) fail("no read counted windows lost since a commit");
      if (restarts_checked == 0) fail("no pair of reads was checked across a restart");
      if (seed % 2 == 1 && older_count_reads == 0) fail("no read returned a count held by reads over a commit");
      if (seed % 2 == 0 && commits_at_send == 0) fail("no commit was applied in the cycle of a snapshot send");
    end
    if (ITERATIONS < ROWS)
      $display("%s: %0d output words checked with settings in rows %0d to %0d", test_name, absent_words_checked,
               ITERATIONS, ROWS - 1);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
