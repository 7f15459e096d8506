#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import os
import random
import sys

import simulation

LIMIT = 400
CLOCKS = ("clk", "ring_clk")
# Reset inputs held inactive, so that only scan_en decides what the flops load
INACTIVE_HIGH = ("rst_n", "ring_rst_n")


def testbench(top, ports, width, cycles, pattern_file):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in_bits = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out_bits;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
    ]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in_bits)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out_bits)")
        elif direction == "input":
            value = 1 if name in INACTIVE_HIGH else 0
            connections.append(f".{name}({size}'d{value if size == 1 else 0})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        "  always #5 clock = ~clock;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      scan_in_bits = pattern[cycle];",
        "      #4.9;",
        "      $display(\"scan_out %0d %b\", cycle, scan_out_bits);",
        "    end",
        "    $display(\"scan_shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_shift(inputs, outputs):
    """Length and inversion that explain the chain's output, or None"""
    sent = "".join(str(bit) for bit in inputs)
    flipped = sent.translate(str.maketrans("01", "10"))
    received = "".join(outputs)
    cycles = len(sent)
    for length in range(1, LIMIT + 40):
        if received[length:] == sent[:cycles - length]:
            return length, 0
        if received[length:] == flipped[:cycles - length]:
            return length, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top's first if several")
    parser.add_argument("--top", required=True, help="module to simulate (ssbic_tile or ssbic)")
    parser.add_argument("--sim", default=os.environ.get("SIM", ""),
                        help="simulator command with {filelist}, {top} and {dir} (default: $SIM)")
    parser.add_argument("--folder", default="build/checks/scan_shift", help="working folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(arguments.folder, arguments.top))
    os.makedirs(folder, exist_ok=True)
    try:
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise OSError(f"cannot read {path}")
        ports = simulation.ports(arguments.netlists, arguments.top)
        models = simulation.cell_models(os.path.join(folder, "cells"))
    except (OSError, ValueError) as error:
        simulation.fail_inputs(str(error))
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        simulation.fail_inputs(f"{arguments.top} has no scan_in, scan_out or scan_en port")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        simulation.fail_inputs("scan_in and scan_out differ in width")

    # Random pattern, long enough to fill the longest allowed chain twice
    cycles = 2 * LIMIT + 80
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(folder, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(folder, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, ports, width, cycles, pattern_file))
    print(f"{width} chains, {cycles} shift cycles", flush=True)

    # Simulate
    log_path = os.path.join(folder, "sim.log")
    try:
        status, output = simulation.run(arguments.sim, models + arguments.netlists + [bench],
                                        "scan_shift_tb", folder, log_path)
    except (OSError, ValueError) as error:
        simulation.fail_inputs(str(error))
    samples = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "scan_out":
            samples[int(words[1])] = words[2]
    if status != 0 or "scan_shift done" not in output or len(samples) != cycles:
        print(f"FAIL scan_shift: the simulation did not finish (exit {status}, "
              f"{len(samples)} of {cycles} cycles, log in {log_path})")
        return 1

    # Find each chain's length and inversion
    problems = []
    lengths = []
    for chain in range(width):
        inputs = [pattern[t][chain] for t in range(cycles)]
        outputs = [samples[t][width - 1 - chain] for t in range(cycles)]
        found = chain_shift(inputs, outputs)
        if found is None:
            unknown = sum(1 for value in outputs[LIMIT:] if value not in "01")
            problems.append(f"chain {chain} does not shift ({unknown} unknown bits after {LIMIT} cycles)")
            continue
        length, inverted = found
        lengths.append(length)
        print(f"  chain {chain}: {length} flops{', inverted' if inverted else ''}", flush=True)
        if length > LIMIT:
            problems.append(f"chain {chain} has {length} flops")

    if problems:
        print(f"FAIL scan_shift: {len(problems)} of {width} chains fail, first: {problems[0]}")
        return 1
    print(f"PASS scan_shift: {width} chains shift, {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
