#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import functools
import gzip
import json
import math
import operator
import os
import re
import sys
import time

SUPPLY = 0.7
TOLERANCE = 0.001
TILE_CELL = "ssbic_tile"

# Register units of the tile, by name
TILE_UNITS = [
    ("input registers", r"(raw_input|clean_input|gain_input|reset_n)\b"),
    ("control", r"(flag|g_gate|u_\w+_gate)\b"),
    ("gain", r"(u_gain|real_part)\b"),
    ("exchange", r"(real_sent|real_west|real_window|power_sent|power_west|power_window)\b"),
    ("Hilbert FIR", r"(u_hilbert|imaginary)\b"),
    ("squares and sum", r"(u_power|power)\b"),
    ("low-pass", r"(u_lowpass|estimate)\b"),
    ("delay matching", r"(raw_delay|g_raw_entry|raw_last|raw_pointer|raw_select|real_aligned|real_matched)\b"),
    ("subtraction", r"clean_out\b"),
    ("return path", r"return_out\b"),
]

# Register units of the block, by hierarchical name
BLOCK_UNITS = [
    ("input stage", r"u_input\b"),
    ("carrier subtraction", r"u_carrier\b"),
    ("row controls and wraps", r"g_row\[\d+\]\."),
    ("return path end", r"u_output\b"),
    ("monitor", r"u_monitor\b"),
    ("ring and registers",
     r"(u_ring_node|u_registers|u_commit_sync|u_snapshot_sync|u_core_reset_sync|u_ring_reset_sync)\b"),
]

# Units of cells between tiles, by the driving tile pin and its place
LINK_UNITS = [
    ("future wrap", r"west_(real|sum)_out\b", "first column"),
    ("history wrap", r"east_(real|sum)_out\b", "last column"),
    ("lane exchange", r"(west|east)_(real|sum)_out\b", None),
    ("return path between rows", r"clean_out\b", "top row"),
    ("raw and clean between rows", r"(raw|clean)_out\b", None),
    ("return path end", r"return_out\b", "bottom row"),
    ("return path between rows", r"return_out\b", None),
    ("scan ports", r"scan_out\b", None),
]

# Units of port feedthroughs and constants, by the tile pin that they reach
FEED_UNITS = [
    ("scan ports", r"scan_(in|en)\b"),
    ("row controls and wraps", r"(tile_first|gain|bypass)\b"),
]

REPAIR = re.compile(r"(hold|rebuffer|load_slew|max_length|split|wire|input|output|fanout)\d")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_NAME = re.compile(r"(clkbuf|clk_)")
TILE_PLACE = re.compile(r"g_row\[(\d+)\]\.g_col\[(\d+)\]\.")
FIGURES = ["power", "internal_power", "switching_power", "leakage_power", "macro_power", "clock_power",
           "sequential_power", "combinational_power"]
CLOCK_GROUP, PINS_GROUP, TILES = "clock tree and clock gates", "register clock pins (computed)", "tiles (macros)"
GROUPS = [CLOCK_GROUP, PINS_GROUP, "registers", "combinational logic", "  logic gates",
          "  repair and port buffers", TILES, "physical cells"]

# The look-ahead skips the tables quickly
LIBERTY = re.compile(r'(?=[cpbdrf{}])(?:\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{'
                     r'|\b(direction|capacitance|rise_capacitance|fall_capacitance|clock)\s*:\s*"?([^";\s]+)"?\s*;'
                     r"|([{}]))")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\s*module\s+(%s)\s*\(.*\)\s*" % IDENTIFIER, re.S)
DECLARATION = re.compile(r"\s*(input|output|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(%s(?:\s*,\s*%s)*)\s*"
                         % (IDENTIFIER, IDENTIFIER))
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(%s)\s*\((.*)\)\s*" % IDENTIFIER, re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)\s*(,|$)")
NET = re.compile(r"(%s)(?:\s*\[\s*(\d+)\s*\])?" % IDENTIFIER)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
START = time.time()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", file=sys.stderr, flush=True)


def records(path, header, separator):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: truncated line {line[:60]!r}")
            if number == 1 and header and line[:-1] != header:
                fail(f"{path}: the header is not {header!r}")
            if number > 1 or not header:
                yield number, line[:-1], line[:-1].split(separator)


def read_instances(path):
    power = {}
    for number, line, fields in records(path, "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", "\t"):
        try:
            values = [float(text) * 1e3 for text in fields[2:]]
            if len(fields) != 6 or fields[0] in power or not all(map(math.isfinite, values)) \
                    or abs(sum(values[:3]) - values[3]) > 1e-5 * values[3] + 1e-12:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        power[fields[0]] = (fields[1], values)
    return power or fail(f"{path}: no instances")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as source:
            text = source.read()
        stack, cell, match = [], {}, None
        try:
            for match in LIBERTY.finditer(text):
                group, name, key, value, brace = match.groups()
                if group == "cell":
                    cell = cells.setdefault(name, {})
                elif group:
                    cell[name] = {"direction": None, "capacitance": 0.0, "clock": False}
                if group or brace == "{":
                    stack.append((group, name))
                elif brace:
                    stack.pop()
                elif stack[-1][0] in ("pin", "bus"):
                    record = cell[stack[-1][1]]
                    if key in ("direction", "clock"):
                        record[key] = value if key == "direction" else value == "true"
                    else:
                        record["capacitance"] = max(record["capacitance"], float(value))
        except (IndexError, ValueError):
            fail(f"{path}: cannot parse {match.group(0)!r}")
        if stack or not cells:
            fail(f"{path}: unbalanced braces or no cells")
    return cells


def net_names(text, buses):
    names = []
    for item in [item.strip() for item in text[1:-1].split(",")] if text.startswith("{") else [text]:
        match = NET.fullmatch(item)
        if item and (not match or match.group(2) is None and match.group(1).lstrip("\\") in buses):
            return None
        name = match and match.group(1).lstrip("\\")
        names.append(match and (f"{name}[{match.group(2)}]" if match.group(2) else name))
    return names


def read_netlist(path, top):
    with open(path) as source:
        statements = source.read().split(";")
    header = MODULE.fullmatch(statements[0])
    if not header or statements[-1].strip() != "endmodule" or header.group(1).lstrip("\\") != top:
        fail(f"{path}: not one module {top} with a header and endmodule")
    ports, buses, instances = {}, set(), {}
    line = statements[0].count("\n") + 1
    for statement in statements[1:-1]:
        declaration = DECLARATION.fullmatch(statement)
        instance = None if declaration else INSTANCE.fullmatch(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (name.lstrip("\\") for name in re.split(r"\s*,\s*", names.strip())):
                buses.update([name] if high else [])
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
                ports.update((bit, kind) for bit in bits if kind != "wire")
        elif instance:
            cell, name, body = instance.groups()
            pins, position = {}, 0
            while body[position:].strip():
                connection = CONNECTION.match(body, position)
                nets = connection and net_names(connection.group(2), buses)
                if nets is None:
                    fail(f"{path}:{line}: cannot parse the connections of {name}")
                for index, net in enumerate(nets):
                    pins[connection.group(1) + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")] = net
                position = connection.end()
            instances[name.lstrip("\\")] = (cell, pins)
        elif statement.strip():
            fail(f"{path}:{line + 1}: cannot parse {statement.strip()[:80]!r}")
        line += statement.count("\n")
    return ports, instances


def read_activity(path):
    densities = {}
    for number, line, _ in records(path, None, " "):
        # The table ends where the code that applies it begins
        if line.startswith("foreach"):
            return densities
        match = ACTIVITY.fullmatch(line)
        try:
            densities[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    return densities


def read_die(path):
    with open(path) as source:
        head = source.read(100000)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;.*?DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                      head, re.S) or fail(f"{path}: no UNITS and DIEAREA in its head")
    return [int(value) / int(match.group(1)) for value in match.groups()[1:]]


def read_nodes(path, rail):
    nodes = []
    for number, line, fields in records(path, "Instance,Terminal,Layer,X location,Y location,Voltage", ","):
        try:
            x, y, voltage = (float(text) for text in fields[3:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        drop = SUPPLY - voltage if rail == "VDD" else voltage
        nodes.append((drop * 1e3, fields[0].replace("\\", ""), fields[1], fields[2], x, y))
    return sorted(nodes, reverse=True) or fail(f"{path}: no nodes")


def add(totals, key, vector):
    totals[key] = [total + value for total, value in zip(totals.get(key, [0] * len(vector)), vector)]


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(f"\n{title}\n")
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Break down the power of a sign-off run")
    parser.add_argument("--level", choices=["tile", "block"], required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final gate netlist of the level")
    parser.add_argument("--top", choices=["ssbic_tile", "ssbic"])
    arguments = parser.parse_args()
    top = arguments.top or ("ssbic_tile" if arguments.level == "tile" else "ssbic")
    block, run = arguments.level == "block", arguments.run

    # Read the sign-off figures, the power table and its Liberty
    progress(f"reading {run}")
    try:
        with open(os.path.join(run, "report.json")) as source:
            report = json.load(source)
        figures = {key: float(report["figures"][f"{key}_mw"]) for key in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{run}/report.json: cannot read the power figures ({error})")
    if report.get("top") != top:
        fail(f"{run}/report.json is for {report.get('top')}, not {top}")
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    with open(os.path.join(run, "power", "power.tcl")) as source:
        libraries = re.search(r"set ::so::libs \[list (.*)\]", source.read()) or fail("power.tcl has no Liberty")
    progress("reading the Liberty of the power run")
    cells = read_liberty(re.findall(r'"([^"]+)"', libraries.group(1)))
    progress(f"parsing {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist, top)
    if set(instances) != set(power):
        fail(f"the netlist has {len(instances)} instances and instances.tsv {len(power)}, "
             f"{len(set(instances) ^ set(power))} names differ")

    # Connect drivers and loads
    drivers = {port: (None, port) for port, kind in ports.items() if kind == "input"}
    loads = collections.defaultdict(list, {port: [(None, port)] for port, kind in ports.items() if kind == "output"})
    inputs, outputs, kinds = collections.defaultdict(list), collections.defaultdict(list), {}
    for name, (cell, pins) in instances.items():
        kinds[name] = ("macro" if cell == TILE_CELL and block else "physical" if PHYSICAL.match(cell) else
                       "register" if REGISTER.match(cell) else "gate" if cell.startswith("ICG") else "logic")
        for pin, net in pins.items():
            record = cells.get(cell, {}).get(pin) or cells.get(cell, {}).get(pin.split("[")[0])
            if record is None or record["direction"] not in ("input", "output"):
                fail(f"no Liberty direction for pin {pin} of {name} ({cell})")
            if net is not None and record["direction"] == "output":
                drivers[net] = (name, pin) if net not in drivers else fail(f"net {net} has two drivers")
                outputs[name].append(net)
            elif net is not None:
                loads[net].append((name, pin))
                inputs[name].append((pin, net, record))
    tiles = [name for name in instances if kinds[name] == "macro"]
    if not all(map(TILE_PLACE.match, tiles)):
        fail("a tile name gives no row and column")

    # Trace the clock network back from every clock pin
    progress("tracing the clock network")
    clock_cells = set()
    pending = [net for name in instances for _, net, record in inputs[name] if record["clock"]]
    while pending:
        instance = drivers.get(pending.pop(), ("", None))[0]
        if instance is None or instance in clock_cells:
            continue
        clocks = [net for _, net, record in inputs.get(instance, []) if record["clock"]]
        if instance and kinds[instance] == "logic" and len(inputs[instance]) == 1:
            clocks = [inputs[instance][0][1]]
        elif not instance or kinds[instance] != "gate" or len(clocks) != 1:
            fail(f"a clock net is driven by {instance or 'nothing'}, neither a buffer nor a clock gate")
        clock_cells.add(instance)
        pending.extend(clocks)

    # Move the register clock-pin charge off the clock drivers
    densities = read_activity(os.path.join(run, "activity", "activity.tcl"))
    moved, periods = collections.defaultdict(float), collections.Counter()
    for name in (name for name in instances if kinds[name] == "register"):
        for pin, net, record in (entry for entry in inputs[name] if entry[2]["clock"]):
            density = densities.get(f"{name}.{pin}")
            if density is None:
                fail(f"no annotated activity for {name}.{pin}")
            if drivers[net][0] is not None:
                charge = record["capacitance"] * 1e-15 * SUPPLY ** 2 * density / 2 * 1e3
                moved[name] += charge
                moved[drivers[net][0]] -= charge
                periods[f"1/{2e9 / density:.3f} ns" if density else "stopped"] += 1

    # Number the units and the walk's flags
    rules = BLOCK_UNITS if block else TILE_UNITS
    names = list(dict.fromkeys([unit for unit, _ in rules] + [unit for unit, *_ in LINK_UNITS] * block
                               + ["clock tree"] + [TILES] * block + ["physical cells"]))
    bit = {unit: 1 << index for index, unit in enumerate(names)}
    unit_bits, link_bits = (1 << len(names)) - 1, sum({bit.get(unit, 0) for unit, *_ in LINK_UNITS})
    from_tile, port_in, port_out, tile_in = (1 << shift for shift in range(59, 63))
    rows, columns = (1 + max((int(TILE_PLACE.match(name).group(index)) for name in tiles), default=0)
                     for index in (1, 2))
    merge = functools.partial(functools.reduce, operator.or_)

    def name_unit(name):
        return next((unit for unit, pattern in rules if re.match(pattern, name)), None)

    def link_unit(name, pin):
        row, column = map(int, TILE_PLACE.match(name).groups())
        place = {"first column": column == 0, "last column": column == columns - 1, "top row": row == rows - 1,
                 "bottom row": row == 0, None: True}
        return next((unit for unit, pattern, where in LINK_UNITS if re.match(pattern, pin) and place[where]),
                    None) or fail(f"no unit for the cells after {name}.{pin}")

    endpoint = {name: bit.get(name_unit(name), 0) for name in instances if kinds[name] in ("register", "gate")}
    unnamed = [name for name, mask in endpoint.items() if not mask]
    if unnamed:
        fail(f"{len(unnamed)} registers match no unit rule, such as {unnamed[:3]}")

    @functools.cache
    def forward(net):
        return merge([port_out if instance is None else endpoint[instance] if instance in endpoint
                      else tile_in if kinds[instance] == "macro" else bit["clock tree"] if instance in clock_cells
                      else merge(map(forward, outputs[instance]), 0) for instance, _ in loads[net]], 0)

    @functools.cache
    def backward(net):
        instance, pin = drivers.get(net, (None, None))
        if instance is None:
            return port_in if pin else 0
        return (endpoint[instance] if instance in endpoint else bit["clock tree"] if instance in clock_cells
                else bit[link_unit(instance, pin)] | from_tile if kinds[instance] == "macro"
                else merge((backward(source) for _, source, _ in inputs[instance]), 0))

    def leftover(name):
        if name_unit(name):
            return bit[name_unit(name)]
        reached, pending, seen = 0, list(outputs[name]), set()
        while pending:
            for instance, pin in loads[pending.pop()]:
                if instance is None:
                    reached |= port_units[pin.split("[")[0]]
                elif kinds[instance] == "macro":
                    reached |= next((bit[unit] for unit, pattern in FEED_UNITS if re.match(pattern, pin)), 0)
                elif kinds[instance] == "logic" and instance not in seen:
                    seen.add(instance)
                    pending.extend(outputs[instance])
        return reached

    # Land every instance in its units
    progress("walking the netlist for units")
    sys.setrecursionlimit(100000)
    shares, port_units = {}, collections.defaultdict(int)
    try:
        for port in (port for port, kind in ports.items() if kind == "output"):
            port_units[port.split("[")[0]] |= backward(port) & unit_bits
        for name, kind in kinds.items():
            before = merge((backward(net) for _, net, _ in inputs[name]), 0) if kind == "logic" else 0
            after = merge(map(forward, outputs[name]), 0) & unit_bits & ~bit["clock tree"] if kind == "logic" else 0
            # Cells driven from tile pins alone belong to the connection, whatever they feed
            mask = (endpoint[name] if name in endpoint else bit[TILES] if kind == "macro"
                    else bit["physical cells"] if kind == "physical" else bit["clock tree"] if name in clock_cells
                    else before & link_bits if before & from_tile and not before & ~(link_bits | from_tile)
                    else after or before & unit_bits or leftover(name))
            shares[name] = [unit for unit in names if mask & bit[unit]]
    except RecursionError:
        fail("the netlist has a combinational loop")
    unassigned = [name for name, unit_list in shares.items() if not unit_list]
    if unassigned:
        fail(f"{len(unassigned)} instances land in no unit, such as {unassigned[:3]}")

    # Add up the units, groups and threshold classes
    macro_each = figures["macro_power"] / len(tiles) if tiles else 0.0
    units, groups = {unit: [0] * 6 for unit in names}, {group: [0] * 5 for group in GROUPS}
    classes = {klass: [0, 0.0] for klass in list(CLASSES.values()) + ["other (physical)", TILES]}
    for name, (cell, values) in power.items():
        kind, part, charge = kinds[name], len(shares[name]), moved[name]
        values = [0.0, 0.0, 0.0, macro_each] if kind == "macro" else values
        for unit in shares[name]:
            add(units, unit, [part == 1, part > 1, values[0] / part, (values[1] + charge) / part,
                              values[2] / part, (values[3] + charge) / part])
        group = (TILES if kind == "macro" else "physical cells" if kind == "physical"
                 else CLOCK_GROUP if name in clock_cells or kind == "gate" else "registers" if kind == "register"
                 else "  repair and port buffers" if REPAIR.match(name) else "  logic gates")
        for target in [group] + ["combinational logic"] * group.startswith("  "):
            add(groups, target, [1, values[0], values[1] + min(charge, 0.0), values[2], values[3] + min(charge, 0.0)])
        add(groups, PINS_GROUP, [kind == "register", 0.0, max(charge, 0.0), 0.0, max(charge, 0.0)])
        threshold = THRESHOLD.search(cell)
        add(classes, TILES if kind == "macro" else "other (physical)" if kind == "physical"
            else CLASSES[threshold.group(1)] if threshold else fail(f"no threshold class in {cell}"), [1, values[3]])
    sums = [sum(values[index] for _, values in power.values()) for index in range(3)]
    level = sum(sums) + figures["macro_power"]

    def share(value):
        return f"{100 * value / level:.2f}"

    def row(lead, values, blank=False):
        return lead + ["-"] * 3 * blank + [f"{value:.3f}" for value in values[3 * blank:4]] + [share(values[3])]

    # Report the groups
    run_text = next((item.get("text") for item in report.get("checks", {}).get("power", {}).get("items", [])
                     if item.get("name") == "total"), "no run text")
    print(f"Power breakdown of {top} ({arguments.level}) from {os.path.abspath(run)}")
    print(f"Netlist {os.path.abspath(arguments.netlist)}, {len(instances)} instances, {len(tiles)} tiles")
    print(f"Sign-off power: {run_text}. Every figure is at TT, {SUPPLY} V, in mW.")
    if tiles:
        print(f"Each tile is a macro counted with {macro_each:.3f} mW (report.json macro_power_mw / {len(tiles)}).")
    print(f"Register clock pins: C_pin x V^2 x f on {sum(periods.values())} register clock pins, C_pin from the "
          "Liberty, f half the pin's annotated toggle rate ("
          + ", ".join(f"{count} at {period}" for period, count in sorted(periods.items())) + ").")
    print("The sign-off books this charge on the clock drivers; it is moved out of the clock tree here.")
    if groups[CLOCK_GROUP][2] < 0:
        fail("the register clock pins take more switching power than the clock tree has")
    table("By group", ["group", "cells", "internal", "switching", "leakage", "total", "%"],
          [row([group, count], values, group == TILES) for group, (count, *values) in groups.items() if count]
          + [row(["total", len(instances)], sums + [level])])
    named = {name for name in kinds if CLOCK_NAME.match(name) or kinds[name] == "gate"}
    print(f"\n  Clock network traced back from every clock pin: {len(clock_cells)} cells, "
          f"{len(clock_cells - named)} not named clkbuf* or clk_* nor clock gates, {len(named - clock_cells)} so named off it.")
    print(f"  Sign-off groups for comparison: clock {figures['clock_power']:.3f}, sequential "
          f"{figures['sequential_power']:.3f}, combinational {figures['combinational_power']:.3f}, "
          f"macro {figures['macro_power']:.3f}.")

    # Check the kinds against the sign-off
    checks = list(zip(["internal", "switching", "leakage", "level total"], sums + [level],
                      [figures[key] for key in ("internal_power", "switching_power", "leakage_power", "power")]))
    table("By kind (cells of the level; the level total includes the tiles)",
          ["kind", "instances.tsv", "report.json", "difference %", "% of level"],
          [[label, f"{value:.3f}", f"{reference:.3f}", f"{100 * abs(value - reference) / (reference or level):.4f}",
            share(value)] for label, value, reference in checks])
    if any(abs(value - reference) > TOLERANCE * (reference or level) for _, value, reference in checks):
        fail(f"instances.tsv differs from report.json by more than {100 * TOLERANCE}%")

    # Report the threshold classes
    logic = sum(classes[klass][0] for klass in CLASSES.values())
    table("By threshold class", ["class", "cells", "% of logic cells", "total", "%"],
          [[klass, count, f"{100 * count / logic:.2f}" if klass in CLASSES.values() else "-", f"{value:.3f}",
            share(value)] for klass, (count, value) in classes.items() if count])

    # Report the units
    total, split = sum(record[5] for record in units.values()), sum(len(unit_list) > 1 for unit_list in shares.values())
    table("By unit (register clock-pin charge booked with the registers' units; 'shared' counts cells whose "
          "power is split equally among the units they feed)",
          ["unit", "cells", "shared", "internal", "switching", "leakage", "total", "%"],
          [row([unit, whole, part], values, unit == TILES)
           for unit, (whole, part, *values) in sorted(units.items(), key=lambda item: -item[1][5])])
    print(f"\n  {len(instances)} instances: {len(instances) - split} in one unit, {split} split among 2 to "
          f"{max(map(len, shares.values()))} units; the units add up to {total:.3f} of {level:.3f} mW.")
    if abs(total - level) > TOLERANCE * level:
        fail(f"the units add up to {total:.3f} mW, not {level:.3f} mW")

    # Report the static drop of the block
    if block:
        progress("reading the static drop")
        west, south, east, north = read_die(os.path.join(run, "layout", "final.def"))
        worst = 0.0
        for rail in ("VDD", "VSS"):
            nodes = read_nodes(os.path.join(run, "ir", f"{rail}.voltage.csv"), rail)
            worst = max(worst, nodes[0][0])
            table(f"Static drop on {rail}, worst 15 of {len(nodes)} nodes",
                  ["instance", "terminal", "layer", "x um", "y um", "drop mV", "% of 0.7 V"],
                  [[name, terminal, layer, f"{x:.3f}", f"{y:.3f}", f"{drop:.3f}", f"{drop / SUPPLY / 10:.3f}"]
                   for drop, name, terminal, layer, x, y in nodes[:15]])
            bins = {}
            # Take the first node of a bin, since the nodes come worst first
            for drop, _, _, _, x, y in nodes:
                bins.setdefault((min(7, max(0, int(8 * (x - west) / (east - west)))),
                                 min(7, max(0, int(8 * (y - south) / (north - south))))), drop)
            print(f"\n  Worst drop per bin in % of 0.7 V, die {east - west:.1f} x {north - south:.1f} um "
                  "in 8 x 8 bins, north at the top:\n")
            for y in range(7, -1, -1):
                print("    " + " ".join(f"{bins[x, y] / SUPPLY / 10:5.3f}" if (x, y) in bins else "    -"
                                      for x in range(8)))
            for label, inside in (("tile instances", True), ("top's own cells", False)):
                drop, name, _, _, x, y = next((node for node in nodes if (kinds.get(node[1]) == "macro") == inside),
                                              None) or fail(f"{rail}: no node at the {label}")
                print(f"  Worst at {label}: {drop:.3f} mV ({drop / SUPPLY / 10:.3f}%) at {name} ({x:.3f}, {y:.3f})")
        reference = float(report["figures"].get("ir_drop_mv", "nan"))
        print(f"\n  Worst node {worst:.3f} mV against report.json ir_drop_mv {reference:.3f} mV.")
        if not abs(worst - reference) <= TOLERANCE * worst:
            fail("the worst drop differs from report.json ir_drop_mv")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
