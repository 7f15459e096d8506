#!/usr/bin/env python3
"""Delay-matching flop bits of the tile"""

import argparse
import collections
import fnmatch
import sys

import netlist_cells

LIMIT = 1500


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Count the flops of the delay-matching registers")
    parser.add_argument("netlist", help="synthesized netlist of ssbic_tile")
    parser.add_argument("--top", default="ssbic_tile")
    parser.add_argument("--patterns", help="file of register name patterns, one a line")
    parser.add_argument("--pattern", action="append", default=[], help="register name pattern")
    arguments = parser.parse_args()

    patterns = list(arguments.pattern)
    try:
        if arguments.patterns:
            patterns += read_patterns(arguments.patterns)
        top, cells, _ = netlist_cells.load(arguments.netlist, arguments.top)
    except (OSError, ValueError, IndexError) as error:
        netlist_cells.fail_inputs(str(error))
    if not patterns:
        netlist_cells.fail_inputs("no register name patterns given")

    # Nets that each inverter or buffer drives, by its input net
    followers = collections.defaultdict(list)
    for path, master, connections in cells:
        if netlist_cells.BUFFER.match(master) or netlist_cells.INVERTER.match(master):
            if "A" in connections and "Y" in connections:
                followers[connections["A"]].append(connections["Y"])

    # Name each flop by its instance, its output net and the nets one buffer or inverter on
    flops = 0
    matched = collections.Counter()
    for path, master, connections in cells:
        if not netlist_cells.FLOP.match(master):
            continue
        flops += 1
        names = [path]
        for pin in ("QN", "Q"):
            net = connections.get(pin)
            if net:
                names.append(net)
                names += followers.get(net, [])
        for pattern in patterns:
            if any(fnmatch.fnmatchcase(name, pattern) for name in names):
                matched[pattern] += 1
                matched[None] += 1
                break
    print(f"  {flops} flops in {top}")
    for pattern in patterns:
        print(f"  {matched[pattern]:5d}  {pattern}")

    unmatched = [pattern for pattern in patterns if matched[pattern] == 0]
    bits = matched[None]
    if unmatched:
        print(f"FAIL delay_bits: {bits} bits, but {len(unmatched)} patterns match no flop, first {unmatched[0]}")
        return 1
    if bits <= LIMIT:
        print(f"PASS delay_bits: {bits} flop bits of delay matching in {top}")
        return 0
    print(f"FAIL delay_bits: {bits} flop bits of delay matching in {top} (at most {LIMIT})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
