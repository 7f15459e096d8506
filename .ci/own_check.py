#!/usr/bin/env python3
"""A project check against signoff/pending"""

import argparse
import re
import subprocess
import sys

from pending import read_pending

RESULT = re.compile(r"^(PASS|FAIL|NOT RUN) ([A-Za-z0-9_]+):")


def main():
    parser = argparse.ArgumentParser(description="Run a project check; its failures pass only where "
                                     "signoff/pending lists them as LEVEL/CHECK")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    try:
        keys = read_pending(arguments.pending)
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 2

    # Run the check and read its closing lines
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             errors="replace")
    sys.stdout.write(process.stdout)
    results = [RESULT.match(line) for line in process.stdout.splitlines()]
    results = [(match.group(1), match.group(2)) for match in results if match]
    if not results:
        print(f"{arguments.level}: the check printed no result (exit code {process.returncode})")
        return 1

    unlisted = []
    for verdict, name in results:
        if verdict == "PASS":
            continue
        key = f"{arguments.level}/{name}"
        if verdict == "FAIL" and name != "inputs" and key in keys:
            print(f"{arguments.level}: {name} fails as listed under {key}")
        else:
            unlisted.append(name)

    # A crash or an exit code without a failing result is a failure too
    if unlisted:
        print(f"{arguments.level}: {', '.join(unlisted)} failed")
        return 1
    if process.returncode != 0 and all(verdict == "PASS" for verdict, _ in results):
        print(f"{arguments.level}: exit code {process.returncode} with every result passed")
        return 1
    print(f"{arguments.level}: {len(results)} results, none failed that is not listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
