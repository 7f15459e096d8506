// SSBI canceller top

`include "ssbic_iterations.svh"

module ssbic #(
  parameter int ITERATIONS = `SSBIC_ITERATIONS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [255:0]              in_data,
  output logic                      out_valid,
  output logic [319:0]              out_data,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic [3:0]                ring_id,
  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,
  input  logic                      scan_en,
  input  logic [40*ITERATIONS+9:0]  scan_in,
  output logic [40*ITERATIONS+9:0]  scan_out
);

  logic         core_rst_n;
  logic         core_rst_n_late;
  logic         ring_domain_rst_n;
  logic         ring_domain_rst_n_late;
  logic         sample_valid;
  logic [255:0] sample_data;
  logic [319:0] raw;

  logic                     commit_request;
  logic                     commit_acknowledge;
  logic                     commit_follow;
  logic [9:0]               hold_level;
  logic [39:0]              hold_gain;
  logic [3:0]               hold_bypass;
  logic [4:0]               hold_window;
  logic                     hold_enable;
  logic [31:0]              commit_word;
  logic                     core_reset_flag;
  logic [9:0]               level;
  logic [10*ITERATIONS-1:0] staged_gain;
  logic [ITERATIONS-1:0]    staged_bypass;
  logic [4:0]               monitor_window;
  logic                     monitor_enable;
  logic                     monitor_restart;
  logic                     travel_active;
  logic [5:0]               travel_count;

  logic        total_valid;
  logic [32:0] sample_total;
  logic [40:0] square_total;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic        snapshot_follow;
  logic [32:0] snapshot_sum;
  logic [40:0] snapshot_squares;
  logic [7:0]  snapshot_lost;
  logic        commit_applied;

  logic        write_apply;
  logic [7:0]  write_start;
  logic [2:0]  write_last;
  logic [63:0] write_data;
  logic [7:0]  read_address;
  logic [7:0]  read_data;
  logic        read_busy;

  // Tile buses by row and column
  logic [ITERATIONS:0][3:0][79:0]   raw_bus;
  logic [ITERATIONS:0][3:0][79:0]   clean_bus;
  logic [ITERATIONS-1:0][3:0][79:0] return_in_bus;
  logic [ITERATIONS-1:0][3:0][79:0] return_out_bus;
  logic [ITERATIONS-1:0][3:0][69:0] west_real_in;
  logic [ITERATIONS-1:0][3:0][69:0] west_real_out;
  logic [ITERATIONS-1:0][3:0][69:0] east_real_in;
  logic [ITERATIONS-1:0][3:0][69:0] east_real_out;
  logic [ITERATIONS-1:0][3:0][19:0] west_sum_in;
  logic [ITERATIONS-1:0][3:0][19:0] west_sum_out;
  logic [ITERATIONS-1:0][3:0][19:0] east_sum_in;
  logic [ITERATIONS-1:0][3:0][19:0] east_sum_out;
  logic [ITERATIONS-1:0][9:0]       row_gain;
  logic [ITERATIONS-1:0]            row_bypass;

  // Reset synchronizers
  ssbic_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n),
    .rst_n_late  (core_rst_n_late)
  );

  ssbic_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n       (ring_domain_rst_n),
    .rst_n_late  (ring_domain_rst_n_late)
  );

  // Sample input and carrier subtraction
  ssbic_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  ssbic_carrier u_carrier (
    .clk          (clk),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .level        (level),
    .raw          (raw)
  );

  // Commit receiver and core settings
  ssbic_commit_sync #(.ITERATIONS(ITERATIONS)) u_commit_sync (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_rst_n_late    (ring_domain_rst_n_late),
    .commit_request     (commit_request),
    .hold_level         (hold_level),
    .hold_gain          (hold_gain),
    .hold_bypass        (hold_bypass),
    .hold_window        (hold_window),
    .hold_enable        (hold_enable),
    .commit_acknowledge (commit_acknowledge),
    .commit_follow      (commit_follow),
    .commit_word        (commit_word),
    .core_reset_flag    (core_reset_flag),
    .level              (level),
    .staged_gain        (staged_gain),
    .staged_bypass      (staged_bypass),
    .monitor_window     (monitor_window),
    .monitor_enable     (monitor_enable),
    .monitor_restart    (monitor_restart),
    .commit_applied     (commit_applied),
    .travel_active      (travel_active),
    .travel_count       (travel_count)
  );

  // Tile array
  for (genvar r = 0; r < ITERATIONS; r++) begin : g_row
    ssbic_row_control #(.ROW(r)) u_row_control (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .travel_active (travel_active),
      .travel_count  (travel_count),
      .staged_gain   (staged_gain[10*r +: 10]),
      .staged_bypass (staged_bypass[r]),
      .gain          (row_gain[r]),
      .bypass        (row_bypass[r])
    );

    // History wrap from column 3 to column 0
    ssbic_wrap u_wrap (
      .clk      (clk),
      .real_in  (east_real_out[r][3]),
      .sum_in   (east_sum_out[r][3]),
      .real_out (west_real_in[r][0]),
      .sum_out  (west_sum_in[r][0])
    );

    // Future wrap from column 0 to column 3, with no register
    assign east_real_in[r][3] = west_real_out[r][0];
    assign east_sum_in[r][3] = west_sum_out[r][0];

    // Return path turns at the top row
    for (genvar c = 0; c < 4; c++) begin : g_return
      if (r == ITERATIONS - 1) begin : g_turn
        assign return_in_bus[r][c] = clean_bus[r+1][c];
      end else begin : g_down
        assign return_in_bus[r][c] = return_out_bus[r+1][c];
      end
    end

    // Interior lane exchange
    for (genvar c = 0; c < 3; c++) begin : g_exchange
      assign west_real_in[r][c+1] = east_real_out[r][c];
      assign west_sum_in[r][c+1] = east_sum_out[r][c];
      assign east_real_in[r][c] = west_real_out[r][c+1];
      assign east_sum_in[r][c] = west_sum_out[r][c+1];
    end

    for (genvar c = 0; c < 4; c++) begin : g_col
      ssbic_tile u_tile (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .gain          (row_gain[r]),
        .bypass        (row_bypass[r]),
        .tile_first    (c == 0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[40*r+10*c +: 10]),
        .scan_out      (scan_out[40*r+10*c +: 10]),
        .raw_in        (raw_bus[r][c]),
        .clean_in      (clean_bus[r][c]),
        .return_out    (return_out_bus[r][c]),
        .return_in     (return_in_bus[r][c]),
        .raw_out       (raw_bus[r+1][c]),
        .clean_out     (clean_bus[r+1][c]),
        .west_real_in  (west_real_in[r][c]),
        .west_sum_in   (west_sum_in[r][c]),
        .west_real_out (west_real_out[r][c]),
        .west_sum_out  (west_sum_out[r][c]),
        .east_real_in  (east_real_in[r][c]),
        .east_sum_in   (east_sum_in[r][c]),
        .east_real_out (east_real_out[r][c]),
        .east_sum_out  (east_sum_out[r][c])
      );
    end
  end

  // Row 0 takes raw as both inputs
  for (genvar c = 0; c < 4; c++) begin : g_row_input
    assign raw_bus[0][c] = raw[80*c +: 80];
    assign clean_bus[0][c] = raw[80*c +: 80];
  end

  // Return path end
  ssbic_output #(.ITERATIONS(ITERATIONS)) u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .return_data  (return_out_bus[0]),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // Monitor
  ssbic_monitor u_monitor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .window       (monitor_window),
    .enable       (monitor_enable),
    .restart      (monitor_restart),
    .total_valid  (total_valid),
    .sample_total (sample_total),
    .square_total (square_total)
  );

  ssbic_snapshot_sync u_snapshot_sync (
    .clk                  (clk),
    .rst_n                (core_rst_n),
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

  // Ring node and registers
  ssbic_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_domain_rst_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_apply    (write_apply),
    .write_start    (write_start),
    .write_last     (write_last),
    .write_data     (write_data),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_busy      (read_busy)
  );

  ssbic_registers u_registers (
    .ring_clk             (ring_clk),
    .rst_n                (ring_domain_rst_n),
    .write_apply          (write_apply),
    .write_start          (write_start),
    .write_last           (write_last),
    .write_data           (write_data),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_busy            (read_busy),
    .commit_request       (commit_request),
    .hold_level           (hold_level),
    .hold_gain            (hold_gain),
    .hold_bypass          (hold_bypass),
    .hold_window          (hold_window),
    .hold_enable          (hold_enable),
    .commit_acknowledge   (commit_acknowledge),
    .commit_word          (commit_word),
    .commit_follow        (commit_follow),
    .core_reset_flag      (core_reset_flag),
    .core_rst_n_late      (core_rst_n_late),
    .snapshot_request     (snapshot_request),
    .snapshot_sum         (snapshot_sum),
    .snapshot_squares     (snapshot_squares),
    .snapshot_lost        (snapshot_lost),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_follow      (snapshot_follow)
  );

  // Chains of the top are stitched in layout
  assign scan_out[40*ITERATIONS +: 10] = '0;

endmodule
