// Canceller reference model

`timescale 1ns/1ps

package ssbic_model_pkg;

  typedef bit [7:0] byte_t;

  localparam int LANES = 32;
  localparam int ROWS = 4;

  // Hilbert and low-pass taps, scaled by 512
  localparam int H1 = 315;
  localparam int H3 = 78;
  localparam int H5 = 24;
  localparam int H7 = 5;
  localparam int C0 = 176;
  localparam int C1 = 128;
  localparam int C2 = 40;

  localparam int DEFAULT_GAIN = 40;
  localparam int DEFAULT_WINDOW = 10;
  localparam byte_t NODE_ID_VALUE = 8'h5C;
  localparam byte_t REVISION_VALUE = 8'h02;

  // Register addresses
  localparam byte_t ADDR_ID = 8'h00;
  localparam byte_t ADDR_STATUS = 8'h01;
  localparam byte_t ADDR_LEVEL = 8'h02;
  localparam byte_t ADDR_GAIN = 8'h04;
  localparam byte_t ADDR_BYPASS = 8'h0C;
  localparam byte_t ADDR_WINDOW = 8'h0D;
  localparam byte_t ADDR_CTRL = 8'h0E;
  localparam byte_t ADDR_COMMIT = 8'h0F;
  localparam byte_t ADDR_COMMIT_WORD = 8'h10;
  localparam byte_t ADDR_MON_SUM = 8'h14;
  localparam byte_t ADDR_MON_SQUARES = 8'h19;
  localparam byte_t ADDR_MON_COUNT = 8'h1F;
  localparam byte_t ADDR_MON_LOST = 8'h20;
  localparam byte_t ADDR_REVISION = 8'h21;

  typedef struct packed {
    logic [9:0] level;
    logic [3:0][9:0] gain;
    logic [3:0] bypass;
    logic [4:0] window;
    logic monitor;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.level = '0;
    for (int k = 0; k < ROWS; k++) s.gain[k] = 10'(DEFAULT_GAIN);
    s.bypass = '0;
    s.window = 5'(DEFAULT_WINDOW);
    s.monitor = 1'b0;
    return s;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("level %0d gains %0d %0d %0d %0d bypass %b window %0d monitor %0d",
                     $signed(s.level), $signed(s.gain[0]), $signed(s.gain[1]),
                     $signed(s.gain[2]), $signed(s.gain[3]), s.bypass, s.window, s.monitor);
  endfunction

  // Round to nearest, ties away from zero
  function automatic int rnd(int x, int s);
    int magnitude;
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + (1 << (s - 1))) >>> s;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int sat(int x);
    if (x > 511) return 511;
    if (x < -512) return -512;
    return x;
  endfunction

  function automatic int lane_sample(logic [255:0] word, int lane);
    return int'(word[8 * lane +: 8]);
  endfunction

  function automatic int lane_output(logic [319:0] word, int lane);
    return int'($signed(word[10 * lane +: 10]));
  endfunction

  // One output word from five input words.
  //
  // Index 2 of each array is the word to compute, indices 0 and 1 the two
  // before it and 3 and 4 the two after. Four iterations reach 36 samples
  // each way, so five words cover every window. Samples are numbered m =
  // 32 * index + lane within the 160-sample span.
  function automatic logic [319:0] compute_word(logic [255:0] data[5], bit valid[5],
                                                settings_t cfg[5], int iterations);
    int raw[160];
    int clean[160];
    int next[160];
    int re[160];
    int im[160];
    int power[160];
    int estimate;
    int reach;
    int first;
    int last;
    int w;
    bit zero;
    logic [319:0] result;

    // Subtract the carrier
    for (int m = 0; m < 160; m++) begin
      w = m / LANES;
      raw[m] = valid[w] ? sat(lane_sample(data[w], m % LANES) - int'($signed(cfg[w].level))) : 0;
      clean[m] = raw[m];
      re[m] = 0;
      im[m] = 0;
      power[m] = 0;
      next[m] = raw[m];
    end

    for (int k = 0; k < iterations; k++) begin
      // Shrink the span by the 9-sample reach of one iteration
      reach = 9 * (iterations - 1 - k);
      first = 64 - reach;
      last = 95 + reach;

      // Gain
      for (int m = first - 9; m <= last + 9; m++)
        re[m] = sat(rnd(clean[m] * int'($signed(cfg[m / LANES].gain[k])), 7));

      // Hilbert and power
      for (int m = first - 2; m <= last + 2; m++) begin
        im[m] = sat(rnd(H1 * (re[m - 1] - re[m + 1]) + H3 * (re[m - 3] - re[m + 3])
                        + H5 * (re[m - 5] - re[m + 5]) + H7 * (re[m - 7] - re[m + 7]), 9));
        power[m] = sat(rnd(re[m] * re[m] + im[m] * im[m], 6));
      end

      // Low-pass and subtraction
      for (int m = first; m <= last; m++) begin
        w = m / LANES;
        estimate = sat(rnd(C0 * power[m] + C1 * (power[m - 1] + power[m + 1])
                           + C2 * (power[m - 2] + power[m + 2]), 9));
        zero = cfg[w].bypass[k] || cfg[w - 1].bypass[k];
        next[m] = zero ? raw[m] : sat(raw[m] - estimate);
      end
      for (int m = first; m <= last; m++) clean[m] = next[m];
    end

    for (int lane = 0; lane < LANES; lane++) result[10 * lane +: 10] = 10'(clean[64 + lane]);
    return result;
  endfunction

  // Monitor window sums

  typedef struct {
    longint sum;
    longint squares;
    int end_slot;
    int core_epoch;
    int index;
    int number;
  } window_t;

  class monitor_model;
    bit enable;
    int window;
    longint sum;
    longint squares;
    int count;
    int index;
    int core_epoch;
    window_t done[$];

    function new();
      enable = 0;
      window = DEFAULT_WINDOW;
      sum = 0;
      squares = 0;
      count = 0;
      index = 0;
      core_epoch = 0;
    endfunction

    // Clear on a core reset
    function void reset(int epoch);
      enable = 0;
      window = DEFAULT_WINDOW;
      sum = 0;
      squares = 0;
      count = 0;
      index = 0;
      core_epoch = epoch;
    endfunction

    // Take a commit at its first word
    function void commit(settings_t s);
      if (s.monitor != enable || int'(s.window) != window) begin
        sum = 0;
        squares = 0;
        count = 0;
      end
      enable = s.monitor;
      window = int'(s.window);
    endfunction

    // Add one word
    function void add(int slot, bit valid, logic [255:0] data);
      window_t record;
      int x;
      if (!enable || !valid) return;
      for (int lane = 0; lane < LANES; lane++) begin
        x = lane_sample(data, lane);
        sum += x;
        squares += x * x;
      end
      count++;
      if (count == (1 << window)) begin
        record.sum = sum;
        record.squares = squares;
        record.end_slot = slot;
        record.core_epoch = core_epoch;
        record.index = index;
        record.number = done.size();
        done.push_back(record);
        index++;
        sum = 0;
        squares = 0;
        count = 0;
      end
    endfunction
  endclass

  // Ring node

  typedef enum int {
    EXPECT_IDLE,
    EXPECT_BYTE,
    EXPECT_REGISTER,
    EXPECT_ANY
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    byte_t data;
    byte_t address;
    int frame;
    int position;
  } ring_expect_t;

  typedef struct {
    bit commit;
    bit read_begin;
    bit read_end;
    bit write_applied;
  } ring_event_t;

  class ring_node_model;
    bit [3:0] node;
    settings_t registers;
    bit armed;
    int position;
    byte_t header;
    byte_t start;
    int count;
    bit write;
    bit mine;
    bit short_frame;
    byte_t write_data[8];

    function new(bit [3:0] id);
      node = id;
      reset();
    endfunction

    function void reset();
      registers = default_settings();
      armed = 0;
      position = -1;
      short_frame = 0;
    endfunction

    function byte_t program_byte(byte_t address);
      case (address)
        ADDR_ID: return NODE_ID_VALUE;
        8'h02: return registers.level[7:0];
        8'h03: return {6'b0, registers.level[9:8]};
        8'h04, 8'h06, 8'h08, 8'h0A: return registers.gain[(address - 8'h04) / 2][7:0];
        8'h05, 8'h07, 8'h09, 8'h0B: return {6'b0, registers.gain[(address - 8'h05) / 2][9:8]};
        ADDR_BYPASS: return {4'b0, registers.bypass};
        ADDR_WINDOW: return {3'b0, registers.window};
        ADDR_CTRL: return {7'b0, registers.monitor};
        ADDR_REVISION: return REVISION_VALUE;
        default: return 8'h00;
      endcase
    endfunction

    function bit is_async(byte_t address);
      return address == ADDR_STATUS || (address >= ADDR_COMMIT_WORD && address <= ADDR_MON_LOST);
    endfunction

    function void write_byte(byte_t address, byte_t value);
      int v;
      case (address)
        8'h02: registers.level[7:0] = value;
        8'h03: registers.level[9:8] = value[1:0];
        8'h04, 8'h06, 8'h08, 8'h0A: registers.gain[(address - 8'h04) / 2][7:0] = value;
        8'h05, 8'h07, 8'h09, 8'h0B: registers.gain[(address - 8'h05) / 2][9:8] = value[1:0];
        ADDR_BYPASS: registers.bypass = value[3:0];
        ADDR_WINDOW: begin
          v = int'(value[4:0]);
          if (v < 7) v = 7;
          if (v > 20) v = 20;
          registers.window = 5'(v);
        end
        ADDR_CTRL: registers.monitor = value[0];
        default: ;
      endcase
    endfunction

    // One rising edge of ring_clk. The caller passes the length of the frame
    // that the byte belongs to, so a short read frame is known before its end.
    function void step(bit in_reset, bit valid, byte_t data, int frame, int frame_length,
                       output ring_expect_t result, output ring_event_t event_out);
      int placeholder;
      result.kind = EXPECT_IDLE;
      result.data = data;
      result.address = 0;
      result.frame = frame;
      result.position = position;
      event_out = '{default: 0};

      if (in_reset) begin
        reset();
        return;
      end

      // Wait for an idle cycle after reset
      if (!armed) begin
        if (!valid) armed = 1;
        return;
      end

      if (!valid) begin
        if (position >= 0 && position < count + 1 && mine && !write) event_out.read_end = 1;
        position = -1;
        return;
      end

      position++;
      result.kind = EXPECT_BYTE;
      result.position = position;
      if (position == 0) begin
        header = data;
        count = int'(data[2:0]) + 1;
        write = data[3];
        mine = data[7:4] == node;
        short_frame = frame_length < count + 2;
        if (mine && !write) event_out.read_begin = 1;
      end else if (position == 1) begin
        start = data;
      end else if (position <= count + 1) begin
        placeholder = position - 2;
        if (mine && write) begin
          write_data[placeholder] = data;
          if (position == count + 1) begin
            for (int j = 0; j < count; j++) write_byte(byte_t'(start + j), write_data[j]);
            event_out.write_applied = 1;
            for (int j = 0; j < count; j++)
              if (byte_t'(start + j) == ADDR_COMMIT) event_out.commit = 1;
          end
        end else if (mine) begin
          result.address = byte_t'(start + placeholder);
          if (short_frame) result.kind = EXPECT_ANY;
          else if (is_async(result.address)) result.kind = EXPECT_REGISTER;
          else result.data = program_byte(result.address);
        end
        if (position == count + 1 && mine && !write) event_out.read_end = 1;
      end
    endfunction
  endclass

endpackage
