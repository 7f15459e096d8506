#!/usr/bin/env python3
"""Flow figures against signoff/pending"""

import argparse
import re
import sys

from pending import read_pending

# Figures of a stage's summary lines: name, pattern, and whether the figure is a slack
TIMING_FIGURES = [
    ("setup_wns", r"setup WNS (-?[0-9.]+) ps", True),
    ("hold_wns", r"hold WNS (-?[0-9.]+) ps", True),
    ("slew_violations", r"slew violations (\d+)", False),
    ("capacitance_violations", r"capacitance violations (\d+)", False),
]
STAGE_FIGURES = [
    ("unconstrained_endpoints", r"unconstrained endpoints (\d+)", False),
    ("unmatched_constraints", r"unmatched constraints (\d+)", False),
    ("unconnected_supply_pins", r"unconnected supply pins (\d+)", False),
]
ROUTED_FIGURES = [
    ("unrouted_nets", r"unrouted nets (\d+)", False),
]


def main():
    parser = argparse.ArgumentParser(description="Hold a level's flow figures to zero and its slack to positive")
    parser.add_argument("--level", required=True, help="sign-off name, ssbic_tile or ssbic")
    parser.add_argument("--log", required=True, help="log of the last stage")
    parser.add_argument("--prefix", required=True, help="start of that stage's summary lines")
    parser.add_argument("--timing", required=True,
                        help="final timing log, one line a corner and mode, of which the worst counts")
    parser.add_argument("--drc", help="the router's violation report, for a routed level")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        keys = read_pending(arguments.pending)
        with open(arguments.log) as handle:
            lines = [line.strip() for line in handle if line.startswith(arguments.prefix)]
        with open(arguments.timing) as handle:
            timing_lines = [line.strip() for line in handle if " timing " in line]
        figures = STAGE_FIGURES + (ROUTED_FIGURES if arguments.drc else [])
        drc_text = None
        if arguments.drc:
            with open(arguments.drc) as handle:
                drc_text = handle.read()
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 2

    print(f"{arguments.level}: {len(lines)} summary lines '{arguments.prefix}' in {arguments.log}")
    failures = 0

    print(f"{arguments.level}: {len(timing_lines)} corner and mode lines in {arguments.timing}")
    if len(timing_lines) != 6:
        print(f"FAIL inputs: {arguments.timing} should give SS, TT and FF in both modes")
        return 2

    # Read the worst of each timing figure over the corners and modes
    values = []
    for figure, pattern, is_slack in TIMING_FIGURES:
        found = [re.search(pattern, line) for line in timing_lines]
        if not all(found):
            values.append((figure, None, is_slack))
            continue
        numbers = [float(match.group(1)) for match in found]
        values.append((figure, min(numbers) if is_slack else max(numbers), is_slack))

    # Read each stage figure from the last line that gives it
    for figure, pattern, is_slack in figures:
        found = [re.search(pattern, line) for line in lines]
        found = [match for match in found if match]
        if not found:
            values.append((figure, None, is_slack))
        else:
            values.append((figure, float(found[-1].group(1)), is_slack))
    if drc_text is not None:
        count = len(re.findall(r"^\s*violation type", drc_text, re.M))
        if drc_text.strip() and not count:
            print(f"FAIL inputs: {arguments.drc} holds no violation that can be read")
            return 2
        values.append(("router_violations", float(count), False))

    for figure, value, is_slack in values:
        name = f"{arguments.level}/{figure}"
        if value is None:
            print(f"FAIL {name}: no figure in the summary lines")
            failures += 1
            continue
        text = f"{value:.1f} ps" if is_slack else f"{value:.0f}"
        missed = value < 0 if is_slack else value != 0
        if not missed:
            print(f"PASS {name}: {text}")
            continue
        if name in keys:
            print(f"OPEN {name}: {text}, listed in {arguments.pending}")
        else:
            print(f"FAIL {name}: {text}")
            failures += 1

    print(f"{arguments.level}: {failures} figures failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
