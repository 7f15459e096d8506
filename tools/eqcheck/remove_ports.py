#!/usr/bin/env python3
"""Output ports taken off a netlist copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of the top module into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    body = text[module.end():]

    # Drop each port from the header and declare it as a wire
    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_ports: {arguments.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    header = f"module {arguments.top} (" + ",\n    ".join(names) + ");"
    with open(arguments.output, "w") as handle:
        handle.write(text[:module.start()] + header + body)
    print(f"remove_ports: {', '.join(arguments.port)} taken off {arguments.top}")


if __name__ == "__main__":
    main()
