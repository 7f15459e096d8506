#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import argparse
import os
import sys

import simulation

# Ring frames after the joint reset, as (valid, byte) per ring_clk cycle: a read of ID from this
# node, a write for another node, a write of LEVEL with a commit to this node, a read of STATUS.
NODE = 0x3
FRAMES = [
    [NODE << 4 | 0x0, 0x00, 0x00],
    [0x5 << 4 | 0x8 | 0x1, 0x02, 0x12, 0x34],
    [NODE << 4 | 0x8 | 0x0, 0x02, 0x21],
    [NODE << 4 | 0x8 | 0x0, 0x0F, 0x01],
    [NODE << 4 | 0x0 | 0x1, 0x00, 0x00, 0x00],
]


def testbench(iterations, parameterized, seed):
    width = 40 * iterations + 10
    ring_steps = []
    for frame in FRAMES:
        ring_steps += [(1, byte) for byte in frame]
        ring_steps += [(0, 0)] * 3
    ring_lines = []
    for valid, byte in ring_steps:
        ring_lines.append("      @(negedge ring_clk);")
        if valid:
            ring_lines.append(f"      ring_in_valid = 1'b1; ring_in_data = 8'h{byte:02x};")
        else:
            ring_lines.append("      ring_in_valid = 1'b0; ring_in_data = 8'hxx;")
    parameter = f" #(.ITERATIONS({iterations}))" if parameterized else ""
    return f"""`timescale 1ps/100fs
module xcheck_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [255:0] in_data;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data;
  reg checking = 1'b0;
  wire out_valid;
  wire [319:0] out_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [{width - 1}:0] scan_out;
  integer errors = 0;
  integer seed = {seed};
  integer step;

  ssbic{parameter} dut (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_data(out_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_id(4'h{NODE:x}),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in({{{width}{{1'bx}}}}), .scan_out(scan_out));

  always #354.5 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  // Samples: known while valid, unknown otherwise
  always @(negedge clk) begin
    in_valid = $random(seed);
    in_data = in_valid ? {{$random(seed), $random(seed), $random(seed), $random(seed),
                          $random(seed), $random(seed), $random(seed), $random(seed)}} : 256'bx;
  end

  // Control outputs
  always @(posedge clk) begin
    if (checking && ^out_valid === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("xcheck: out_valid unknown at %0t", $time);
    end
  end
  always @(posedge ring_clk) begin
    if (checking && (^ring_out_valid === 1'bx || ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10) $display("xcheck: ring_out_valid %b ring_out_data %b at %0t", ring_out_valid, ring_out_data, $time);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Joint reset at its minimum length, 16 ring_clk cycles
    ring_in_data = 8'hxx;
    repeat (16) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t, checking from here on", $time);

    // Ring frames
{chr(10).join(ring_lines)}

    // Core reset alone, then ring reset alone, in traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (128) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (16) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (step = 0; step < 3; step = step + 1) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    repeat (20) @(posedge ring_clk);
    $display("xcheck: done, %0d unknown control outputs", errors);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Four-state check of ssbic's control outputs after reset")
    parser.add_argument("sources", nargs="+", help="RTL or gate-level netlists of ssbic")
    parser.add_argument("--netlist", action="store_true", help="the sources are netlists (no parameter)")
    parser.add_argument("--iterations", type=int, default=4)
    parser.add_argument("--sim", default=os.environ.get("SIM", ""),
                        help="simulator command with {filelist}, {top} and {dir} (default: $SIM)")
    parser.add_argument("--folder", default="build/checks/xcheck", help="working folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(arguments.folder, "netlist" if arguments.netlist else "rtl"))
    os.makedirs(folder, exist_ok=True)
    try:
        for path in arguments.sources:
            if not os.path.isfile(path):
                raise OSError(f"cannot read {path}")
        models = simulation.cell_models(os.path.join(folder, "cells"))
    except OSError as error:
        simulation.fail_inputs(str(error))
    bench = os.path.join(folder, "xcheck_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.iterations, not arguments.netlist, arguments.seed))
    print(f"{len(arguments.sources)} sources, ITERATIONS {arguments.iterations}", flush=True)

    log_path = os.path.join(folder, "sim.log")
    try:
        status, output = simulation.run(arguments.sim, models + arguments.sources + [bench],
                                        "xcheck_tb", folder, log_path)
    except (OSError, ValueError) as error:
        simulation.fail_inputs(str(error))
    for line in output.splitlines():
        if line.startswith("xcheck:"):
            print("  " + line, flush=True)

    summary = [line for line in output.splitlines() if line.startswith("xcheck: done")]
    if status != 0 or not summary:
        print(f"FAIL xcheck: the simulation did not finish (exit {status}, log in {log_path})")
        return 1
    errors = int(summary[-1].split()[2].rstrip(","))
    if errors:
        print(f"FAIL xcheck: {errors} cycles with an unknown control output (none after reset)")
        return 1
    print("PASS xcheck: out_valid, ring_out_valid and ring_out_data known in every cycle after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
