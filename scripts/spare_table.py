#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H"}


def fail(message):
    print(f"FAIL spare_table: {message}")
    sys.exit(1)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < start:
        fail(f"no {name.lower()} in {path}")
    return text[start:end]


# Read the spare cells and the pins on every net
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    units = int(units.group(1))
    masters = {}
    cells = {}
    for line in section(text, "COMPONENTS", path).split(";"):
        component = re.match(r"\s*- (\S+) (\S+)", line)
        if not component:
            continue
        masters[component.group(1)] = component.group(2)
        if "- spare_" not in line:
            continue
        match = re.search(r"- (spare_(\d+)_\d+_\w+) (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", line)
        if not match:
            fail(f"cannot read {line.strip()[:80]}")
        name, group, master, x, y, orient = match.groups()
        cells[name] = [int(group), master, int(x) / units, int(y) / units, orient, set()]
    if not cells:
        fail(f"no spare cells in {path}")

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        nets[net] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for instance, pin in nets[net]:
            if instance in cells:
                cells[instance][5].add(f"{pin}={net}")
    return cells, masters, nets


# Follow a spare flop's output through the chain's buffers to the first pin that is not a scan input
def function_reader(flop, net, masters, nets, drivers):
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == flop or pin in OUTPUTS or pin == "SI" or instance == "PIN":
                continue
            if masters.get(instance, "").startswith("BUF") and pin == "A":
                pending += drivers.get(instance, [])
                continue
            return f"{instance} {pin}"
    return None


# Sort each spare into used, left or tie
# A logic spare is used when an input has left the tie nets or its output drives a net, a flop when
# its data input has left the tie net or its output reaches more than scan inputs. A tie cell is
# used only when a logic cell outside the spares reads its net.
def states(cells, masters, nets):
    tie_nets = {net for net, pins in nets.items()
                if any(masters.get(instance, "").startswith("TIE") and pin in OUTPUTS for instance, pin in pins)}
    drivers = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUTS:
                drivers[instance].append(net)
    result = {}
    for name, (_, master, _, _, _, pins) in cells.items():
        pins = dict(entry.split("=", 1) for entry in pins)
        if master.startswith("TIE"):
            readers = {instance for net in pins.values() for instance, _ in nets[net]}
            used = any(reader not in cells and reader != "PIN" for reader in readers)
            result[name] = "used" if used else "tie"
            continue
        if master.startswith("SDF"):
            output = pins.get("QN")
            used = pins.get("D") not in tie_nets or (output and function_reader(name, output, masters, nets, drivers))
        else:
            used = any(pin not in OUTPUTS and net not in tie_nets for pin, net in pins.items()) or \
                any(pin in OUTPUTS for pin in pins)
        result[name] = "used" if used else "left"
    return result


def function(master):
    return re.sub(r"x(p?\d+)$", "", master.split("_ASAP7_75t_")[0])


def write_after(args):
    cells, masters, nets = read_def(args.def_file)
    base_cells, _, _ = read_def(args.base)

    # A pin that was tied in the base must be on a net still
    missing = sorted(set(base_cells) - set(cells))
    if missing:
        fail(f"{len(missing)} spare cells of the base are not in {args.def_file}, first {missing[0]}")
    for name in sorted(base_cells):
        before = {entry.split("=", 1)[0] for entry in base_cells[name][5]}
        after = {entry.split("=", 1)[0] for entry in cells[name][5]}
        if before - after:
            fail(f"{name} has pin {' '.join(sorted(before - after))} on no net in {args.def_file}")

    state = states(cells, masters, nets)
    order = {"used": 0, "left": 1, "tie": 2}
    rows = sorted(cells.items(), key=lambda item: (order[state[item[0]]], item[1][0], item[1][3], item[1][2]))
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        counts[function(cell[1])][state[name]] += 1

    # Write the cells, then the count by function
    with open(args.table, "w") as table:
        table.write("# Spare cells after the change, generated by scripts/spare_table.py from the patched DEF\n")
        table.write("state\tgroup\tkind\tinstance\tx_um\ty_um\torient\tpins\n")
        for name, (group, master, x, y, orient, pins) in rows:
            table.write(f"{state[name]}\t{group}\t{master}\t{name}\t{x:.3f}\t{y:.3f}\t{orient}\t{' '.join(sorted(pins))}\n")
        table.write("\nfunction\tused\tleft\n")
        for kind in sorted(counts):
            table.write(f"{kind}\t{counts[kind]['used']}\t{counts[kind]['left'] + counts[kind]['tie']}\n")

    for name, (group, master, _, _, _, pins) in rows:
        if state[name] == "used":
            print(f"  used: {name} ({master}, group {group}) {' '.join(sorted(pins))}")
    used = sum(count["used"] for count in counts.values())
    print("  left: " + ", ".join(f"{kind} {count['left'] + count['tie']}" for kind, count in sorted(counts.items())))
    print(f"PASS spare_table: {used} of {len(cells)} spare cells used, "
          f"{len({cell[0] for cell in cells.values()})} groups, written to {args.table}")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF, with place and tie.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--base", help="DEF before the change: the table then lists the spares used and those left")
    args = parser.parse_args()
    if args.base:
        write_after(args)
        return
    cells, _, _ = read_def(args.def_file)

    # Write one row a cell
    with open(args.table, "w") as table:
        table.write("# Spare cells, generated by scripts/spare_table.py from the final DEF\n")
        table.write("group\tkind\tinstance\tx_um\ty_um\torient\tpins\n")
        for name, (group, master, x, y, orient, pins) in sorted(cells.items(), key=lambda item: (item[1][0], item[1][3], item[1][2])):
            table.write(f"{group}\t{master}\t{name}\t{x:.3f}\t{y:.3f}\t{orient}\t{' '.join(sorted(pins))}\n")
    groups = len({cell[0] for cell in cells.values()})
    print(f"spare table: {len(cells)} cells in {groups} groups, written to {args.table}")


if __name__ == "__main__":
    main()
