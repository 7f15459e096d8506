// Row gain and bypass

module ssbic_row_control #(
  parameter int ROW = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       travel_active,
  input  logic [5:0] travel_count,
  input  logic [9:0] staged_gain,
  input  logic       staged_bypass,
  output logic [9:0] gain,
  output logic       bypass
);

  // Row ROW takes word N 14 cycles after the row below
  localparam logic [5:0] ARRIVAL = 6'(14 * ROW);

  logic load;

  assign load = travel_active && travel_count == ARRIVAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= 10'd40;
      bypass <= 1'b0;
    end else if (load) begin
      gain <= staged_gain;
      bypass <= staged_bypass;
    end
  end

endmodule
