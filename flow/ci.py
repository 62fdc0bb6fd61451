#!/usr/bin/env python3
"""Run the CI checks, each as soon as the checks it waits for have ended, and close with a count of passed and failed checks."""

import os
import re
import subprocess
import sys
import threading
import time

# TARGETS
# A target starts when every target it waits for has ended, passed or failed,
# so the checks after a failed synthesis still run and fail on their own.
# planted runs its clean-tree checks in this checkout, so it waits for every
# target that writes the same build folders.
WAITS_FOR = {
    "sim-build": [],
    "sim": ["sim-build"],
    "synth": [],
    "unit": [],
    "lint": [],
    "four-state": [],
    "model-test": [],
    "flow-test": [],
    "pins-check": [],
    "tmr-check": ["synth"],
    "lpf-check": ["synth"],
    "pack": ["synth"],
    "planted": ["synth", "lint", "unit", "pack", "pins-check"],
    "upset": ["sim-build", "synth"],
}

# JOB COUNTS
# The top-level build and the unit benches lie on the two longest paths. The
# build, shared by sim and upset, gets 10 compile jobs, and lint and the flow tests run at low priority
# so that they only take idle cores. four-state and model-test keep their
# priority, because each holds a wall-clock limit (the run's 600 s time-out,
# 300 s for the 10,000-event model run) that a starved run reaches.
VARIABLES = {"sim-build": ["JOBS=10"], "sim": ["JOBS=10"]}
NICE = {"lint": 10, "flow-test": 10}

# SHARD SUMMARIES
# Every shard log of these targets must end its run with its own summary line, so a shard
# that crashed, hung or was never started fails the target even where make returned 0.
SHARD_LOGS = {"sim": ["make", "-s", "--no-print-directory", "-C", "tb/top", "shard-logs"]}
SUMMARY = re.compile(r"^[0-9]+ passed, [0-9]+ failed$", re.MULTILINE)


def shard_problems(logs, since=0):
    if not logs:
        return ["no shard log is named"]
    problems = []
    for log in logs:
        if not os.path.exists(log):
            problems.append(f"{log}: missing")
            continue
        if os.path.getmtime(log) < since:
            problems.append(f"{log}: left from an earlier run")
            continue
        with open(log, errors="replace") as handle:
            if not SUMMARY.search(handle.read()):
                problems.append(f"{log}: no summary line")
    return problems


def check_shards(target, since):
    listed = subprocess.run(SHARD_LOGS[target], stdin=subprocess.DEVNULL, capture_output=True, text=True)
    if listed.returncode != 0:
        return [f"shard logs of {target} not listed: {listed.stderr.strip()}"]
    return shard_problems(listed.stdout.split(), since)


def run(target):
    started = time.time()
    command = ["make", "--no-print-directory", target, *VARIABLES.get(target, [])]
    if target in NICE:
        command = ["nice", "-n", str(NICE[target]), *command]
    with open(f"build/ci_{target}.log", "w") as log:
        code = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=log,
                              stderr=subprocess.STDOUT).returncode
        if target in SHARD_LOGS:
            problems = check_shards(target, started)
            for problem in problems:
                log.write(f"ci: {problem}, counted as a failure\n")
            if problems:
                code = code or 1
    seconds = time.time() - started
    print(f"=== {target}: {'passed' if code == 0 else 'FAILED'} in {seconds:.0f} s "
          f"(ended at {time.time() - START:.0f} s, load {os.getloadavg()[0]:.1f})", flush=True)
    if code != 0:
        with open(f"build/ci_{target}.log") as log:
            print("".join(log.readlines()[-40:]), flush=True)
    return code, started - START, seconds


START = time.time()


def main():
    subprocess.run(["mkdir", "-p", "build"], check=True)
    wanted = [t for t in WAITS_FOR if not sys.argv[1:] or t in sys.argv[1:]]
    unknown = [t for t in sys.argv[1:] if t not in WAITS_FOR]
    if unknown:
        print(f"ci: no CI target {' '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1

    ended = {target: threading.Event() for target in wanted}
    results = {}

    def worker(target):
        for other in WAITS_FOR[target]:
            if other in ended:
                ended[other].wait()
        try:
            results[target] = run(target)
        finally:
            ended[target].set()

    threads = [threading.Thread(target=worker, args=(target,)) for target in wanted]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print()
    print(f"{'target':<12} {'result':<7} {'start':>7} {'time':>7}")
    for target in wanted:
        code, start, seconds = results.get(target, (1, 0, 0))
        print(f"{target:<12} {'passed' if code == 0 else 'FAILED':<7} {start:>5.0f} s {seconds:>5.0f} s")
    passed = sum(1 for target in wanted if results.get(target, (1,))[0] == 0)
    print(f"{passed} passed, {len(wanted) - passed} failed")
    return 0 if wanted and passed == len(wanted) else 1


if __name__ == "__main__":
    sys.exit(main())
