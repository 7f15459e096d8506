#!/usr/bin/env python3
"""Boundary cells and nets of a hardened level, from its final DEF and SPEF.

For every signal port the table gives the cell at the port (the driver of an output, the loads of
an input), its master, threshold voltage and drive, the cell's distance from the port's pin, the
routed length of the port's net inside the level, and the net's resistance, ground capacitance
and coupling capacitance in the extracted parasitics.

    boundary_nets.py DEF SPEF [--output TABLE]

The table has one line a boundary cell and a header line; a port that reaches no cell is left out. Distances are Manhattan, in um, from the cell's
origin to the pin's centre.
"""

import argparse
import re
import sys

VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL boundary_nets: {message}")
    sys.exit(2)


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in the DEF")
        found[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    return found, int(units.group(1))


def statements(section):
    return [item.strip() for item in section.split(";") if item.strip().startswith("-")]


def master_parts(master):
    match = re.match(r"([A-Za-z0-9]+?)(x\w+?)?_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return master, "-", "-"
    return match.group(1), (match.group(2) or "-"), VT[match.group(3)]


def routed_length(statement):
    """Sum of the routed segments' lengths of a net statement, in DEF units."""
    total = 0
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
    if len(routing) < 2:
        return 0
    for segment in re.split(r"\bNEW\b", routing[1]):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    found, units = sections(text)
    cells = {}
    for item in statements(found["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    pins = {}
    for item in statements(found["PINS"]):
        name = item.split()[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not (direction and place):
            fail(f"pin {name} has no direction or place in the DEF")
        if use and use.group(1) != "SIGNAL":
            continue
        pins[name] = (direction.group(1), int(place.group(1)), int(place.group(2)))
    nets = {}
    for item in statements(found["NETS"]):
        head = item.split("+", 1)[0]
        name = head.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        port = [pin for cell, pin in connections if cell == "PIN"]
        if port:
            nets[port[0]] = (name, [(cell, pin) for cell, pin in connections if cell != "PIN"],
                             routed_length(item))
    return cells, pins, nets, units


def read_spef(path):
    """Resistance, ground and coupling capacitance of each port's net, keyed by port name."""
    names = {}
    result = {}
    units = {"C": None, "R": None}
    with open(path) as handle:
        section = None
        current = None
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units["C"] = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif key == "*D_NET":
                section = "net"
                current = {"ports": [], "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                for port in current["ports"]:
                    result[port] = current
                section = None
            elif section == "*CONN" and key == "*P":
                current["ports"].append(names.get(fields[1], fields[1]).replace("\\", ""))
            elif section == "*CAP" and len(fields) == 3:
                current["ground"] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                current["coupling"] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                current["resistance"] += float(fields[3])
    if None in units.values():
        fail("no *C_UNIT or *R_UNIT in the SPEF")
    for net in result.values():
        if "scaled" not in net:
            net["ground"] *= units["C"]
            net["coupling"] *= units["C"]
            net["resistance"] *= units["R"]
            net["scaled"] = True
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--output", default="-")
    arguments = parser.parse_args()
    cells, pins, nets, units = read_def(arguments.def_file)
    parasitics = read_spef(arguments.spef_file)
    rows = []
    for port in sorted(pins):
        direction, px, py = pins[port]
        if port not in nets:
            continue
        name, connections, length = nets[port]
        if not connections:
            continue
        if port not in parasitics:
            fail(f"port {port} has no net in the SPEF")
        net = parasitics[port]
        for cell, pin in connections:
            if cell not in cells:
                fail(f"cell {cell} on the net of {port} is not placed in the DEF")
            master, x, y = cells[cell]
            kind, drive, vt = master_parts(master)
            distance = (abs(x - px) + abs(y - py)) / units
            rows.append([port, direction.lower(), cell, pin, master, kind, drive, vt, f"{distance:.2f}",
                         f"{length / units:.2f}", f"{net['resistance']:.1f}", f"{net['ground']:.4f}",
                         f"{net['coupling']:.4f}"])
    if not rows:
        fail("no port nets found")
    handle = sys.stdout if arguments.output == "-" else open(arguments.output, "w")
    handle.write("# port direction cell pin master kind drive vt distance_um routed_um resistance_ohm "
                 "ground_fF coupling_fF (boundary_nets.py)\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
    if handle is not sys.stdout:
        handle.close()
    print(f"boundary_nets: {len(rows)} boundary cells of {len(pins)} signal ports")


if __name__ == "__main__":
    main()
