#!/usr/bin/env python3
"""Achieved frequency of every clock, worst paths and utilization from a nextpnr report."""

import json
import re
import sys

RESOURCES = [("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"),
             ("MULT18X18D", "MULT18X18D"), ("I/O", "TRELLIS_IO"), ("PLL", "EHXPLLL")]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_report.py REPORT_JSON NEXTPNR_LOG")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        fmax, utilization = report["fmax"], report["utilization"]
        with open(sys.argv[2]) as handle:
            log = handle.read()
    except (OSError, ValueError, KeyError) as error:
        print(f"pnr_report: cannot read the report: {error}")
        return 1

    failed = 0
    print(f"{'clock':<34} {'achieved':>9} {'target':>9}  result")
    for clock, figures in sorted(fmax.items()):
        verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{clock:<34} {figures['achieved']:>9.1f} {figures['constraint']:>9.1f}  {verdict}")
    if not fmax:
        print("pnr_report: the report lists no clock")
        failed += 1

    print()
    print(f"{'resource':<12} {'used':>7} {'available':>10}")
    for label, kind in RESOURCES:
        figures = utilization.get(kind, {"used": 0, "available": 0})
        print(f"{label:<12} {figures['used']:>7} {figures['available']:>10}")

    print()
    print("worst paths")
    paths = sorted(report.get("critical_paths", []),
                   key=lambda p: sum(step.get("delay", 0) for step in p.get("path", [])), reverse=True)
    for path in paths[:5]:
        delay = sum(step.get("delay", 0) for step in path.get("path", []))
        steps = path.get("path", [])
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {path.get('from', '?')} -> {path.get('to', '?')}: {delay:.2f} ns, {start} to {end}")

    # A DCCA that drives slice inputs other than clocks needs one of the global networks
    # 0 to 7. nextpnr leaves it on general routing, with no message, once those are taken.
    buffers = re.search(r"^Info:\s+DCCA:\s+(\d+)/", log, re.M)
    networks = dict(re.findall(r"routing clock net (\S+) using global (\d+)", log))
    print()
    if buffers is None:
        print("pnr_report: the log gives no DCCA count")
        failed += 1
    else:
        print(f"global networks: {len(networks)} of {buffers.group(1)} DCCA routed on one")
        failed += len(networks) != int(buffers.group(1))

    # nextpnr prints each hold violation, and nothing when there is none.
    hold = re.findall(r"Hold/min time violation for (?:clock|path)", log)
    print()
    print(f"hold violations: {len(hold)}")
    failed += len(hold) > 0

    if "Program finished normally" not in log or re.search(r"^ERROR", log, re.M):
        print("pnr_report: nextpnr did not finish normally")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
