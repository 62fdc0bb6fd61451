#!/usr/bin/env python3
"""Count the flip-flops on every asynchronous reset net of a synthesized netlist."""

import argparse
import collections
import json
import re
import sys

FLIP_FLOP = "TRELLIS_FF"
SYNC_SOURCE = "sync_bit.sv"


def top_module(netlist):
    for name, module in netlist["modules"].items():
        flag = module.get("attributes", {}).get("top", "0")
        if int(flag, 2) if isinstance(flag, str) else flag:
            return name
    raise KeyError("the netlist has no top module")


def is_sync(cell):
    return cell["type"] == FLIP_FLOP and SYNC_SOURCE in cell.get("attributes", {}).get("src", "")


def reset_stages(module):
    """Synchronizer flip-flops of reset synchronizers: a constant input, or a chain of flops after one."""
    constant, driver = set(), {}
    for name, cell in module["cells"].items():
        if is_sync(cell):
            data = cell["connections"].get("DI", [])
            if data and all(not isinstance(bit, int) for bit in data):
                constant.add(name)
            for bit in cell["connections"].get("Q", []):
                driver[bit] = name
    stages, grown = set(constant), True
    while grown:
        grown = False
        for name, cell in module["cells"].items():
            data = cell["connections"].get("DI", [])
            if is_sync(cell) and name not in stages and len(data) == 1 and driver.get(data[0]) in stages:
                stages.add(name)
                grown = True
    return stages


def module_pins(netlist, name, memo):
    """Reset pins behind each input port of a module: {port bit index: Counter of kinds}."""
    if name in memo:
        return memo[name]
    memo[name] = {}
    module = netlist["modules"].get(name)
    if module is None:
        return memo[name]
    port_of = {}
    for port, body in module.get("ports", {}).items():
        for index, bit in enumerate(body["bits"]):
            if isinstance(bit, int):
                port_of[bit] = (port, index)
    result = collections.defaultdict(collections.Counter)
    for pins, _ in cell_pins(netlist, module, memo, reset_stages(module)):
        for bit, counts in pins.items():
            if bit in port_of:
                result[port_of[bit]].update(counts)
    memo[name] = result
    return result


def cell_pins(netlist, module, memo, stages):
    """Per cell, the reset pins it puts on each net bit of the module, by kind of flip-flop."""
    for name, cell in module["cells"].items():
        pins = collections.defaultdict(collections.Counter)
        if cell["type"] == FLIP_FLOP:
            lsr = cell["connections"].get("LSR", [])
            asynchronous = cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC"
            if asynchronous and lsr and isinstance(lsr[0], int):
                kind = "reset stage" if name in stages else "sync stage" if is_sync(cell) else "other"
                pins[lsr[0]][kind] += 1
        elif cell["type"] in netlist["modules"]:
            inner = module_pins(netlist, cell["type"], memo)
            for (port, index), counts in inner.items():
                bits = cell["connections"].get(port, [])
                if index < len(bits) and isinstance(bits[index], int):
                    pins[bits[index]].update(counts)
        yield pins, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by yosys after synth_ecp5")
    parser.add_argument("--min", type=int, default=1, help="leave out nets with fewer pins")
    parser.add_argument("--units", action="append", default=[],
                        help="also list the flip-flops of the nets matching this pattern by source file")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        top = top_module(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"reset_pins: cannot read {args.netlist}: {error}")
        return 1
    module = netlist["modules"][top]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            rank = (name.count("."), len(name))
            if isinstance(bit, int) and (bit not in names or rank < (names[bit].count("."), len(names[bit]))):
                names[bit] = name

    memo = {}
    totals = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    for pins, cell in cell_pins(netlist, module, memo, reset_stages(module)):
        for bit, counts in pins.items():
            totals[bit].update(counts)
            # Kept copies keep their instance path, while flattened flip-flops are named after
            # a net, which can belong to another unit, so those are listed by source file.
            if module["cells"][cell]["type"] == FLIP_FLOP:
                source = module["cells"][cell].get("attributes", {}).get("src", "?")
                unit = source.split("|")[0].split(":")[0].split("/")[-1]
            else:
                unit = re.sub(r"\[\d+\]", "[*]", ".".join(cell.split(".")[:3]))
            by_unit[bit][unit] += sum(counts.values())
    if not totals:
        print("reset_pins: no flip-flop with an asynchronous reset on a net")
        return 1

    # Nets that differ only in indices (per-lane or per-engine stages) are summed.
    groups = collections.defaultdict(lambda: [0, collections.Counter()])
    for bit, counts in totals.items():
        key = re.sub(r"\[\d+\]", "[*]", names.get(bit, f"bit {bit}"))
        groups[key][0] += 1
        groups[key][1].update(counts)

    print(f"{'flops':>6} {'sync':>6} {'stage':>6} {'other':>6} {'nets':>5}  net")
    for key, (nets, counts) in sorted(groups.items(), key=lambda item: -sum(item[1][1].values())):
        total = sum(counts.values())
        if total < args.min:
            continue
        print(f"{total:6d} {counts['sync stage']:6d} {counts['reset stage']:6d} {counts['other']:6d} {nets:5d}  {key}")

    for pattern in args.units:
        hits = [bit for bit in totals if re.search(pattern, names.get(bit, ""))]
        if not hits:
            print(f"reset_pins: no reset net matches {pattern}")
            return 1
        for bit in hits:
            print(f"\n{names[bit]}")
            for unit, count in by_unit[bit].most_common():
                print(f"{count:6d}  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
