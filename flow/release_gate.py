#!/usr/bin/env python3
"""Release verdict over the side-by-side place-and-route seeds."""

import argparse
import os
import subprocess
import sys

import signoff

FLOW = os.path.dirname(os.path.abspath(__file__))
TOP = "tau_top"


def status(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return "missing"


def check(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(FLOW, script), *arguments],
                            capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def judge(build, seed):
    # The run status is written by this release, so a result left from an earlier run never counts.
    folder = os.path.join(build, f"pnr-seed{seed}")
    report = os.path.join(folder, "report.json")
    run = status(os.path.join(build, f"pnr-seed{seed}.rc"))
    nextpnr = status(os.path.join(folder, "nextpnr.rc"))
    clocks, clock_text = check("pnr_report.py", report, os.path.join(folder, "nextpnr.log"))
    crossings, crossing_text = check("check_crossings.py", report)
    routed = os.path.isfile(os.path.join(folder, f"{TOP}.config"))
    row = {
        "run": run,
        "nextpnr": nextpnr,
        "clocks": "PASS" if clocks else "FAIL",
        "crossings": "PASS" if crossings else "FAIL",
        "routed": "yes" if routed else "no",
    }
    passed = run == "0" and nextpnr == "0" and clocks and crossings and routed
    return passed, row, clock_text + crossing_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--seeds", required=True, help="every seed of the run, the committed one included")
    parser.add_argument("--record", help="written with the committed seed's routed configuration when the gate passes")
    args = parser.parse_args()
    if args.record and os.path.exists(args.record):
        os.remove(args.record)

    seeds = args.seeds.split()
    others = [seed for seed in seeds if seed != args.committed]
    problems = []
    if args.committed not in seeds:
        problems.append(f"the committed seed {args.committed} is not among the seeds {args.seeds}")
    if len(set(others)) < 3:
        problems.append(f"{len(set(others))} other seeds run, three needed")

    # EACH SEED
    results, rows = {}, {}
    for seed in seeds:
        results[seed], rows[seed], text = judge(args.build, seed)
        print(f"seed {seed}")
        print(text.rstrip())
        print()

    # SUMMARY
    print(f"{'seed':>6} {'run':>8} {'nextpnr':>8} {'clocks':>7} {'crossings':>10} {'routed':>7}  result")
    for seed in seeds:
        row = rows[seed]
        mark = " committed" if seed == args.committed else ""
        print(f"{seed:>6} {row['run']:>8} {row['nextpnr']:>8} {row['clocks']:>7} {row['crossings']:>10} "
              f"{row['routed']:>7}  {'PASS' if results[seed] else 'FAIL'}{mark}")

    passing = [seed for seed in others if results.get(seed)]
    if not results.get(args.committed):
        problems.append(f"the committed seed {args.committed} fails")
    if not passing:
        problems.append("no other seed passes")
    for problem in problems:
        print(f"release_gate: {problem}")
    print(f"release_gate: committed seed {args.committed} {'passes' if results.get(args.committed) else 'fails'}, "
          f"{len(passing)} of {len(others)} other seeds pass")
    if problems:
        return 1

    # SIGN-OFF
    if args.record:
        config = os.path.join(args.build, f"pnr-seed{args.committed}", f"{TOP}.config")
        lines = signoff.write(args.record, args.build, args.committed, config)
        print(f"release_gate: {args.record}: {', '.join(lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
