// Canceller tile cycle model

`timescale 1ns/1ps

package ssbic_tile_model_pkg;
  import ssbic_model_pkg::rnd;
  import ssbic_model_pkg::sat;
  import ssbic_model_pkg::H1;
  import ssbic_model_pkg::H3;
  import ssbic_model_pkg::H5;
  import ssbic_model_pkg::H7;
  import ssbic_model_pkg::C0;
  import ssbic_model_pkg::C1;
  import ssbic_model_pkg::C2;

  localparam int TILE_LANES = 8;
  localparam int FLAGS = 14;
  localparam int LAST_STAGE = 12;
  localparam int RAW_STAGES = 14;
  localparam int REAL_WINDOW = 22;
  localparam int SUM_WINDOW = 12;
  localparam int REAL_REACH = 7;
  localparam int SUM_REACH = 2;

  // Load decisions
  typedef enum int {
    HOLD,
    LOAD,
    UNKNOWN
  } load_t;

  typedef struct {
    logic rst_n;
    logic bypass;
    logic scan_en;
    logic [9:0] gain;
    logic [79:0] raw;
    logic [79:0] clean;
    logic [79:0] return_data;
    logic [69:0] west_real;
    logic [69:0] east_real;
    logic [19:0] west_sum;
    logic [19:0] east_sum;
  } tile_inputs_t;

  // Port values after an edge, each with a flag that says the model knows it
  typedef struct {
    logic [79:0] raw_out;
    logic [79:0] clean_out;
    logic [79:0] return_out;
    logic [69:0] west_real_out;
    logic [69:0] east_real_out;
    logic [19:0] west_sum_out;
    logic [19:0] east_sum_out;
    bit raw_known;
    bit clean_known;
    bit return_known;
    bit west_real_known;
    bit east_real_known;
    bit west_sum_known;
    bit east_sum_known;
  } tile_outputs_t;

  function automatic int sample(logic [79:0] bus, int j);
    return int'($signed(bus[10 * j +: 10]));
  endfunction

  function automatic int real_part(int clean, int gain);
    return sat(rnd(clean * gain, 7));
  endfunction

  function automatic int power_sum(int re, int im);
    return sat(rnd(re * re + im * im, 6));
  endfunction

  // Imaginary part of the lane at window index c
  function automatic int hilbert(int window[REAL_WINDOW], int c);
    return sat(rnd(H1 * (window[c - 1] - window[c + 1]) + H3 * (window[c - 3] - window[c + 3])
                   + H5 * (window[c - 5] - window[c + 5]) + H7 * (window[c - 7] - window[c + 7]), 9));
  endfunction

  // Estimate of the lane at window index c
  function automatic int lowpass(int window[SUM_WINDOW], int c);
    return sat(rnd(C0 * window[c] + C1 * (window[c - 1] + window[c + 1])
                   + C2 * (window[c - 2] + window[c + 2]), 9));
  endfunction

  class tile_model;
    bit tile_first;

    // Reset register and flags b0 to b13
    bit reset_value;
    bit reset_known;
    bit flag[FLAGS];
    bit flag_known[FLAGS];

    // Input register and raw delay (raw stage 0 is the input register)
    int input_clean[TILE_LANES];
    int input_gain;
    bit input_known;
    int raw_line[RAW_STAGES][TILE_LANES];
    bit raw_known[RAW_STAGES];
    int scan_age;
    int raw_out[TILE_LANES];
    bit raw_out_known;

    // Estimate stages 1 to 12, carry-save stages kept as the values they loaded
    bit known[LAST_STAGE + 1];
    int product_clean[TILE_LANES];
    int product_gain;
    int real_held[TILE_LANES];
    int real_sent[TILE_LANES];
    int real_window[REAL_WINDOW];
    int hilbert_window[REAL_WINDOW];
    int imaginary[TILE_LANES];
    int real_aligned[TILE_LANES];
    int square_imaginary[TILE_LANES];
    int square_real[TILE_LANES];
    int power[TILE_LANES];
    int power_sent[TILE_LANES];
    int power_window[SUM_WINDOW];
    int lowpass_window[SUM_WINDOW];
    int estimate[TILE_LANES];

    // West exchange registers and output registers
    int west_real[TILE_LANES - 1];
    bit west_real_known;
    int west_power[2];
    bit west_power_known;
    int clean_out[TILE_LANES];
    bit clean_known;
    logic [79:0] return_out;
    bit return_known;

    // Event counts, for the run's summary
    int holds;
    int reset_edges;
    int cleared_holds[LAST_STAGE + 1];
    int cleared_boundaries[LAST_STAGE + 1];
    int used_estimates;
    int scan_edges;
    int scan_overrides;
    bit scan_loaded[LAST_STAGE + 1];
    int scan_cleared[LAST_STAGE + 1];
    int scan_reads;

    function new(bit first);
      tile_first = first;
      reset_value = 0;
      reset_known = 0;
      input_gain = 0;
      input_known = 0;
      product_gain = 0;
      west_real_known = 0;
      west_power_known = 0;
      clean_known = 0;
      return_out = '0;
      return_known = 0;
      holds = 0;
      reset_edges = 0;
      used_estimates = 0;
      scan_age = RAW_STAGES;
      raw_out_known = 0;
      scan_edges = 0;
      scan_overrides = 0;
      scan_reads = 0;
      for (int f = 0; f < FLAGS; f++) begin
        flag[f] = 0;
        flag_known[f] = 0;
      end
      for (int s = 0; s <= LAST_STAGE; s++) begin
        known[s] = 0;
        cleared_holds[s] = 0;
        cleared_boundaries[s] = 0;
        scan_loaded[s] = 0;
        scan_cleared[s] = 0;
      end
      for (int s = 0; s < RAW_STAGES; s++) begin
        raw_known[s] = 0;
        for (int j = 0; j < TILE_LANES; j++) raw_line[s][j] = 0;
      end
      for (int j = 0; j < TILE_LANES; j++) begin
        input_clean[j] = 0;
        product_clean[j] = 0;
        real_held[j] = 0;
        real_sent[j] = 0;
        imaginary[j] = 0;
        real_aligned[j] = 0;
        square_imaginary[j] = 0;
        square_real[j] = 0;
        power[j] = 0;
        power_sent[j] = 0;
        estimate[j] = 0;
        clean_out[j] = 0;
        raw_out[j] = 0;
      end
      for (int j = 0; j < TILE_LANES - 1; j++) west_real[j] = 0;
      for (int j = 0; j < 2; j++) west_power[j] = 0;
      for (int i = 0; i < REAL_WINDOW; i++) begin
        real_window[i] = 0;
        hilbert_window[i] = 0;
      end
      for (int i = 0; i < SUM_WINDOW; i++) begin
        power_window[i] = 0;
        lowpass_window[i] = 0;
      end
    endfunction

    // Load rule of stage s: hold only when b(s-1) and bs are both set
    function load_t rule(int s);
      if ((flag_known[s - 1] && !flag[s - 1]) || (flag_known[s] && !flag[s])) return LOAD;
      if (flag_known[s - 1] && flag_known[s]) return HOLD;
      return UNKNOWN;
    endfunction

    // Knowledge of a register after an edge with decision d and a source known or not
    function bit after(load_t d, bit held, bit source);
      case (d)
        LOAD: return source;
        HOLD: return held;
        default: return 0;
      endcase
    endfunction

    // Take every register as unknown, as after a scan shift through stitched chains
    function void forget();
      reset_known = 0;
      input_known = 0;
      west_real_known = 0;
      west_power_known = 0;
      clean_known = 0;
      raw_out_known = 0;
      return_known = 0;
      scan_age = RAW_STAGES;
      for (int f = 0; f < FLAGS; f++) flag_known[f] = 0;
      for (int s = 0; s <= LAST_STAGE; s++) begin
        known[s] = 0;
        scan_loaded[s] = 0;
      end
      for (int s = 0; s < RAW_STAGES; s++) raw_known[s] = 0;
    endfunction

    // One rising edge of clk with the inputs sampled at it
    function void step(tile_inputs_t in);
      load_t decision[LAST_STAGE + 1];
      load_t flag_rule;
      int read_index;
      int raw_read[TILE_LANES];
      bit read_known;
      load_t west_real_rule;
      load_t west_power_rule;
      bit shifted[FLAGS];
      bit shifted_known[FLAGS];
      bit clearing;

      // Decide every load from the flags before the edge
      // scan_en high opens every clock gate, so each stage then loads whatever its flags say.
      decision[0] = LOAD;
      for (int s = 1; s <= LAST_STAGE; s++) begin
        flag_rule = rule(s);
        decision[s] = in.scan_en ? LOAD : flag_rule;
        if (in.scan_en && flag_rule != LOAD) begin
          scan_overrides++;
          scan_loaded[s] = 1;
        end else if (decision[s] == LOAD) begin
          scan_loaded[s] = 0;
        end
      end
      west_real_rule = tile_first ? decision[2] : decision[3];
      west_power_rule = tile_first ? decision[8] : decision[9];
      for (int s = 1; s <= LAST_STAGE; s++) if (decision[s] == HOLD) holds++;
      if (in.scan_en) scan_edges++;

      // Count clearing edges that meet a held stage or the edge of a span
      clearing = reset_known && !reset_value;
      if (clearing) begin
        reset_edges++;
        for (int s = 1; s <= LAST_STAGE; s++) begin
          if (decision[s] == HOLD) cleared_holds[s]++;
          if (decision[s] == HOLD && scan_loaded[s]) scan_cleared[s]++;
          if (flag_known[s - 1] && flag_known[s] && flag[s - 1] != flag[s]) cleared_boundaries[s]++;
        end
      end

      // Read the raw delay
      // The named entry was written 12 edges before, unless an edge with scan_en high has written
      // every entry since. raw_line[k] holds the input register of k edges before. The port table
      // leaves raw_out and clean_out open for 13 edges after scan_en falls, but the raw delay's own
      // rule fixes them, so they are checked there too.
      read_index = (scan_age + 1 < 12) ? scan_age + 1 : 12;
      for (int j = 0; j < TILE_LANES; j++) raw_read[j] = raw_line[read_index][j];
      read_known = raw_known[read_index];
      if (read_index < 12) scan_reads++;
      raw_out = raw_read;
      raw_out_known = read_known;

      // Form clean_out from stage 12 and the raw delay
      if ((flag_known[12] && flag[12]) || (flag_known[13] && flag[13])) begin
        for (int j = 0; j < TILE_LANES; j++) clean_out[j] = raw_read[j];
        clean_known = read_known;
      end else if (flag_known[12] && flag_known[13]) begin
        for (int j = 0; j < TILE_LANES; j++) clean_out[j] = sat(raw_read[j] - estimate[j]);
        clean_known = read_known && known[12];
        if (clean_known) used_estimates++;
      end else begin
        clean_known = 0;
      end

      // Load the west exchange registers
      if (west_real_rule == LOAD)
        for (int j = 0; j < TILE_LANES - 1; j++)
          west_real[j] = tile_first ? real_part(product_clean[j], product_gain) : real_held[j];
      west_real_known = after(west_real_rule, west_real_known, tile_first ? known[1] : known[2]);
      if (west_power_rule == LOAD)
        for (int j = 0; j < 2; j++)
          west_power[j] = tile_first ? power_sum(square_real[j], square_imaginary[j]) : power[j];
      west_power_known = after(west_power_rule, west_power_known, tile_first ? known[7] : known[8]);

      // Stage 12, estimate
      if (decision[12] == LOAD)
        for (int j = 0; j < TILE_LANES; j++) estimate[j] = lowpass(lowpass_window, j + SUM_REACH);
      known[12] = after(decision[12], known[12], known[11]);

      // Stage 11, low-pass sum
      if (decision[11] == LOAD) lowpass_window = power_window;
      known[11] = after(decision[11], known[11], known[10]);

      // Stage 10, power window with the neighbours' sums, magnitude bits only
      if (decision[10] == LOAD) begin
        for (int j = 0; j < 2; j++) power_window[j] = int'(in.west_sum[10 * j +: 9]);
        for (int j = 0; j < TILE_LANES; j++) power_window[SUM_REACH + j] = power_sent[j];
        for (int j = 0; j < 2; j++) power_window[SUM_REACH + TILE_LANES + j] = int'(in.east_sum[10 * j +: 9]);
      end
      known[10] = after(decision[10], known[10], known[9]);

      // Stage 9, P sent to the neighbours
      if (decision[9] == LOAD) power_sent = power;
      known[9] = after(decision[9], known[9], known[8]);

      // Stage 8, P
      if (decision[8] == LOAD)
        for (int j = 0; j < TILE_LANES; j++) power[j] = power_sum(square_real[j], square_imaginary[j]);
      known[8] = after(decision[8], known[8], known[7]);

      // Stage 7, sum of squares
      if (decision[7] == LOAD) begin
        square_real = real_aligned;
        square_imaginary = imaginary;
      end
      known[7] = after(decision[7], known[7], known[6]);

      // Stage 6, imaginary part beside its real part
      if (decision[6] == LOAD)
        for (int j = 0; j < TILE_LANES; j++) begin
          imaginary[j] = hilbert(hilbert_window, j + REAL_REACH);
          real_aligned[j] = hilbert_window[j + REAL_REACH];
        end
      known[6] = after(decision[6], known[6], known[5]);

      // Stage 5, Hilbert sum
      if (decision[5] == LOAD) hilbert_window = real_window;
      known[5] = after(decision[5], known[5], known[4]);

      // Stage 4, real window with the neighbours' real parts
      if (decision[4] == LOAD) begin
        for (int j = 0; j < REAL_REACH; j++) real_window[j] = sample(80'(in.west_real), j);
        for (int j = 0; j < TILE_LANES; j++) real_window[REAL_REACH + j] = real_sent[j];
        for (int j = 0; j < REAL_REACH; j++)
          real_window[REAL_REACH + TILE_LANES + j] = sample(80'(in.east_real), j);
      end
      known[4] = after(decision[4], known[4], known[3]);

      // Stage 3, G sent to the neighbours
      if (decision[3] == LOAD) real_sent = real_held;
      known[3] = after(decision[3], known[3], known[2]);

      // Stage 2, G
      if (decision[2] == LOAD)
        for (int j = 0; j < TILE_LANES; j++) real_held[j] = real_part(product_clean[j], product_gain);
      known[2] = after(decision[2], known[2], known[1]);

      // Stage 1, gain product
      if (decision[1] == LOAD) begin
        product_clean = input_clean;
        product_gain = input_gain;
      end
      known[1] = after(decision[1], known[1], input_known);

      // Raw delay and input register, every edge
      for (int s = RAW_STAGES - 1; s > 0; s--) begin
        raw_line[s] = raw_line[s - 1];
        raw_known[s] = raw_known[s - 1];
      end
      for (int j = 0; j < TILE_LANES; j++) begin
        raw_line[0][j] = sample(in.raw, j);
        input_clean[j] = sample(in.clean, j);
      end
      raw_known[0] = 1;
      input_gain = int'($signed(in.gain));
      input_known = 1;
      scan_age = in.scan_en ? 0 : ((scan_age < RAW_STAGES) ? scan_age + 1 : RAW_STAGES);

      // Flags shift, or clear when the reset register holds 0
      shifted[0] = in.bypass;
      shifted_known[0] = 1;
      for (int f = 1; f < FLAGS; f++) begin
        shifted[f] = flag[f - 1];
        shifted_known[f] = flag_known[f - 1];
      end
      for (int f = 0; f < FLAGS; f++) begin
        if (clearing) begin
          flag[f] = 0;
          flag_known[f] = 1;
        end else if (reset_known) begin
          flag[f] = shifted[f];
          flag_known[f] = shifted_known[f];
        end else begin
          // Either choice gives 0 when the shifted flag is a known 0
          flag[f] = 0;
          flag_known[f] = shifted_known[f] && !shifted[f];
        end
      end
      reset_value = in.rst_n;
      reset_known = 1;

      // Return register
      return_out = in.return_data;
      return_known = 1;
    endfunction

    function tile_outputs_t outputs();
      tile_outputs_t o;
      o.raw_out = '0;
      o.clean_out = '0;
      o.west_real_out = '0;
      o.east_real_out = '0;
      o.west_sum_out = '0;
      o.east_sum_out = '0;
      for (int j = 0; j < TILE_LANES; j++) begin
        o.raw_out[10 * j +: 10] = 10'(raw_out[j]);
        o.clean_out[10 * j +: 10] = 10'(clean_out[j]);
      end
      for (int j = 0; j < TILE_LANES - 1; j++) begin
        o.west_real_out[10 * j +: 10] = 10'(west_real[j]);
        o.east_real_out[10 * j +: 10] = 10'(real_sent[j + 1]);
      end
      for (int j = 0; j < 2; j++) begin
        o.west_sum_out[10 * j +: 10] = {1'b0, 9'(west_power[j])};
        o.east_sum_out[10 * j +: 10] = {1'b0, 9'(power_sent[TILE_LANES - 2 + j])};
      end
      o.return_out = return_out;
      o.raw_known = raw_out_known;
      o.clean_known = clean_known;
      o.return_known = return_known;
      o.west_real_known = west_real_known;
      o.east_real_known = known[3];
      o.west_sum_known = west_power_known;
      o.east_sum_known = known[9];
      return o;
    endfunction
  endclass

endpackage
