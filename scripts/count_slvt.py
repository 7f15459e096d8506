#!/usr/bin/env python3
"""SLVT share of a partition"""

import argparse
import collections
import sys

import netlist_cells

LIMIT = 28.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in one partition")
    parser.add_argument("netlist", help="gate-level Verilog or DEF of one partition")
    parser.add_argument("--top", help="top module (default: the only module that no other uses)")
    parser.add_argument("--exclude", action="append", default=["ssbic_tile"],
                        help="module counted as a partition of its own (default ssbic_tile)")
    arguments = parser.parse_args()

    try:
        exclude = [name for name in arguments.exclude if name != arguments.top]
        top, cells, blocks = netlist_cells.load(arguments.netlist, arguments.top, exclude)
    except (OSError, ValueError, IndexError) as error:
        netlist_cells.fail_inputs(f"{arguments.netlist}: {error}")

    # Count by flavor, physical cells aside
    flavors = collections.Counter()
    for _, master, _ in cells:
        if netlist_cells.PHYSICAL.match(master):
            continue
        flavors[netlist_cells.KIT_CELL.search(master).group(1)] += 1
    for master, count in sorted(collections.Counter(master for _, master in blocks).items()):
        print(f"  left out: {count} instances of {master}")
    total = sum(flavors.values())
    print("  " + ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items())))
    if total == 0:
        print(f"FAIL slvt_share: no cells counted in {top or arguments.netlist}")
        sys.exit(1)

    share = 100.0 * flavors["SL"] / total
    figure = f"{share:.1f}% of {total} cells in {top or arguments.netlist} ({flavors['SL']} SLVT)"
    if share <= LIMIT:
        print(f"PASS slvt_share: {figure}")
        return 0
    print(f"FAIL slvt_share: {figure} (at most {LIMIT:.0f}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
