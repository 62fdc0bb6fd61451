#!/usr/bin/env python3
"""Fail a nextpnr pack on errors and on clocks whose constraint differs from what the PLLs derive."""

import re
import sys

OVERRIDE = re.compile(r"Overriding derived constraint of ([\d.]+) MHz on net (\S+) "
                      r"with user-specified constraint of ([\d.]+) MHz")
SUMMARY = re.compile(r"^(\d+) warnings?, (\d+) errors?$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pack.py NEXTPNR_LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_pack: cannot read {sys.argv[1]}: {error}")
        return 1

    problems = []
    summary = None
    finished = False
    for line in lines:
        text = line.split(": ", 1)[1] if line.startswith(("Info: ", "Warning: ", "ERROR: ")) else line
        if line.startswith("ERROR"):
            problems.append(text)
        match = OVERRIDE.search(line)
        if match:
            first, net, second = float(match.group(1)), match.group(2), float(match.group(3))
            if abs(first - second) > 0.01 * max(first, second):
                problems.append(f"net {net} is constrained and derived at different frequencies "
                                f"({first:g} and {second:g} MHz)")
        if "Program finished normally" in line:
            finished = True
        match = SUMMARY.match(line.strip())
        if match:
            summary = int(match.group(2))
    if not finished:
        problems.append("the log does not end normally, so the pack did not finish")
    if summary:
        problems.append(f"nextpnr reported {summary} errors")

    for problem in problems:
        print(f"check_pack: {problem}")
    print(f"check_pack: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
