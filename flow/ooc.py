#!/usr/bin/env python3
"""Out-of-context synthesis and timing of each unit, with several placement seeds side by side."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

from filelist import closure


def read_units(path):
    units = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 3 or len(fields) % 2 == 0:
                sys.exit(f"ooc: {path}:{number}: expected a module and clock/MHz pairs")
            clocks = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
            units.append((fields[0], clocks))
    if not units:
        sys.exit(f"ooc: {path} lists no unit")
    return units


TIMEOUT = 1200  # seconds per nextpnr run; a run past it counts as missed


def run(command, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nooc: stopped after {TIMEOUT} s\n")
            return -1


def digest(unit, files):
    total = hashlib.sha256(unit.encode() + b"\0")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout
    total.update(version.encode() + b"\0")
    for path in files + ["flow/synth.tcl", "flow/dp16kd_bb.sv", "flow/ooc_dcca.v"]:
        with open(path, "rb") as handle:
            total.update(os.path.basename(path).encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def synthesize(unit, files, folder):
    # A netlist is reused while the content of its sources, the script and
    # the Yosys version are unchanged.
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{unit}.json")
    stamp = os.path.join(folder, "inputs.sha")
    key = digest(unit, files)
    try:
        with open(stamp) as handle:
            if handle.read().strip() == key and os.path.exists(netlist):
                return True
    except OSError:
        pass
    for stale in (stamp, netlist):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, TOP=unit, OUT=folder, FILES=" ".join(files), DCCA_MAP="flow/ooc_dcca.v")
    with open(os.path.join(folder, "yosys.log"), "w") as handle:
        code = subprocess.run(["yosys", "-q", "-c", "flow/synth.tcl"], env=env,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(netlist):
        return False
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return True


def place_and_route(unit, clocks, folder, seed):
    script = os.path.join(folder, "clocks.py")
    with open(script, "w") as handle:
        for clock, mhz in clocks.items():
            handle.write(f'ctx.addClock("{clock}", {mhz})\n')
    report = os.path.join(folder, f"report-seed{seed}.json")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--out-of-context",
               "--placer", "static", "--threads", "1", "--seed", str(seed), "--timing-allow-fail",
               "--json", os.path.join(folder, f"{unit}.json"), "--pre-pack", script, "--report", report]
    if os.path.exists(report):
        os.remove(report)
    if run(command, os.path.join(folder, f"nextpnr-seed{seed}.log")) == -1:
        return None
    try:
        with open(report) as handle:
            fmax = json.load(handle)["fmax"]
    except (OSError, ValueError, KeyError):
        return None
    result = {}
    for clock in clocks:
        hits = [v["achieved"] for k, v in fmax.items() if k == clock or k.endswith("$" + clock)]
        result[clock] = min(hits) if hits else None
    return result


def judge(figures, target):
    # Every seed must meet the clock, since the full design takes back the margin on any of them.
    if not figures or any(f is None or f < target for f in figures):
        return "FAIL"
    return "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--only", default="", help="units to run, blank-separated; all when empty")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    units = read_units(args.units)
    if args.only:
        wanted = args.only.split()
        unknown = sorted(set(wanted) - {u for u, _ in units})
        if unknown:
            sys.exit(f"ooc: {' '.join(unknown)} not in {args.units}")
        units = [u for u in units if u[0] in wanted]
    seeds = [int(s) for s in args.seeds.split()]

    # SYNTHESIS
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        built = dict(zip([u for u, _ in units], pool.map(
            lambda u: synthesize(u[0], closure(u[0], args.files), os.path.join(args.build, u[0])), units)))

    # PLACE AND ROUTE
    # Each run takes one core, so the seeds of every unit run side by side.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for unit, clocks in units:
            if built[unit]:
                for seed in seeds:
                    jobs[(unit, seed)] = pool.submit(place_and_route, unit, clocks,
                                                     os.path.join(args.build, unit), seed)
    results = {key: job.result() for key, job in jobs.items()}

    # SUMMARY
    failed = 0
    header = f"{'unit':<18} {'clock':<10} {'target':>7} " + " ".join(f"{'seed ' + str(s):>8}" for s in seeds) + "  result"
    lines = [header]
    for unit, clocks in units:
        for clock, target in clocks.items():
            if not built[unit]:
                lines.append(f"{unit:<18} {clock:<10} {target:>7.1f} {'synthesis failed':>{9 * len(seeds)}}  FAIL")
                failed += 1
                continue
            figures = []
            for seed in seeds:
                result = results[(unit, seed)]
                figures.append(None if result is None else result.get(clock))
            cells = " ".join(f"{f:>8.1f}" if f is not None else f"{'none':>8}" for f in figures)
            verdict = judge(figures, target)
            failed += verdict == "FAIL"
            lines.append(f"{unit:<18} {clock:<10} {target:>7.1f} {cells}  {verdict}")
    text = "\n".join(lines) + "\n"
    os.makedirs(args.build, exist_ok=True)
    with open(os.path.join(args.build, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"ooc: {sum(len(c) for _, c in units) - failed} clocks met, {failed} missed or not run")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
