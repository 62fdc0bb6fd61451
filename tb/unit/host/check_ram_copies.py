#!/usr/bin/env python3
"""Check that a synthesized host_block keeps three separate RAM copies of the control registers, all voted."""

import json
import re
import sys

COPIES = 3
SLICES = 3
PREFIX = "regs."
VOTER = "regs.copy_vote"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_ram_copies.py host_block.json")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
        module = design["modules"]["host_block"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_ram_copies: cannot read the netlist: {error}")

    errors = []

    # BLOCKS PER COPY
    blocks = {}
    for name, cell in module["cells"].items():
        found = re.match(re.escape(PREFIX) + r"gen_copy\[(\d+)\]\.gen_slice\[(\d+)\]\.", name)
        if found and cell["type"] == "DP16KD":
            blocks.setdefault(int(found.group(1)), []).append(cell)
    for copy in range(COPIES):
        count = len(blocks.get(copy, []))
        if count != SLICES:
            errors.append(f"copy {copy} has {count} DP16KD blocks, expected {SLICES}")

    # READ DATA OF EACH COPY
    outputs = {}
    for copy, cells in blocks.items():
        bits = set()
        for cell in cells:
            for port in cell["connections"]:
                if port.startswith("DOA"):
                    bits.update(b for b in cell["connections"][port] if isinstance(b, int))
        outputs[copy] = bits

    # VOTER INPUTS
    voter = module["cells"].get(VOTER)
    if voter is None or not voter["type"].endswith("tmr_voter"):
        errors.append(f"no voter cell {VOTER}")
    else:
        inputs = [set(b for b in voter["connections"].get(port, []) if isinstance(b, int)) for port in "abc"]
        used = []
        for index, bits in enumerate(inputs):
            owners = [copy for copy, out in outputs.items() if bits and bits <= out]
            if len(owners) != 1:
                errors.append(f"voter input {'abc'[index]} is not driven by exactly one copy")
            else:
                used.append(owners[0])
        if len(used) == 3 and len(set(used)) != 3:
            errors.append(f"voter inputs come from copies {used}, expected three different copies")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"{COPIES} RAM copies of {SLICES} blocks each, voted by {VOTER}")


if __name__ == "__main__":
    main()
