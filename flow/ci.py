#!/usr/bin/env python3
"""Run the CI checks in order and close with a count of passed and failed checks."""

import subprocess
import sys
import time

# Checks after a failed synthesis still run, and fail on their own.
CHECKS = ["pins-check", "flow-test", "lint", "model-test", "unit", "sim",
          "synth", "tmr-check", "lpf-check", "pack", "planted"]


def main():
    targets = sys.argv[1:] or CHECKS
    results = []
    for target in targets:
        print(f"=== {target}", flush=True)
        started = time.time()
        code = subprocess.run(["make", "--no-print-directory", target], stdin=subprocess.DEVNULL).returncode
        results.append((target, code, time.time() - started))
        print(f"=== {target}: {'passed' if code == 0 else 'FAILED'} in {time.time() - started:.0f} s", flush=True)

    print()
    for target, code, seconds in results:
        print(f"{target:<12} {'passed' if code == 0 else 'FAILED':<7} {seconds:>7.0f} s")
    passed = sum(1 for _, code, _ in results if code == 0)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
