#!/usr/bin/env python3
"""Longest register-to-register paths of one clock in a placed, unrouted nextpnr design."""

import argparse
import collections
import json
import re
import sys

# DELAYS
# Nets use nextpnr's own ECP5 estimate for speed grade 8 (76 ps per unit of
# 6 + 2 min(d, 5) + max(d - 5, 0) in each axis). Cells take fixed figures, so the
# totals rank the paths and name their units, and the clock figure that nextpnr
# prints after placement stays the one to quote.
NET_UNIT = 0.076
LUT = 0.40
CARRY = 0.06
CARRY_SUM = 0.35
MULTIPLIER = 4.0
CLOCK_TO_Q = 0.45
RAM_OUT = 2.0
LUTRAM_OUT = 1.0
SETUP = 0.10
CONTROL_PINS = {"CLK", "LSR", "CE", "WCK", "WRE"}


def net_delay(a, b):
    if a is None or b is None:
        return 0.5
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return NET_UNIT * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "core" else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON written by nextpnr --write after placement")
    parser.add_argument("--clock", default="clk_proc")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--resets", action="store_true",
                        help="rank only the releases of asynchronous resets (LSR pins of ASYNC flip-flops)")
    parser.add_argument("--chain", action="append", default=[],
                        help="print the cells of the longest path into an end pin that matches this pattern")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            modules = json.load(handle)["modules"]
        module = modules["top"]
        cells, netnames = module["cells"], module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print(f"placed_paths: cannot read the design: {error}")
        return 1

    clock = netnames.get(args.clock, {}).get("bits", [None])[0]
    if clock is None:
        print(f"placed_paths: no net {args.clock}")
        return 1

    names = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    place, unplaced = {}, 0
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            place[name] = (int(match.group(1)), int(match.group(2)))
        elif cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
            unplaced += 1
    if unplaced:
        print(f"placed_paths: {unplaced} logic cells are not placed")
        return 1

    driver, driver_port, inputs = {}, {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, int):
                    if direction == "output":
                        driver[bit] = name
                        driver_port[bit] = port
                    else:
                        inputs[name].append((port, bit))

    def clocked(cell):
        return any(cell["connections"].get(pin, [None])[0] == clock for pin in ("CLK", "CLKA", "CLKB"))

    def combinational(cell):
        return cell["type"] == "MULT18X18D" or (
            cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE", "") != "DPRAM")

    # START POINTS
    start = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF" and clocked(cell):
            outputs, delay = cell["connections"].get("Q", []), CLOCK_TO_Q
        elif kind == "DP16KD" and clocked(cell):
            outputs = [b for p, bits in cell["connections"].items() if p.startswith("DO") for b in bits]
            delay = RAM_OUT
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE", "") == "DPRAM":
            outputs, delay = cell["connections"].get("F", []), LUTRAM_OUT
        else:
            continue
        for bit in outputs:
            if isinstance(bit, int):
                start[bit] = (delay, None)

    # ARRIVAL TIMES
    sys.setrecursionlimit(200000)
    arrival = {}

    def arrive(bit):
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = (float("-inf"), None)
        best = start.get(bit, (float("-inf"), None))
        name = driver.get(bit)
        if name is not None and combinational(cells[name]) and bit not in start:
            cell = cells[name]
            for port, source in inputs[name]:
                if port in CONTROL_PINS:
                    continue
                time, _ = arrive(source)
                if time == float("-inf"):
                    continue
                if cell["type"] == "MULT18X18D":
                    step = MULTIPLIER
                elif port == "FCI":
                    step = CARRY if driver_port[bit] == "FCO" else CARRY_SUM
                else:
                    step = LUT
                wire = 0.0 if port == "FCI" else net_delay(place.get(driver.get(source)), place.get(name))
                if time + wire + step > best[0]:
                    best = (time + wire + step, source)
        arrival[bit] = best
        return best

    # END POINTS
    ends = []
    for name, cell in cells.items():
        if not clocked(cell) or cell["type"] not in ("TRELLIS_FF", "DP16KD"):
            continue
        for port, bit in inputs[name]:
            if port.startswith("CLK"):
                continue
            if args.resets and (port != "LSR" or cell["parameters"].get("SRMODE") != "ASYNC"):
                continue
            time, _ = arrive(bit)
            if time == float("-inf"):
                continue
            ends.append((time + net_delay(place.get(driver.get(bit)), place.get(name)) + SETUP, name, port, bit))
    if not ends:
        print(f"placed_paths: no path ends on {args.clock}")
        return 1
    ends.sort(reverse=True)

    # CHAINS
    for pattern in args.chain:
        hits = [end for end in ends if re.search(pattern, f"{end[1]}.{end[2]}")]
        if not hits:
            print(f"placed_paths: no end pin matches {pattern}")
            return 1
        total, name, port, bit = hits[0]
        print(f"{total:8.2f}   {name}.{port}")
        chain, cursor = [], bit
        while cursor is not None:
            chain.append(cursor)
            cursor = arrive(cursor)[1]
        for cursor in reversed(chain):
            cell = driver.get(cursor, "?")
            x, y = place.get(cell, ("?", "?"))
            print(f"{arrive(cursor)[0]:8.2f}   X{x}/Y{y}  {cell}  ({names.get(cursor, '?')})")
    if args.chain:
        return 0

    # REPORT
    shown = set()
    print(f"{'estimate':>9}  units along the path, endpoint")
    for total, name, port, bit in ends:
        key = re.sub(r"\d+", "#", name)
        if key in shown:
            continue
        shown.add(key)
        chain, cursor = [], bit
        while cursor is not None:
            chain.append(driver.get(cursor, "?"))
            cursor = arrive(cursor)[1]
        units = []
        for cell in reversed(chain):
            unit = unit_of(cell)
            if not unit.startswith("$") and (not units or units[-1] != unit):
                units.append(unit)
        if units[-1] != unit_of(name):
            units.append(unit_of(name))
        print(f"{total:8.2f}   {' > '.join(units)}, {name}.{port}")
        if len(shown) == args.paths:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
