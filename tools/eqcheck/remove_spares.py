#!/usr/bin/env python3
"""Spare cells off a netlist copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Take the spare cells off a netlist for the equivalence checker.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Remove each spare cell, and join a spare flop's scan input net to its output net
    # The checker stops on registers that only the netlist has, such as spare flops whose data
    # input is tied. A spare flop sits on a scan chain, so the chain is closed round it; with
    # scan_en held low, the function does not read the scan inputs.
    joins = {}

    def remove(match):
        body = match.group(0)
        if match.group(1).startswith("SDFH"):
            scan_in = re.search(r"\.SI\(\s*([^)]*?)\s*\)", body)
            output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", body)
            if not scan_in or not output:
                sys.exit(f"remove_spares: cannot read the pins of {match.group(2)}")
            joins[output.group(1)] = scan_in.group(1)
        return ""

    text, count = re.subn(r"\n\s*(\w+_ASAP7_75t_\w+)\s+(spare_\w+)\s*\(.*?\);", remove, text, flags=re.S)
    # Two spare flops may follow each other in a chain, so each output is joined to the first
    # scan input upstream that no spare flop drives.
    for output in joins:
        seen = {output}
        while joins[output] in joins:
            if joins[output] in seen:
                sys.exit(f"remove_spares: the spare flops on {output} close a loop")
            seen.add(joins[output])
            joins[output] = joins[joins[output]]
    for output, scan_in in joins.items():
        text = re.sub(r"\n\s*wire\s+" + re.escape(output) + r"\s*;", "", text)
        text = re.sub(r"(?<![\w\\])" + re.escape(output) + r"(?![\w\[])", scan_in, text)
    open(args.netlist, "w").write(text)
    print(f"remove_spares: {count} spare cells taken off, {len(joins)} spare flops bypassed in their chains")


if __name__ == "__main__":
    main()
