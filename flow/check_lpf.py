#!/usr/bin/env python3
"""Check the LPF against the synthesized top level: pins, I/O types, clocks and bank voltages."""

import json
import os
import re
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database") + "/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8, "LVCMOS15": 1.5,
           "LVCMOS12": 1.2, "LVCMOS25D": 2.5, "LVCMOS33D": 3.3, "SSTL18_I": 1.8, "SSTL15_I": 1.5}
SIDE_BANKS = (2, 3, 6, 7)

# Clock pins of the cells that synth_ecp5 leaves in the netlist.
CLOCK_INPUTS = {
    "TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "PDPW16KD": ("CLKW", "CLKR"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"), "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "TRELLIS_DPR16X4": ("WCK",), "IDDRX1F": ("SCLK",), "ODDRX1F": ("SCLK",),
    "IDDRX2F": ("SCLK", "ECLK"), "ODDRX2F": ("SCLK", "ECLK"), "EHXPLLL": ("CLKI",),
    "ECLKSYNCB": ("ECLKI",), "CLKDIVF": ("CLKI",), "USRMCLK": ("USRMCLKI",),
}
RESET_PINS = {"LSR", "CE", "rst", "en"}
CLOCK_OUTPUTS = {
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "ECLKSYNCB": ("ECLKO",),
    "CLKDIVF": ("CDIVX",), "OSCG": ("OSC",),
}

STATEMENT = [
    ("block", re.compile(r'^BLOCK\s+(RESETPATHS|ASYNCPATHS)$')),
    ("frequency", re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ$', re.I)),
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)$')),
]


def parse_lpf(path, problems):
    with open(path) as handle:
        text = handle.read()
    constraints = {"frequency": {}, "locate": {}, "iobuf": {}}
    body = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    for raw in body.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        for kind, pattern in STATEMENT:
            match = pattern.match(statement)
            if match:
                break
        else:
            problems.append(f"unparsed statement: {statement}")
            continue
        if kind == "frequency":
            constraints["frequency"][(match.group(1).upper(), match.group(2))] = float(match.group(3))
        elif kind == "locate":
            if match.group(1) in constraints["locate"]:
                problems.append(f"{match.group(1)} is located twice")
            constraints["locate"][match.group(1)] = match.group(2)
        elif kind == "iobuf":
            settings = dict(item.split("=") for item in match.group(2).split())
            constraints["iobuf"][match.group(1)] = settings
    if body.strip() and not body.rstrip().endswith(";"):
        problems.append("the last statement has no closing semicolon")
    return constraints


def top_module(netlist):
    for name, module in netlist["modules"].items():
        flag = module.get("attributes", {}).get("top", "0")
        if int(flag, 2) if isinstance(flag, str) else flag:
            return name, module
    raise KeyError("no top module")


def port_bits(module):
    result = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        if len(bits) == 1:
            result[name] = (name, bits[0])
        else:
            offset = port.get("offset", 0)
            for i, bit in enumerate(bits):
                result[f"{name}[{i + offset}]"] = (name, bit)
    return result


def clock_bits(module):
    sinks = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                sinks.update(b for b in bits if isinstance(b, int))
    for port in module["ports"].values():
        if port["direction"] == "output":
            sinks.update(b for b in port["bits"] if isinstance(b, int))
    clocks = set()
    for cell in module["cells"].values():
        for port in CLOCK_INPUTS.get(cell["type"], ()):
            clocks.update(b for b in cell["connections"].get(port, []) if isinstance(b, int))
        for port in CLOCK_OUTPUTS.get(cell["type"], ()):
            clocks.update(b for b in cell["connections"].get(port, []) if isinstance(b, int) and b in sinks)

    # A DCCA carries a clock unless it drives only reset and enable pins, as the
    # reset buffers do. Its input is then a clock as well.
    loads = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    loads.setdefault(bit, set()).add(port)
    for cell in module["cells"].values():
        if cell["type"] != "DCCA":
            continue
        source, output = cell["connections"]["CLKI"][0], cell["connections"]["CLKO"][0]
        if output in sinks and not loads.get(output, {"clock"}) <= RESET_PINS:
            clocks.update(b for b in (source, output) if isinstance(b, int))
    return clocks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lpf.py LPF NETLIST_JSON")
    lpf_path, netlist_path = sys.argv[1:]
    problems = []
    try:
        constraints = parse_lpf(lpf_path, problems)
        with open(netlist_path) as handle:
            netlist = json.load(handle)
        top, module = top_module(netlist)
        with open(DATABASE) as handle:
            database = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_lpf: cannot read the inputs: {error}")
        return 1

    package = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}

    # PINS
    ports = port_bits(module)
    banks = {}
    for port in sorted(ports):
        site = constraints["locate"].get(port)
        io_type = constraints["iobuf"].get(port, {}).get("IO_TYPE")
        if site is None:
            problems.append(f"port {port} has no LOCATE")
        if io_type is None:
            problems.append(f"port {port} has no IOBUF with IO_TYPE")
        if site is None or io_type is None:
            continue
        if site not in package:
            problems.append(f"port {port} is located on {site}, which is not a ball of {PACKAGE}")
            continue
        loc = package[site]
        pio = meta[(loc["row"], loc["col"], loc["pio"])]
        if io_type not in VOLTAGE:
            problems.append(f"port {port} has I/O type {io_type}, which the check does not know")
            continue
        banks.setdefault(pio["bank"], []).append((port, io_type))
        if io_type == "LVDS":
            if pio["bank"] not in SIDE_BANKS:
                problems.append(f"LVDS port {port} is in bank {pio['bank']}, not a side bank")
            direction = module["ports"][ports[port][0]]["direction"]
            allowed = ("A",) if direction == "output" else ("A", "C")
            if loc["pio"] not in allowed:
                problems.append(f"LVDS {direction} {port} is on {site} (PIO {loc['pio']}), "
                                f"not the true pin of an {'A/B' if direction == 'output' else 'A/B or C/D'} pair")
    stale = set(constraints["locate"]) - set(ports)
    for name in sorted(stale):
        problems.append(f"LOCATE names {name}, which is not a top-level port")
    sites = list(constraints["locate"].values())
    for site in sorted({s for s in sites if sites.count(s) > 1}):
        problems.append(f"ball {site} is used twice")

    # BANKS
    for bank, users in sorted(banks.items()):
        voltages = {VOLTAGE[io_type] for _, io_type in users}
        if len(voltages) > 1:
            listing = ", ".join(f"{port} {io_type}" for port, io_type in users)
            problems.append(f"bank {bank} mixes VCCIO {sorted(voltages)} V: {listing}")

    # CLOCKS
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    constrained = set()
    for (kind, name), _ in constraints["frequency"].items():
        if kind == "PORT":
            if name not in ports:
                problems.append(f"FREQUENCY names port {name}, which does not exist")
                continue
            constrained.add(ports[name][1])
        else:
            if name not in module["netnames"]:
                problems.append(f"FREQUENCY names net {name}, which does not exist")
                continue
            constrained.update(b for b in module["netnames"][name]["bits"] if isinstance(b, int))
    clocks = clock_bits(module)
    for bit in sorted(clocks - constrained):
        label = sorted(names.get(bit, {f"bit {bit}"}), key=lambda n: (n.count("."), len(n)))[0]
        problems.append(f"clock net {label} has no FREQUENCY")

    for problem in problems:
        print(f"check_lpf: {problem}")
    print(f"check_lpf: {len(ports)} ports, {len(clocks)} clock nets, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
