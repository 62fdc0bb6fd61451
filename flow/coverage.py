#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '([^']*)' ([0-9]+)$")


class Unreadable(Exception):
    pass


# DATA FILES
# Every line of a data file must be a point, and every point must name its file,
# line and page. Points are keyed without the hierarchy, which a merge may combine.
def read_points(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    points = {}
    with open(path, errors="replace") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        raise Unreadable(f"{path}: no '{HEADER}' header")
    for number, line in enumerate(lines[1:], start=2):
        match = POINT.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line {line[:60]!r}")
        fields = {}
        for pair in match.group(1).split("\x01")[1:]:
            key, _, value = pair.partition("\x02")
            fields[key] = value
        if not {"f", "l", "page"} <= fields.keys():
            raise Unreadable(f"{path}:{number}: point without file, line or page")
        key = tuple(sorted((k, v) for k, v in fields.items() if k != "h"))
        points[key] = points.get(key, 0) + int(match.group(2))
    if not points:
        raise Unreadable(f"{path}: no coverage points")
    if not any(dict(key)["page"].startswith("v_line/") for key in points):
        raise Unreadable(f"{path}: no line coverage points")
    return points


# LCOV LINES
# The line figure is the one verilator_coverage writes for lcov: a line is hit when
# a point on it counted at least once.
def read_info(path, root):
    files = {}
    current = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("SF:"):
                name = line[3:]
                name = os.path.relpath(os.path.realpath(name), root) if os.path.isabs(name) else name
                current = files.setdefault(name, {})
            elif line.startswith("DA:"):
                match = re.match(r"^DA:([0-9]+),([0-9]+)$", line)
                if not match or current is None:
                    raise Unreadable(f"{path}:{number}: unparsed line {line[:60]!r}")
                lineno, count = int(match.group(1)), int(match.group(2))
                current[lineno] = max(current.get(lineno, 0), count)
            elif line == "end_of_record":
                current = None
            elif not re.match(r"^(TN:.*|BRDA:[0-9]+,[0-9]+,[0-9]+,[0-9]+|BRF:[0-9]+|BRH:[0-9]+)$", line):
                raise Unreadable(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not files:
        raise Unreadable(f"{path}: no source file")
    return files


def run(command):
    done = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True)
    if done.returncode != 0:
        raise Unreadable(f"{' '.join(command[:3])} ... returned {done.returncode}: "
                         f"{(done.stderr or done.stdout).strip()[-300:]}")


def source_line(root, name, lineno):
    try:
        with open(os.path.join(root, name), errors="replace") as handle:
            return handle.read().split("\n")[lineno - 1].strip()
    except (OSError, IndexError):
        return ""


def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ from Verilator coverage data")
    parser.add_argument("data", nargs="+", help="one data file per shard of the same model")
    parser.add_argument("--root", required=True)
    parser.add_argument("--min", type=float, default=90.0, help="least total line coverage in percent")
    parser.add_argument("--merged", required=True, help="merged data file to write")
    parser.add_argument("--missed", help="file to list the lines never reached")
    args = parser.parse_args()
    root = os.path.realpath(args.root)

    # READ AND MERGE
    try:
        shards = [read_points(path) for path in args.data]
        first = set(shards[0])
        for path, points in zip(args.data[1:], shards[1:]):
            if set(points) != first:
                raise Unreadable(f"{path}: {len(points)} points where {args.data[0]} has {len(first)}, "
                                 f"so the shards are not of one model or a file is cut short")
        run(["verilator_coverage", "--write", args.merged, *args.data])
        merged = read_points(args.merged)
        summed = {key: sum(points[key] for points in shards) for key in first}
        if merged != summed:
            raise Unreadable(f"{args.merged}: merged counts differ from the sum of the shards")
        info = os.path.splitext(args.merged)[0] + ".info"
        run(["verilator_coverage", "--write-info", info, args.merged])
        files = read_info(info, root)
    except Unreadable as problem:
        print(f"coverage: {problem}")
        print("0 passed, 1 failed")
        return 1

    # TABLE
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    if not rtl:
        print("coverage: no rtl/ file in the data")
        print("0 passed, 1 failed")
        return 1
    total_lines = sum(len(lines) for lines in rtl.values())
    total_hit = sum(1 for lines in rtl.values() for count in lines.values() if count > 0)
    print(f"{'file':<32} {'lines':>6} {'hit':>6} {'cover':>7}")
    below = []
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        percent = 100.0 * hit / len(lines) if lines else 100.0
        if percent < args.min:
            below.append(name)
        print(f"{name:<32} {len(lines):>6} {hit:>6} {percent:>6.1f}%")
    total = 100.0 * total_hit / total_lines
    print(f"{'total':<32} {total_lines:>6} {total_hit:>6} {total:>6.1f}%")

    # FILES WITHOUT POINTS
    # A package of types and constants has no line to count, so it is named and left out.
    present = set(rtl)
    for folder, _, names in sorted(os.walk(os.path.join(root, "rtl"))):
        for name in sorted(names):
            path = os.path.relpath(os.path.join(folder, name), root)
            if path.endswith((".sv", ".v")) and path not in present:
                print(f"{path}: no line coverage point")
    print(f"{len(args.data)} data files merged into {args.merged}, {len(below)} files under {args.min:g} %")

    if args.missed:
        with open(args.missed, "w") as handle:
            for name in sorted(rtl):
                for lineno in sorted(line for line, count in rtl[name].items() if count == 0):
                    handle.write(f"{name}:{lineno}: {source_line(root, name, lineno)}\n")

    if total < args.min:
        print(f"coverage: total {total:.1f} % is under {args.min:g} %")
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
