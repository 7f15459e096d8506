// Canceller tile

module ssbic_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  gain,
  input  logic        bypass,
  input  logic        tile_first,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  input  logic [79:0] raw_in,
  input  logic [79:0] clean_in,
  output logic [79:0] return_out,
  output logic [9:0]  scan_out,
  input  logic [79:0] return_in,
  output logic [79:0] raw_out,
  output logic [79:0] clean_out,
  input  logic [69:0] west_real_in,
  input  logic [19:0] west_sum_in,
  output logic [69:0] west_real_out,
  output logic [19:0] west_sum_out,
  input  logic [69:0] east_real_in,
  input  logic [19:0] east_sum_in,
  output logic [69:0] east_real_out,
  output logic [19:0] east_sum_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Capture the inputs
  logic [79:0] raw_input;
  logic [79:0] clean_input;
  logic [9:0]  gain_input;

  always_ff @(posedge clk) begin
    raw_input <= raw_in;
    clean_input <= clean_in;
    gain_input <= gain;
  end

  // Capture the reset
  // The reset port feeds one register, as every other input does. The flags therefore clear a
  // cycle after the port, which is safe because the top's row controls leave reset with it and
  // send no bypass in that cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Carry the bypass flag with its word
  // Flag s belongs to the word in stage s, and flag 13 to the word before the one in stage 12.
  logic [13:0] flag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag <= '0;
    end else begin
      flag <= {flag[12:0], bypass};
    end
  end

  // Gate the clock of each estimate stage
  // A stage stops loading only when both the word arriving and the word it holds are
  // bypassed, so the last word before a bypass still finds its neighbours' next word. The
  // input stage is not gated, to keep the input ports free of logic.
  logic [12:1] stage_load;
  logic [12:1] stage_clk;

  for (genvar s = 1; s <= 12; s++) begin : g_gate
    assign stage_load[s] = ~(flag[s-1] & flag[s]);

    ssbic_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Gate the clocks of the west exchange registers
  // In the first column they load with stage 2 and stage 8, elsewhere with stage 3 and stage 9.
  logic real_west_clk;
  logic power_west_clk;

  ssbic_clock_gate u_real_west_gate (
    .clk         (clk),
    .enable      (tile_first ? stage_load[2] : stage_load[3]),
    .test_enable (scan_en),
    .gated_clk   (real_west_clk)
  );

  ssbic_clock_gate u_power_west_gate (
    .clk         (clk),
    .enable      (tile_first ? stage_load[8] : stage_load[9]),
    .test_enable (scan_en),
    .gated_clk   (power_west_clk)
  );

  // Delay raw to the subtraction in a rotating buffer
  // Twelve entries are written in turn, one at an edge, and each is read in the cycle before it
  // is written again, 12 edges later. The pointer has no reset, so that a reset does not move the
  // delay, and from any value above 11 it returns to 0 at the next edge.
  logic [3:0]  raw_pointer;
  logic [3:0]  raw_pointer_next;
  logic [11:0] raw_select;
  logic [11:0] raw_entry_clk;
  logic [11:0][79:0] raw_named;
  logic [79:0] raw_read;
  logic [79:0] raw_last;

  assign raw_pointer_next = (raw_pointer >= 4'd11) ? 4'd0 : raw_pointer + 4'd1;

  always_ff @(posedge clk) begin
    raw_pointer <= raw_pointer_next;
  end

  for (genvar e = 0; e < 12; e++) begin : g_raw_entry
    logic [79:0] word;

    always_ff @(posedge clk) begin
      raw_select[e] <= (raw_pointer_next == 4'(e));
    end

    ssbic_clock_gate u_gate (
      .clk         (clk),
      .enable      (raw_select[e]),
      .test_enable (scan_en),
      .gated_clk   (raw_entry_clk[e])
    );

    always_ff @(posedge raw_entry_clk[e]) begin
      word <= raw_input;
    end

    assign raw_named[e] = {80{raw_select[e]}} & word;
  end

  // Read the entry that the select register names
  always_comb begin
    raw_read = '0;
    for (int e = 0; e < 12; e++) begin
      raw_read = raw_read | raw_named[e];
    end
  end

  always_ff @(posedge clk) begin
    raw_last <= raw_read;
  end

  assign raw_out = raw_last;

  // Stages 1 and 2: gain, into register G
  logic [7:0][9:0] real_next;
  logic [7:0][9:0] real_part;

  ssbic_gain u_gain (
    .clk_product (stage_clk[1]),
    .gain        (gain_input),
    .clean       (clean_input),
    .real_part   (real_next)
  );

  always_ff @(posedge stage_clk[2]) begin
    real_part <= real_next;
  end

  // Stage 3: real parts sent east and kept for the window
  logic [7:0][9:0] real_sent;

  always_ff @(posedge stage_clk[3]) begin
    real_sent <= real_part;
  end

  // Send real parts west
  // The west port has a register of its own, so that no multiplexer sits in the exchange path.
  // In the first column it loads beside G and sends each word a cycle early, over the future
  // wrap to the last column, which needs the next word.
  logic [6:0][9:0] real_west;

  always_ff @(posedge real_west_clk) begin
    for (int j = 0; j < 7; j++) begin
      real_west[j] <= tile_first ? real_next[j] : real_part[j];
    end
  end

  assign west_real_out = real_west;
  assign east_real_out = real_sent[7:1];

  // Stage 4: window of 22 real parts, local lanes -7 to 14
  logic [21:0][9:0] real_window;

  always_ff @(posedge stage_clk[4]) begin
    real_window[6:0] <= west_real_in;
    real_window[14:7] <= real_sent;
    real_window[21:15] <= east_real_in;
  end

  // Stages 5 and 6: Hilbert filter, with the real parts delayed alongside
  logic [7:0][9:0] imaginary_next;
  logic [7:0][9:0] imaginary;
  logic [7:0][9:0] real_aligned;
  logic [7:0][9:0] real_matched;

  ssbic_hilbert u_hilbert (
    .clk_sum   (stage_clk[5]),
    .window    (real_window),
    .imaginary (imaginary_next)
  );

  always_ff @(posedge stage_clk[5]) begin
    real_aligned <= real_window[14:7];
  end

  always_ff @(posedge stage_clk[6]) begin
    imaginary <= imaginary_next;
    real_matched <= real_aligned;
  end

  // Stages 7 and 8: power sum, into register P
  logic [7:0][8:0] power_next;
  logic [7:0][8:0] power;

  ssbic_power u_power (
    .clk_sum   (stage_clk[7]),
    .real_part (real_matched),
    .imaginary (imaginary),
    .power     (power_next)
  );

  always_ff @(posedge stage_clk[8]) begin
    power <= power_next;
  end

  // Stage 9: power sums sent east and kept for the window
  logic [7:0][8:0] power_sent;

  always_ff @(posedge stage_clk[9]) begin
    power_sent <= power;
  end

  // Send power sums west, as the real parts
  logic [1:0][8:0] power_west;

  always_ff @(posedge power_west_clk) begin
    for (int j = 0; j < 2; j++) begin
      power_west[j] <= tile_first ? power_next[j] : power[j];
    end
  end

  // Drive the power-sum exchange
  // A power sum is never negative, so bit 9 of every sample is zero and is not read on input.
  for (genvar j = 0; j < 2; j++) begin : g_sum_out
    assign west_sum_out[10*j +: 10] = {1'b0, power_west[j]};
    assign east_sum_out[10*j +: 10] = {1'b0, power_sent[6+j]};
  end

  // Stage 10: window of 12 power sums, local lanes -2 to 9
  logic [11:0][8:0] power_window;

  always_ff @(posedge stage_clk[10]) begin
    power_window[0] <= west_sum_in[8:0];
    power_window[1] <= west_sum_in[18:10];
    power_window[9:2] <= power_sent;
    power_window[10] <= east_sum_in[8:0];
    power_window[11] <= east_sum_in[18:10];
  end

  // Stages 11 and 12: low-pass filter
  logic [7:0][8:0] estimate_next;
  logic [7:0][8:0] estimate;

  ssbic_lowpass u_lowpass (
    .clk_sum  (stage_clk[11]),
    .window   (power_window),
    .estimate (estimate_next)
  );

  always_ff @(posedge stage_clk[12]) begin
    estimate <= estimate_next;
  end

  // Stage 13: subtract the estimate and saturate
  // The estimate counts as zero for a bypassed word and for the word after it, whose filters
  // read registers that held still during the bypass.
  logic zero_estimate;

  assign zero_estimate = flag[12] | flag[13];

  for (genvar lane = 0; lane < 8; lane++) begin : g_clean
    logic [9:0]  raw_sample;
    logic [10:0] difference;
    logic [9:0]  cleaned;

    assign raw_sample = raw_read[10*lane +: 10];
    assign difference = {raw_sample[9], raw_sample} - {2'b0, estimate[lane]};

    always_comb begin
      if (zero_estimate) begin
        cleaned = raw_sample;
      end else if (difference[10] && !difference[9]) begin
        cleaned = 10'h200;
      end else begin
        cleaned = difference[9:0];
      end
    end

    always_ff @(posedge clk) begin
      clean_out[10*lane +: 10] <= cleaned;
    end
  end

  // Pass the return path
  always_ff @(posedge clk) begin
    return_out <= return_in;
  end

endmodule
