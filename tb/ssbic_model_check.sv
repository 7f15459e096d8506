// Reference model self-check

module ssbic_model_check;
  import ssbic_model_pkg::*;

  int failures = 0;
  int checks = 0;
  int iterations = ROWS;
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic expect_equal(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("MODEL FAIL %s: got %0d, expected %0d", what, actual, expected);
    end
  endtask

  // Whole-stream form of the formulas, written separately from compute_word
  function automatic void stream_model(logic [255:0] data[], bit valid[], settings_t cfg[],
                                       int iterations, output int result[]);
    int total;
    int raw[];
    int clean[];
    int re[];
    int im[];
    int power[];
    int estimate;
    int word;

    total = data.size() * LANES;
    raw = new[total];
    clean = new[total];
    re = new[total];
    im = new[total];
    power = new[total];
    result = new[total];
    for (int n = 0; n < total; n++) begin
      word = n / LANES;
      raw[n] = valid[word] ? sat(int'(data[word][8 * (n % LANES) +: 8]) - int'($signed(cfg[word].level))) : 0;
      clean[n] = raw[n];
    end
    for (int k = 0; k < iterations; k++) begin
      for (int n = 0; n < total; n++) re[n] = sat(rnd(clean[n] * int'($signed(cfg[n / LANES].gain[k])), 7));
      for (int n = 0; n < total; n++) begin
        int acc;
        acc = 0;
        for (int j = 1; j <= 7; j += 2) begin
          int tap;
          int earlier;
          int later;
          tap = (j == 1) ? H1 : (j == 3) ? H3 : (j == 5) ? H5 : H7;
          earlier = (n - j >= 0) ? re[n - j] : 0;
          later = (n + j < total) ? re[n + j] : 0;
          acc += tap * (earlier - later);
        end
        im[n] = sat(rnd(acc, 9));
        power[n] = sat(rnd(re[n] * re[n] + im[n] * im[n], 6));
      end
      for (int n = 0; n < total; n++) begin
        int p[5];
        bit zero;
        for (int j = -2; j <= 2; j++) p[j + 2] = (n + j >= 0 && n + j < total) ? power[n + j] : 0;
        estimate = sat(rnd(C0 * p[2] + C1 * (p[1] + p[3]) + C2 * (p[0] + p[4]), 9));
        word = n / LANES;
        zero = cfg[word].bypass[k] || (word > 0 && cfg[word - 1].bypass[k]);
        result[n] = zero ? raw[n] : sat(raw[n] - estimate);
      end
      for (int n = 0; n < total; n++) clean[n] = result[n];
    end
  endfunction

  initial begin
    logic [255:0] data[5];
    bit valid[5];
    settings_t cfg[5];
    logic [319:0] out;

    // Take the iteration count of the stream comparison
    void'($value$plusargs("iterations=%d", iterations));
    if (iterations < 2 || iterations > ROWS) begin
      $display("MODEL FAIL iterations must be 2 to %0d, not %0d", ROWS, iterations);
      $finish;
    end
    $display("model check at %0d iterations", iterations);

    // Check rounding ties and saturation
    expect_equal("rnd(64, 7)", rnd(64, 7), 1);
    expect_equal("rnd(63, 7)", rnd(63, 7), 0);
    expect_equal("rnd(-64, 7)", rnd(-64, 7), -1);
    expect_equal("rnd(-63, 7)", rnd(-63, 7), 0);
    expect_equal("rnd(-192, 7)", rnd(-192, 7), -2);
    expect_equal("rnd(160, 6)", rnd(160, 6), 3);
    expect_equal("rnd(-160, 6)", rnd(-160, 6), -3);
    expect_equal("rnd(256, 9)", rnd(256, 9), 1);
    expect_equal("rnd(-256, 9)", rnd(-256, 9), -1);
    expect_equal("sat(600)", sat(600), 511);
    expect_equal("sat(-600)", sat(-600), -512);
    expect_equal("sat(-512)", sat(-512), -512);

    // Work one impulse of 100 at lane 10 through one iteration by hand
    for (int w = 0; w < 5; w++) begin
      data[w] = '0;
      valid[w] = 1;
      cfg[w] = default_settings();
    end
    data[2][8 * 10 +: 8] = 8'd100;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("impulse lane 10", lane_output(out, 10), 92);
    expect_equal("impulse lane 9", lane_output(out, 9), -6);
    expect_equal("impulse lane 11", lane_output(out, 11), -6);
    expect_equal("impulse lane 8", lane_output(out, 8), -3);
    expect_equal("impulse lane 12", lane_output(out, 12), -3);
    expect_equal("impulse lane 13", lane_output(out, 13), 0);
    expect_equal("impulse lane 7", lane_output(out, 7), 0);

    // Carry the impulse across a word boundary with the word's own gain
    data[2] = '0;
    data[1][8 * 31 +: 8] = 8'd100;
    cfg[1].gain[0] = 10'd80;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("next word lane 0", lane_output(out, 0), -26);
    expect_equal("next word lane 1", lane_output(out, 1), -11);
    expect_equal("next word lane 2", lane_output(out, 2), -3);
    expect_equal("next word lane 3", lane_output(out, 3), -1);
    expect_equal("next word lane 4", lane_output(out, 4), 0);

    // Force the estimate to zero for the word after a bypassed one
    cfg[1].gain[0] = 10'(DEFAULT_GAIN);
    cfg[1].bypass[0] = 1'b1;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("after bypass lane 0", lane_output(out, 0), 0);
    cfg[1].bypass[0] = 1'b0;

    // Saturate the carrier subtraction and the gain
    data[2] = {32{8'd255}};
    data[1] = '0;
    cfg[2].level = 10'h200;
    cfg[2].bypass[0] = 1'b1;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("level -512, sample 255", lane_output(out, 5), 511);
    cfg[2].level = 10'h1FF;
    data[2] = '0;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("level 511, sample 0", lane_output(out, 5), -511);
    valid[2] = 0;
    out = compute_word(data, valid, cfg, 1);
    expect_equal("invalid word", lane_output(out, 5), 0);
    valid[2] = 1;

    // Compare against the whole-stream form with random settings by word
    begin
      logic [255:0] stream_data[];
      bit stream_valid[];
      settings_t stream_cfg[];
      int expected[];
      int words;
      words = 48;
      stream_data = new[words];
      stream_valid = new[words];
      stream_cfg = new[words];
      for (int trial = 0; trial < 6; trial++) begin
        for (int w = 0; w < words; w++) begin
          for (int lane = 0; lane < LANES; lane++) stream_data[w][8 * lane +: 8] = 8'(next_random());
          stream_valid[w] = (next_random() % 8) != 0;
          stream_cfg[w] = (w == 0) ? default_settings() : stream_cfg[w - 1];
          if (next_random() % 6 == 0) begin
            stream_cfg[w].level = 10'(next_random());
            for (int k = 0; k < ROWS; k++) begin
              stream_cfg[w].gain[k] = (trial < 3) ? 10'(next_random() % 160) : 10'(next_random());
              stream_cfg[w].bypass[k] = (next_random() % 4) == 0;
            end
          end
          if (w < 2) begin
            stream_valid[w] = 0;
            stream_cfg[w] = default_settings();
          end
        end
        stream_model(stream_data, stream_valid, stream_cfg, iterations, expected);
        for (int w = 2; w < words - 2; w++) begin
          for (int j = 0; j < 5; j++) begin
            data[j] = stream_data[w - 2 + j];
            valid[j] = stream_valid[w - 2 + j];
            cfg[j] = stream_cfg[w - 2 + j];
          end
          out = compute_word(data, valid, cfg, iterations);
          for (int lane = 0; lane < LANES; lane++)
            expect_equal($sformatf("stream trial %0d word %0d lane %0d", trial, w, lane),
                         lane_output(out, lane), expected[32 * w + lane]);
        end
      end
    end

    $display("model check: %0d checks at %0d iterations, %0d failures", checks, iterations, failures);
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end
endmodule
