#!/usr/bin/env python3
"""Count three flip-flops and three kept voters for every protected bit of a synthesized netlist."""

import json
import re
import sys

COPY = re.compile(r"^(?P<owner>.+)\.copy(?P<copy>[012])$")
VOTER = re.compile(r"^(?P<owner>.+)\.voter(?P<copy>[012])$")
FLOP = re.compile(r"^(?P<owner>.+)\.flop(?P<copy>[012])$")
FLIP_FLOP = "TRELLIS_FF"


def top_module(netlist):
    for name, module in netlist["modules"].items():
        flag = module.get("attributes", {}).get("top", "0")
        if int(flag, 2) if isinstance(flag, str) else flag:
            return name, module
    raise KeyError("the netlist has no top module")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_tmr.py NETLIST_JSON")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
        top, module = top_module(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_tmr: cannot read {sys.argv[1]}: {error}")
        return 1

    # PROTECTED REGISTERS
    registers = {}
    for name, net in module["netnames"].items():
        match = COPY.match(name)
        if match:
            registers.setdefault(match["owner"], {})[int(match["copy"])] = net["bits"]

    flops = {}
    for name, cell in module["cells"].items():
        match = FLOP.match(name)
        if match and "tmr_copy" in cell["type"]:
            flops.setdefault(match["owner"], {})[int(match["copy"])] = (cell["type"], cell["connections"])

    voters = {}
    for name, cell in module["cells"].items():
        match = VOTER.match(name)
        if match and cell["type"].startswith(("tmr_voter", "$paramod")) and "tmr_voter" in cell["type"]:
            voters.setdefault(match["owner"], {})[int(match["copy"])] = (cell["type"], cell["connections"])

    problems = []
    protected_bits = 0
    single_voter = 0
    for owner, copies in sorted(registers.items()):
        if sorted(copies) != [0, 1, 2]:
            problems.append(f"{owner}: copies {sorted(copies)} found, three needed")
            continue
        width = len(copies[0])
        if any(len(bits) != width for bits in copies.values()):
            problems.append(f"{owner}: copies differ in width")
            continue
        protected_bits += width

        # Three kept copies, each a module of its own holding one flip-flop per bit.
        held = flops.get(owner, {})
        if sorted(held) != [0, 1, 2]:
            problems.append(f"{owner}: kept copies {sorted(held)} found, three needed")
            continue
        if len({held[c][0] for c in range(3)}) != 3:
            problems.append(f"{owner}: copies share one module, so they can be merged")
        for c in range(3):
            if held[c][1].get("q", []) != copies[c]:
                problems.append(f"{owner}: copy {c} is not driven by its own kept flip-flops")
            body = netlist["modules"].get(held[c][0])
            count = 0 if body is None else sum(1 for cell in body["cells"].values() if cell["type"] == FLIP_FLOP)
            if count != width:
                problems.append(f"{owner}: copy {c} holds {count} flip-flops for {width} bits")

        # Either three kept voters, each reading all three copies and driving
        # its own output, or one kept voter whose vote all three copies reload
        # through one shared next value.
        found = voters.get(owner, {})
        present = sorted(found)
        if present == [0]:
            loads = [tuple(held[c][1].get("d", [])) for c in range(3)]
            if len(set(loads)) != 1:
                problems.append(f"{owner}: one voter kept while the copies load different values, three needed")
            single_voter += width
            present = [0]
        elif present != [0, 1, 2]:
            problems.append(f"{owner}: voters {present} kept, three needed")
            continue
        types = {found[c][0] for c in present}
        if len(types) != len(present):
            problems.append(f"{owner}: voters share one module, so they can be merged")
        outputs = []
        for c in present:
            connections = found[c][1]
            inputs = {bit for port in ("a", "b", "c") for bit in connections.get(port, [])}
            if inputs != set(copies[0]) | set(copies[1]) | set(copies[2]):
                problems.append(f"{owner}: voter {c} does not read all three copies")
            outputs.append(tuple(connections.get("y", [])))
        if len(set(outputs)) != len(present):
            problems.append(f"{owner}: voters drive a shared output")
        for c in present:
            body = netlist["modules"].get(found[c][0])
            if body is None:
                problems.append(f"{owner}: voter {c} module {found[c][0]} is missing")
                continue
            luts = sum(1 for cell in body["cells"].values() if cell["type"] == "LUT4")
            if luts < width:
                problems.append(f"{owner}: voter {c} has {luts} LUTs for {width} bits")

    orphans = sorted(set(voters) - set(registers))
    for owner in orphans:
        problems.append(f"{owner}: voters without copy registers")
    if not registers:
        problems.append("no protected register (copy0, copy1, copy2) in the netlist")

    for problem in problems[:50]:
        print(f"check_tmr: {problem}")
    if len(problems) > 50:
        print(f"check_tmr: ... {len(problems) - 50} more")
    print(f"check_tmr: {top}: {len(registers)} protected registers, {protected_bits} bits, "
          f"{3 * protected_bits} flip-flops, {sum(len(v) for v in voters.values())} voters, "
          f"{single_voter} bits reloading through one shared voter, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
