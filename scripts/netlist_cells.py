"""Cells of a gate-level Verilog netlist or a DEF"""

import gzip
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
# Output pins of the kit's cells; every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<line_comment>//[^\n]*)"
    r"|(?P<block_comment>/\*.*?\*/)"
    r"|(?P<string>\"[^\"]*\")"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)"
    r"|(?P<symbol>\S)",
    re.S,
)
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
    "initial", "always", "function", "task", "generate", "genvar", "integer",
}


def plain(name):
    """Net or instance name without escapes and blanks"""
    return name.replace("\\", "").replace(" ", "")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("line_comment", "block_comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read_verilog(paths):
    """Modules of the netlists: name -> list of (master, instance, {pin: net})"""
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            position += 1
            if value != "module":
                continue
            name = stream[position][1]
            instances = []
            modules[name] = instances
            while stream[position][1] != ";":
                position += 1
            position += 1
            while stream[position][1] != "endmodule":
                kind, value = stream[position]
                if value == "(" and stream[position + 1][1] == "*":
                    while not (stream[position][1] == "*" and stream[position + 1][1] == ")"):
                        position += 1
                    position += 2
                    continue
                if value in KEYWORDS or kind != "word" and kind != "escaped":
                    position = skip_statement(stream, position)
                    continue
                master = value
                position += 1
                if stream[position][1] == "#":
                    position = skip_group(stream, position + 1)
                instance = stream[position][1]
                position += 1
                if stream[position][1] == "[":
                    while stream[position][1] != "]":
                        position += 1
                    position += 1
                connections, position = read_connections(stream, position)
                instances.append((master, plain(instance), connections))
            position += 1
    return modules


def skip_statement(stream, position):
    depth = 0
    while True:
        value = stream[position][1]
        if value in ("(", "{", "["):
            depth += 1
        elif value in (")", "}", "]"):
            depth -= 1
        elif value in ("endmodule",):
            return position
        position += 1
        if value == ";" and depth == 0:
            return position
        if value in ("endspecify", "endfunction", "endtask", "endgenerate"):
            return position


def skip_group(stream, position):
    """Skip a parenthesized group that starts at position"""
    depth = 0
    while True:
        value = stream[position][1]
        position += 1
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return position


def read_connections(stream, position):
    connections = {}
    if stream[position][1] != "(":
        raise ValueError(f"unparsed instance near token {position}: {stream[position][1]}")
    end = skip_group(stream, position)
    position += 1
    while position < end - 1:
        if stream[position][1] == ".":
            pin = stream[position + 1][1]
            close = skip_group(stream, position + 2)
            connections[pin] = plain(" ".join(value for _, value in stream[position + 3:close - 1]))
            position = close
        else:
            position += 1
    if stream[end][1] != ";":
        raise ValueError(f"unparsed instance end near token {end}")
    return connections, end + 1


def read_def(path):
    """Components of a DEF as one flat module"""
    instances = []
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                instances.append((words[2], plain(words[1]), {}))
    if not instances:
        raise ValueError(f"no COMPONENTS in {path}")
    return {"": instances}, ""


def leaf_cells(modules, top, exclude=()):
    """Kit cells under top as (path, master, connections), and the blocks left out"""
    cells = []
    blocks = []
    if top not in modules:
        raise ValueError(f"module {top} is not in the netlist")

    def walk(module, prefix, depth):
        if depth > 50:
            raise ValueError("hierarchy deeper than 50 levels")
        for master, instance, connections in modules[module]:
            path = prefix + instance
            if KIT_CELL.search(master):
                cells.append((path, master, connections))
            elif master in modules and master not in exclude:
                walk(master, path + "/", depth + 1)
            else:
                blocks.append((path, master))

    walk(top, "", 0)
    return cells, blocks


def load(path, top, exclude=()):
    """Kit cells of a netlist (.v, .v.gz) or a layout (.def, .def.gz)"""
    print(f"Reading {path}", flush=True)
    stem = path[:-3] if path.endswith(".gz") else path
    if stem.endswith(".def"):
        modules, top = read_def(path)
    else:
        modules = read_verilog([path])
        if top is None:
            top = pick_top(modules)
    cells, blocks = leaf_cells(modules, top, exclude)
    print(f"{top or 'layout'}: {len(cells)} kit cells, {len(blocks)} other instances", flush=True)
    return top, cells, blocks


def pick_top(modules):
    used = {master for instances in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module among {sorted(tops)}; give --top")
    return tops[0]


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(2)
