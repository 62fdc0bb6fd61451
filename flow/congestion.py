#!/usr/bin/env python3
"""Router congestion of a placed design, shared out over the units placed under it."""

import argparse
import collections
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
SPLIT = re.compile(r"\.(?![^\[]*\])")


def read_heatmap(path):
    # nextpnr's router2 writes one row per column X, one value per row Y.
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.strip().rstrip(",").split(",")
            if fields == [""]:
                continue
            try:
                rows.append([int(value) for value in fields])
            except ValueError:
                raise ValueError(f"line {number} is not a row of counts")
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise ValueError("rows missing or of unequal length")
    return rows


def unit_of(name, depth):
    parts = SPLIT.split(name)
    if parts[0] != "core":
        return parts[0]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth]))


def draw(path, heat):
    # White for no overuse to full red at the 99th percentile of the used tiles
    from placement_picture import png, SCALE
    used = sorted(value for row in heat for value in row if value)
    top = used[int(0.99 * (len(used) - 1))] if used else 1
    width, height = len(heat) * SCALE, len(heat[0]) * SCALE
    pixels = bytearray(width * height * 3)
    for y in range(height):
        for x in range(width):
            level = min(heat[x // SCALE][y // SCALE] / top, 1.0)
            shade = int(255 * (1 - level))
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes((255, shade, shade))
    png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="congestion-by-coordinate CSV of one router2 iteration")
    parser.add_argument("design", help="JSON written by nextpnr --write with the same placement")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--units", type=int, default=25)
    parser.add_argument("--picture", help="PNG of the overuse per tile, X across and Y down")
    args = parser.parse_args()

    try:
        heat = read_heatmap(args.heatmap)
        with open(args.design) as handle:
            cells = json.load(handle)["modules"]["top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"congestion: cannot read the inputs: {error}")
        return 1

    # CELLS PER TILE
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles[int(match.group(1)), int(match.group(2))][unit_of(name, args.depth)] += 1
    if not tiles:
        print("congestion: no placed cell in the design")
        return 1

    total = sum(map(sum, heat))
    if total == 0:
        print("congestion: the heatmap holds no overuse")
        return 1

    # SHARE PER UNIT
    # A tile's overuse is split over its cells, so a unit's share is where its cells sit.
    share, count = collections.Counter(), collections.Counter()
    outside = 0
    for (x, y), units in tiles.items():
        if x >= len(heat) or y >= len(heat[0]):
            outside += 1
            continue
        placed = sum(units.values())
        for unit, cells_here in units.items():
            share[unit] += heat[x][y] * cells_here / placed
            count[unit] += cells_here
    if outside:
        print(f"congestion: {outside} tiles lie outside the heatmap")
        return 1

    if args.picture:
        draw(args.picture, heat)

    print(f"overuse {total} over {len(heat)} x {len(heat[0])} tiles")
    print(f"{'share':>6} {'cells':>7} {'per 1000':>9}  unit")
    for unit, value in share.most_common(args.units):
        print(f"{100 * value / total:5.1f}% {count[unit]:7d} {1000 * value / count[unit]:9.1f}  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
