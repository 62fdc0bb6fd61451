#!/usr/bin/env python3
"""Record of the routed configuration that the release gate passed, and its check before packing."""

import argparse
import hashlib
import os
import re
import sys

KEYS = ("seed", "config", "sha256")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def write(record, build, seed, config):
    # The path is kept relative to the build folder, so a record can name only a result of its own folder.
    lines = [f"seed {seed}", f"config {os.path.relpath(config, build)}", f"sha256 {digest(config)}"]
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def read(record):
    try:
        with open(record) as handle:
            text = handle.read()
    except OSError:
        raise ValueError(f"no release record {record}, so no routed result has been signed off (run make release)")
    entries = {}
    for number, line in enumerate(text.splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in KEYS or not value or key in entries:
            raise ValueError(f"{record}:{number}: unexpected line '{line}'")
        entries[key] = value
    missing = [key for key in KEYS if key not in entries]
    if missing:
        raise ValueError(f"{record}: no {' or '.join(missing)}")

    seed, config, hash_text = entries["seed"], entries["config"], entries["sha256"]
    if not re.fullmatch(r"[0-9]+", seed):
        raise ValueError(f"{record}: seed '{seed}' is not a number")
    parts = config.split("/")
    if len(parts) != 2 or parts[0] != f"pnr-seed{seed}" or not parts[1].endswith(".config"):
        raise ValueError(f"{record}: config '{config}' is not a routed result of seed {seed}")
    if not re.fullmatch(r"[0-9a-f]{64}", hash_text):
        raise ValueError(f"{record}: sha256 '{hash_text}' is not a SHA-256 digest")
    return seed, config, hash_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="release record in the build folder")
    parser.add_argument("--path", action="store_true", help="print only the configuration's path")
    args = parser.parse_args()

    build = os.path.dirname(args.record) or "."
    try:
        seed, config, expected = read(args.record)
    except ValueError as error:
        print(f"signoff: {error}", file=sys.stderr)
        return 1
    path = os.path.join(build, config)
    try:
        actual = digest(path)
    except OSError as error:
        print(f"signoff: {path}, signed off for seed {seed}, cannot be read: {error.strerror}", file=sys.stderr)
        return 1
    if actual != expected:
        print(f"signoff: {path} has changed since the release gate passed it "
              f"(sha256 {actual[:16]}, signed off {expected[:16]}), run make release again", file=sys.stderr)
        return 1

    print(path if args.path else f"signoff: {path} is the routed result of seed {seed} that the release gate passed "
                                 f"(sha256 {actual[:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
