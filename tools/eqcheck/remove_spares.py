#!/usr/bin/env python3
"""Spare cells off a netlist copy"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
SPARE = re.compile(r"\n\s*(\w+_ASAP7_75t_\w+)\s+(spare_\w+)\s*\(.*?\);", re.S)
OUTPUTS = {"Y", "QN", "Q", "L", "H"}
CONSTANTS = {"1'b0", "1'b1"}


def connections(text):
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name.strip(), pin))
    return instances, loads


# Follow a spare flop's output through the chain's buffers
# Repair buffers some scan links, so a load on a buffer input is followed to the buffer's output.
def reads_function(net, instances, loads):
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI":
                continue
            if master.startswith("BUF") and pin == "A" and pins.get("Y"):
                nets.append(pins["Y"])
                continue
            return f"{name}/{pin}"
    return None


# Decide which spares are in use
# A combinational spare is in use when one of its inputs has left the tie nets or its output is
# connected. A spare flop is in use when its data input has left the tie nets or its output reaches
# anything but scan inputs. A tie cell is kept while a cell that stays reads its net.
def used_spares(text):
    instances, loads = connections(text)
    tie_nets = set(CONSTANTS)
    for master, pins in instances.values():
        if master.startswith("TIE"):
            tie_nets.update(net for pin, net in pins.items() if pin in OUTPUTS)
    spares = {name for _, name in SPARE.findall(text)}
    used = {}
    missing = sorted(spares - set(instances))
    if missing:
        sys.exit(f"remove_spares: cannot read the pins of {missing[0]}")
    for name in sorted(spares):
        master, pins = instances[name]
        if master.startswith("TIE"):
            continue
        if master.startswith("SDF"):
            data = pins.get("D", "")
            reader = reads_function(pins.get("QN", ""), instances, loads) if pins.get("QN") else None
            if data not in tie_nets:
                used[name] = f"D on {data or 'no net'}"
            elif reader:
                used[name] = f"QN read by {reader}"
            continue
        untied = [f"{pin} on {net or 'no net'}" for pin, net in sorted(pins.items())
                  if pin not in OUTPUTS and net not in tie_nets]
        driven = [f"{pin} drives {net}" for pin, net in sorted(pins.items()) if pin in OUTPUTS and net]
        if untied or driven:
            used[name] = ", ".join(untied + driven)
    for name in sorted(spares):
        master, pins = instances[name]
        if not master.startswith("TIE"):
            continue
        for net in (net for pin, net in pins.items() if pin in OUTPUTS):
            readers = [reader for reader, _ in loads.get(net, []) if reader not in spares or reader in used]
            if readers:
                used[name] = f"{net} read by {readers[0]}"
    return used


def main():
    parser = argparse.ArgumentParser(description="Take the unused spare cells off a netlist for the equivalence checker.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    used = used_spares(text)

    # Remove each unused spare cell, and join an unused spare flop's scan input net to its output net
    # The checker stops on registers that only the netlist has, such as spare flops whose data
    # input is tied. A spare flop sits on a scan chain, so the chain is closed round it; with
    # scan_en held low, the function does not read the scan inputs. Spares in use stay, because
    # taking them off would leave the nets of the change without a driver.
    joins = {}

    def remove(match):
        body = match.group(0)
        if match.group(2) in used:
            return body
        if match.group(1).startswith("SDFH"):
            scan_in = re.search(r"\.SI\(\s*([^)]*?)\s*\)", body)
            output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", body)
            if not scan_in or not output:
                sys.exit(f"remove_spares: cannot read the pins of {match.group(2)}")
            joins[output.group(1)] = scan_in.group(1)
        return ""

    text, count = SPARE.subn(remove, text)
    count -= len(used)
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
    for name, reason in sorted(used.items()):
        print(f"remove_spares: kept {name} ({reason})")
    print(f"remove_spares: {count} spare cells taken off, {len(joins)} spare flops bypassed in their chains, "
          f"{len(used)} spare cells in use kept")


if __name__ == "__main__":
    main()
