#!/usr/bin/env python3
"""Synthesized utilization of the whole design against the requirements' estimates."""

import json
import sys

# Totals of the requirements' unit estimates, and the device.
ESTIMATE = {"LUT": 54640, "EBR": 140, "MULT": 112}
DEVICE = {"LUT": 83640, "FF": 83640, "EBR": 208, "MULT": 156}


def count(cells, kind):
    if kind == "LUT":
        # A carry cell holds two LUT4s.
        return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 8 * cells.get("TRELLIS_DPR16X4", 0)
    if kind == "FF":
        return cells.get("TRELLIS_FF", 0)
    if kind == "EBR":
        return cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    if kind == "MULT":
        return cells.get("MULT18X18D", 0)
    raise KeyError(kind)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_report.py STAT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            stat = json.load(handle)
        design = stat["design"]
        cells = design.get("num_cells_by_type")
        if cells is None:
            raise KeyError("num_cells_by_type")
    except (OSError, ValueError, KeyError) as error:
        print(f"synth_report: cannot read {sys.argv[1]}: {error}")
        return 1

    print(f"{'Resource':<8} {'Synthesized':>12} {'Estimate':>10} {'Device':>8} {'Use':>6}")
    for kind in ("LUT", "FF", "EBR", "MULT"):
        used = count(cells, kind)
        estimate = ESTIMATE.get(kind)
        estimate = "-" if estimate is None else format(estimate, ",")
        print(f"{kind:<8} {used:>12,} {estimate:>10} "
              f"{DEVICE[kind]:>8,} {100.0 * used / DEVICE[kind]:>5.1f}%")
    print(f"voters   {sum(n for t, n in cells.items() if 'tmr_voter' in t):>12,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
