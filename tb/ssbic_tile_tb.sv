// Canceller tile testbench

`timescale 1ns/1ps

module ssbic_tile_tb;
  import ssbic_tile_model_pkg::*;

  localparam int MAX_PRINTS = 25;
  localparam int PORTS = 7;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [9:0] gain = 10'd40;
  logic bypass = 1'b0;
  logic tile_first = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [79:0] raw_in = '0;
  logic [79:0] clean_in = '0;
  logic [79:0] return_out;
  logic [9:0] scan_out;
  logic [79:0] return_in = '0;
  logic [79:0] raw_out;
  logic [79:0] clean_out;
  logic [69:0] west_real_in = '0;
  logic [19:0] west_sum_in = '0;
  logic [69:0] west_real_out;
  logic [19:0] west_sum_out;
  logic [69:0] east_real_in = '0;
  logic [19:0] east_sum_in = '0;
  logic [69:0] east_real_out;
  logic [19:0] east_sum_out;

  ssbic_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .gain(gain),
    .bypass(bypass),
    .tile_first(tile_first),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .raw_in(raw_in),
    .clean_in(clean_in),
    .return_out(return_out),
    .scan_out(scan_out),
    .return_in(return_in),
    .raw_out(raw_out),
    .clean_out(clean_out),
    .west_real_in(west_real_in),
    .west_sum_in(west_sum_in),
    .west_real_out(west_real_out),
    .west_sum_out(west_sum_out),
    .east_real_in(east_real_in),
    .east_sum_in(east_sum_in),
    .east_real_out(east_real_out),
    .east_sum_out(east_sum_out)
  );

  // Run options
  string test_name = "spans";
  int seed = 1;
  int cycles = 20000;
  int first_option = 0;
  real period_ns = 0.709;

  // Counts
  int errors = 0;
  int prints = 0;
  int edge_number = 0;
  int checks[PORTS];
  int spans = 0;
  int single_spans = 0;
  int longest_span = 0;
  int resets = 0;
  int gain_changes = 0;
  int scan_pulses = 0;
  int longest_pulse = 0;
  bit chains_seen = 1'b0;
  string port_name[PORTS] = '{"raw_out", "clean_out", "return_out", "west_real_out", "east_real_out",
                              "west_sum_out", "east_sum_out"};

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

  function automatic bit chance(int per_mille);
    return pick(0, 999) < per_mille;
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
  // Clock

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("tile_first=%d", first_option));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0111);
    if (random_state == 0) random_state = 1;
    void'(next_random());
    tile_first = first_option != 0;
    foreach (checks[p]) checks[p] = 0;
  end

  initial begin
    realtime high_time;
    realtime low_time;
    #0;
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Stimulus

  // Test profile
  int reset_rate = 2;
  int longest_reset = 40;
  int longest_bypass = 300;
  int longest_gap = 80;
  bit spans_on = 1'b1;
  int scan_rate = 0;

  // Generator state
  int reset_left = 0;
  bit in_span = 1'b1;
  int span_left = 0;
  int gain_left = 0;
  int gain_mode = 0;
  int data_left = 0;
  int data_class = 0;
  bit clean_is_raw = 1'b0;
  int neighbour_left = 0;
  int neighbour_class = 0;
  int scan_left = 0;

  function automatic int span_length();
    int r;
    r = pick(0, 99);
    if (r < 35) return 1;
    if (r < 50) return 2;
    if (r < 60) return 3;
    if (r < 85) return pick(4, 16);
    return pick(17, longest_bypass);
  endfunction

  function automatic int gap_length();
    int r;
    r = pick(0, 99);
    if (r < 30) return 1;
    if (r < 45) return 2;
    if (r < 70) return pick(3, 16);
    return pick(17, longest_gap);
  endfunction

  function automatic int pulse_length();
    int r;
    r = pick(0, 99);
    if (r < 30) return 1;
    if (r < 55) return pick(2, 3);
    if (r < 85) return pick(4, 16);
    return pick(17, 40);
  endfunction

  function automatic int reset_length();
    int r;
    r = pick(0, 99);
    if (r < 50) return pick(1, 3);
    if (r < 80) return pick(4, 20);
    return pick(21, longest_reset);
  endfunction

  // One signed sample of an amplitude class
  function automatic logic [9:0] real_sample(int kind);
    case (kind)
      0: return 10'(pick(-512, 511));
      1: return 10'(pick(-128, 127));
      2: return 10'(pick(-20, 20));
      default: begin
        case (pick(0, 4))
          0: return 10'(-512);
          1: return 10'(-511);
          2: return 10'(511);
          3: return 10'(510);
          default: return 10'(0);
        endcase
      end
    endcase
  endfunction

  // One power sum of an amplitude class, with a random bit 9 that the tile must ignore
  function automatic logic [9:0] sum_sample(int kind);
    case (kind)
      0: return 10'(pick(0, 1023));
      1: return {1'(pick(0, 1)), 9'(pick(0, 63))};
      2: return {1'(pick(0, 1)), 9'(pick(0, 7))};
      default: return {1'(pick(0, 1)), (pick(0, 1) != 0) ? 9'd511 : 9'd0};
    endcase
  endfunction

  function automatic logic [9:0] new_gain();
    case (gain_mode)
      0: return 10'd40;
      1: return 10'(pick(-64, 63));
      default: return 10'(pick(-512, 511));
    endcase
  endfunction

  // Inputs for the next edge, applied at the falling edge
  task automatic drive_next();
    // Reset in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
    end else if (chance(reset_rate)) begin
      reset_left = reset_length() - 1;
      rst_n = 1'b0;
      resets++;
    end else begin
      rst_n = 1'b1;
    end

    // Raise scan_en in functional mode
    // No random number is drawn while scan_rate is 0, so the other runs keep their stimulus.
    if (scan_left > 0) begin
      scan_left--;
      scan_en = 1'b1;
    end else if (scan_rate > 0 && edge_number >= 200 && chance(scan_rate)) begin
      scan_left = pulse_length() - 1;
      scan_en = 1'b1;
      scan_pulses++;
      if (scan_left + 1 > longest_pulse) longest_pulse = scan_left + 1;
    end else begin
      scan_en = 1'b0;
    end

    // Bypass spans and the gaps between them
    if (!spans_on) begin
      in_span = 1'b0;
      span_left = 1;
    end else if (span_left == 0) begin
      in_span = !in_span;
      span_left = in_span ? span_length() : gap_length();
      if (in_span) begin
        spans++;
        if (span_left == 1) single_spans++;
        if (span_left > longest_span) longest_span = span_left;
      end
    end
    span_left--;
    bypass = in_span;

    // Gain, constant for a while or new in every word
    if (gain_left == 0) begin
      gain_left = pick(1, 200);
      gain_mode = pick(0, 3);
      gain = new_gain();
      gain_changes++;
    end else if (gain_mode == 3) begin
      gain = new_gain();
      gain_changes++;
    end
    gain_left--;

    // Own samples
    if (data_left == 0) begin
      data_left = pick(1, 100);
      data_class = pick(0, 3);
      clean_is_raw = chance(250);
    end
    data_left--;
    for (int j = 0; j < 8; j++) begin
      raw_in[10 * j +: 10] = real_sample(data_class);
      clean_in[10 * j +: 10] = clean_is_raw ? raw_in[10 * j +: 10] : real_sample(data_class);
    end

    // Neighbour inputs, unrelated to any real neighbour
    if (neighbour_left == 0) begin
      neighbour_left = pick(1, 100);
      neighbour_class = pick(0, 3);
    end
    neighbour_left--;
    for (int j = 0; j < 7; j++) begin
      west_real_in[10 * j +: 10] = real_sample(neighbour_class);
      east_real_in[10 * j +: 10] = real_sample(neighbour_class);
    end
    for (int j = 0; j < 2; j++) begin
      west_sum_in[10 * j +: 10] = sum_sample(neighbour_class);
      east_sum_in[10 * j +: 10] = sum_sample(neighbour_class);
    end

    // Return path and the unused scan inputs
    for (int j = 0; j < 8; j++) return_in[10 * j +: 10] = 10'(next_random());
    scan_in = 10'(next_random());
  endtask

  //--------------------------------------------------------------------------
  // Checks

  tile_model model;

  function automatic tile_inputs_t sampled_inputs();
    tile_inputs_t in;
    in.rst_n = rst_n;
    in.bypass = bypass;
    in.scan_en = scan_en;
    in.gain = gain;
    in.raw = raw_in;
    in.clean = clean_in;
    in.return_data = return_in;
    in.west_real = west_real_in;
    in.east_real = east_real_in;
    in.west_sum = west_sum_in;
    in.east_sum = east_sum_in;
    return in;
  endfunction

  function automatic string flag_text();
    string text;
    text = "";
    for (int f = 0; f < FLAGS; f++)
      text = {text, model.flag_known[f] ? (model.flag[f] ? "1" : "0") : "x"};
    return text;
  endfunction

  function automatic void compare(int port, bit known, logic [79:0] seen, logic [79:0] expected, int lanes);
    if (!known) return;
    checks[port]++;
    for (int j = 0; j < lanes; j++)
      if (seen[10 * j +: 10] !== expected[10 * j +: 10])
        fail($sformatf("edge %0d %s sample %0d: expected %0d, seen %0d (flags b0..b13 %s)", edge_number,
                       port_name[port], j, $signed(expected[10 * j +: 10]), $signed(seen[10 * j +: 10]),
                       flag_text()));
  endfunction

  // Check every output port after an edge. scan_out is left out: the RTL drives zero, and in the
  // layout's netlist it is the last flop of a chain.
  task automatic check_ports();
    tile_outputs_t expect_out;
    if (scan_out !== '0 && !chains_seen) begin
      chains_seen = 1'b1;
      $display("[%t] %s: scan_out moves at edge %0d, so the scan chains are stitched", $time, test_name,
               edge_number);
    end
    expect_out = model.outputs();
    compare(0, expect_out.raw_known, raw_out, expect_out.raw_out, 8);
    compare(1, expect_out.clean_known, clean_out, expect_out.clean_out, 8);
    compare(2, expect_out.return_known, return_out, expect_out.return_out, 8);
    compare(3, expect_out.west_real_known, 80'(west_real_out), 80'(expect_out.west_real_out), 7);
    compare(4, expect_out.east_real_known, 80'(east_real_out), 80'(expect_out.east_real_out), 7);
    compare(5, expect_out.west_sum_known, 80'(west_sum_out), 80'(expect_out.west_sum_out), 2);
    compare(6, expect_out.east_sum_known, 80'(east_sum_out), 80'(expect_out.east_sum_out), 2);
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit;
    #0;
    limit = real'(cycles + 2000) * period_ns * 2.0;
    #(limit);
    $display("[%t] ERROR %s: watchdog expired", $time, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int first_reset;
    int held;
    #0;
    #0;
    model = new(tile_first);
    case (test_name)
      "spans": begin
        reset_rate = 2;
        longest_reset = 40;
        longest_bypass = 300;
        longest_gap = 80;
      end
      "resets": begin
        reset_rate = 30;
        longest_reset = 30;
        longest_bypass = 40;
        longest_gap = 20;
      end
      "scan_en": begin
        // Resets and spans as in the resets run, with scan_en high for about a sixth of the edges
        reset_rate = 30;
        longest_reset = 30;
        longest_bypass = 40;
        longest_gap = 20;
        scan_rate = 25;
      end
      "workload": begin
        // Traffic as in service: every word estimated, no reset after the first
        reset_rate = 0;
        spans_on = 1'b0;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%t] %s: seed %0d, tile_first %0d, %0d cycles, clock period %0.3f ns", $time, test_name, seed,
             tile_first, cycles, period_ns);

    // Hold the first reset for a random number of edges
    first_reset = pick(2, 30);
    drive_next();
    rst_n = 1'b0;
    reset_left = first_reset - 1;

    // Step the model at each rising edge and check the ports after it
    // In the layout's netlist scan_en high shifts the stitched chains instead of loading the
    // stages, so there the model forgets every register at such an edge and the ports are checked
    // again once a reset and the pipeline have made them known.
    repeat (cycles) begin
      @(posedge clk);
      model.step(sampled_inputs());
      if (chains_seen && scan_en) model.forget();
      edge_number++;
      @(negedge clk);
      check_ports();
      drive_next();
      if (edge_number % 5000 == 0)
        $display("[%t] %s: %0d edges, %0d clean_out words checked, %0d errors", $time, test_name, edge_number,
                 checks[1], errors);
    end

    // Summary
    for (int p = 0; p < PORTS; p++) begin
      $display("%s: %s checked after %0d of %0d edges", test_name, port_name[p], checks[p], cycles);
      if (checks[p] < cycles / 2) fail($sformatf("%s was checked after too few edges", port_name[p]));
    end
    held = 0;
    for (int s = 1; s <= 12; s++) held += model.cleared_holds[s];
    $display("%s: %0d bypass spans (%0d of one word, longest %0d), %0d gain changes, %0d resets", test_name,
             spans, single_spans, longest_span, gain_changes, resets);
    $display("%s: %0d stage holds, %0d estimates used, %0d clearing edges, %0d of them on a held stage",
             test_name, model.holds, model.used_estimates, model.reset_edges, held);
    for (int s = 1; s <= 12; s++)
      $display("%s: stage %0d met by a clearing edge while held %0d times, at a span edge %0d times", test_name,
               s, model.cleared_holds[s], model.cleared_boundaries[s]);
    if (model.used_estimates == 0) fail("no estimate reached clean_out");

    // Scan enable in functional mode
    if (scan_rate > 0) begin
      $display("%s: %0d scan_en pulses (longest %0d), %0d edges with scan_en high, %0d raw delay reads inside the window",
               test_name, scan_pulses, longest_pulse, model.scan_edges, model.scan_reads);
      $display("%s: %0d stage loads forced by scan_en against the flags", test_name, model.scan_overrides);
      for (int s = 1; s <= 12; s++)
        $display("%s: stage %0d held a load forced by scan_en at a clearing edge %0d times", test_name, s,
                 model.scan_cleared[s]);
      if (chains_seen) begin
        $display("%s: scan chains stitched, so scan_en pulses were checked only for recovery", test_name);
      end else begin
        if (scan_pulses == 0 || model.scan_reads == 0) fail("scan_en was never raised");
        for (int s = 1; s <= 12; s++)
          if (model.scan_cleared[s] == 0)
            fail($sformatf("stage %0d never held a load forced by scan_en at a clearing edge", s));
      end
    end
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
