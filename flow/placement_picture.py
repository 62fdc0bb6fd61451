#!/usr/bin/env python3
"""Draw a small PNG of the used logic, block RAM and multiplier tiles from a routed text configuration or a placed SVG."""

import re
import struct
import sys
import zlib

TILE = re.compile(r"^\.tile (?:[A-Z0-9]+_)?R(\d+)C(\d+):(\S+)")
# nextpnr --placed-svg draws one filled rectangle per placed cell, on a grid of 50 units per tile.
PLACED = re.compile(r'^<rect x="([\d.]+)" y="([\d.]+)"[^>]*fill="#FF8080"')
PITCH = 50.0
SCALE = 3


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py TEXTCFG|SVG PNG")
    used = {}
    kind = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            placed = PLACED.match(line)
            if placed:
                tile = (int(float(placed.group(2)) // PITCH), int(float(placed.group(1)) // PITCH), "PLC")
                used[tile] = used.get(tile, 0) + 1
                continue
            if line.startswith(".tile_group"):
                # Block RAM and multiplier settings span a group of tiles.
                first = re.match(r"^\.tile_group (?:[A-Z0-9]+_)?R(\d+)C(\d+):(\S+)", line)
                kind = (int(first.group(1)), int(first.group(2)), "MIB") if first else None
                continue
            match = TILE.match(line)
            if match:
                row, col, name = int(match.group(1)), int(match.group(2)), match.group(3)
                kind = (row, col, "PLC" if name.startswith("PLC") else
                        "MIB" if name.startswith("MIB") and ("EBR" in name or "DSP" in name) else None)
                continue
            if kind and kind[2] and line.startswith(("enum:", "word:", "unknown:")):
                used[kind] = used.get(kind, 0) + 1
    if not used:
        sys.exit("placement_picture: no used logic tile found")
    rows = max(r for r, _, _ in used) + 2
    cols = max(c for _, c, _ in used) + 2
    width, height = cols * SCALE, rows * SCALE
    pixels = bytearray([255] * width * height * 3)
    top = max(v for (r, c, k), v in used.items() if k == "PLC") or 1
    for (row, col, kind), count in used.items():
        if kind == "PLC":
            shade = 230 - int(200 * min(1.0, count / top))
            colour = (shade, shade, 255)
        else:
            colour = (220, 60, 40)
        for dy in range(SCALE):
            for dx in range(SCALE):
                offset = ((row * SCALE + dy) * width + col * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    png(sys.argv[2], width, height, pixels)
    print(f"placement_picture: {sum(1 for k in used if k[2] == 'PLC')} logic tiles, "
          f"{sum(1 for k in used if k[2] == 'MIB')} block RAM and multiplier tiles, {width} x {height} pixels")


if __name__ == "__main__":
    sys.exit(main())
