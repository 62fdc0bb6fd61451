#!/usr/bin/env python3
"""Replay nextpnr's global network allocation on a packed design and fail when a DCCA net misses it.

nextpnr-ecp5 routes the DCCA nets onto the 16 global networks after placement,
one net at a time in the order in which its packer lists them ("promoting clock
net ... to global network"). A net that reaches any pin other than a slice
flip-flop clock, a distributed RAM write clock or an I/O register clock (a block
RAM or multiplier clock, a PLL input, a slice reset or logic input) takes the
lowest free network of 0 to 7, and any other net the lowest free network of 0 to
15. A net that finds no network is left on general routing without a message.
This script classes each DCCA net from the synthesized netlist, replays that
allocation in the order of the pack log, and fails when a net would be left off,
when the placer promoted a net of its own, or when an input cannot be read.
"""

import json
import re
import sys

PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network\s*$")
FABRIC_NETWORKS = 8
NETWORKS = 16

# Pins that nextpnr takes for clock pins when it allocates networks, by the cell
# types of the synthesized netlist (the packer maps the I/O registers to IOLOGIC
# CLK and the distributed RAM to TRELLIS_COMB WCK).
CLOCK_PINS = {
    ("TRELLIS_FF", "CLK"),
    ("TRELLIS_DPR16X4", "WCK"),
    ("IDDRX1F", "SCLK"),
    ("IDDRX2F", "SCLK"),
    ("ODDRX1F", "SCLK"),
    ("ODDRX2F", "SCLK"),
}


def top_module(netlist):
    for name, module in netlist["modules"].items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0"):
            return name, module
    raise KeyError("no top module")


class Classifier:
    """Finds whether a net of a module reaches a pin other than a clock pin, through submodules."""

    def __init__(self, netlist):
        self.modules = netlist["modules"]
        self.cache = {}

    def port_reaches_fabric(self, module_name, port, index):
        key = (module_name, port, index)
        if key not in self.cache:
            self.cache[key] = False
            module = self.modules[module_name]
            bit = module["ports"][port]["bits"][index]
            self.cache[key] = self.bit_reaches_fabric(module_name, bit)
        return self.cache[key]

    def bit_reaches_fabric(self, module_name, bit):
        module = self.modules[module_name]
        for port in module["ports"].values():
            if port["direction"] != "input" and bit in port["bits"] and module_name == self.top:
                return True
        for cell in module["cells"].values():
            kind = cell["type"]
            for port, bits in cell["connections"].items():
                if bit not in bits:
                    continue
                if cell.get("port_directions", {}).get(port, "input") == "output":
                    continue
                definition = self.modules.get(kind, {})
                attributes = definition.get("attributes", {})
                if str(attributes.get("blackbox", "0")).strip("0"):
                    kind = attributes.get("hdlname", kind)
                elif definition:
                    for index, each in enumerate(bits):
                        if each == bit and self.port_reaches_fabric(kind, port, index):
                            return True
                    continue
                if (kind, port) not in CLOCK_PINS:
                    return True
        return False


def dcca_nets(netlist):
    """Map every name of each DCCA output net of the top module to (cell name, reaches fabric)."""
    top, module = top_module(netlist)
    classifier = Classifier(netlist)
    classifier.top = top
    names = {}
    for name, net in module["netnames"].items():
        width, offset = len(net["bits"]), net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                number = offset + (width - 1 - index if net.get("upto") else index)
                names.setdefault(bit, set()).add(name if width == 1 else f"{name}[{number}]")
    nets = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "DCCA":
            continue
        bit = cell["connections"]["CLKO"][0]
        fabric = classifier.bit_reaches_fabric(top, bit)
        for name in names.get(bit, ()):
            nets[name] = (cell_name, fabric)
    return nets


def allocate(order, nets):
    """Replay the allocation. Returns (rows, problems)."""
    fabric_free = list(range(FABRIC_NETWORKS))
    all_free = list(range(NETWORKS))
    rows, problems = [], []
    for net in order:
        cell, fabric = nets.get(net, ("placer", False))
        if net not in nets:
            problems.append(f"{net} was promoted by the placer, not by a DCCA of the design")
        pool = fabric_free if fabric else all_free
        if not pool:
            problems.append(f"{net} ({cell}) reaches {'non-clock pins' if fabric else 'clock pins only'} "
                            f"and finds no free network")
            rows.append((net, cell, fabric, None))
            continue
        network = pool[0]
        fabric_free = [n for n in fabric_free if n != network]
        all_free = [n for n in all_free if n != network]
        rows.append((net, cell, fabric, network))
    return rows, problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_globals.py NETLIST_JSON PACK_LOG")
    netlist_path, log_path = sys.argv[1:]
    try:
        with open(netlist_path) as handle:
            netlist = json.load(handle)
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        nets = dcca_nets(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_globals: cannot read the inputs: {error}")
        return 1

    # The packer lists the nets it promotes itself last, but they are routed first.
    listed = [m.group(1) for m in map(PROMOTED.match, lines) if m]
    order = [net for net in listed if net not in nets] + [net for net in listed if net in nets]
    problems = []
    if not order:
        problems.append("the log lists no promoted clock net")
    cells = {cell for cell, _ in nets.values()}
    if not cells:
        problems.append("the netlist has no DCCA")
    rows, found = allocate(order, nets)
    problems += found
    for cell in sorted(cells - {nets[net][0] for net in order if net in nets}):
        problems.append(f"DCCA {cell} is not in the log's list of promoted nets")

    for net, cell, fabric, network in rows:
        where = "none" if network is None else str(network)
        kind = "non-clock pins" if fabric else "clock pins only"
        print(f"{net:40s} {cell:50s} {kind:16s} network {where}")
    for problem in problems:
        print(f"check_globals: {problem}")
    placed = sum(network is not None for net, _, _, network in rows if net in nets)
    print(f"check_globals: {placed} of {len(cells)} DCCA nets on a network, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
