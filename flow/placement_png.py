#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, coloured by unit."""
import json
import re
import struct
import sys
import zlib

SCALE = 5
COLOURS = {
    "tap": (230, 160, 40), "parser": (240, 220, 60), "xbar": (220, 60, 60),
    "owner": (60, 120, 230), "tool": (60, 190, 90), "host": (170, 90, 200),
    "other": (150, 150, 150),
}
SLICE_SHADE = [1.0, 0.8, 0.6, 0.45]


def unit_of(name):
    match = re.search(r"slices\[(\d)\]\.(tap|parser|owner|tool)", name)
    if match:
        return match.group(2), int(match.group(1))
    for unit in ("xbar", "host"):
        if unit in name:
            return unit, 0
    return "other", 0


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(routed, png):
    # nextpnr writes the routed design as its only module
    cells = next(iter(json.load(open(routed))["modules"].values()))["cells"]
    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not points:
        sys.exit("placement_png: no placed cells in " + routed)
    width = (max(x for x, _, _ in points) + 1) * SCALE
    height = (max(y for _, y, _ in points) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, (unit, slice_index) in points:
        shade = SLICE_SHADE[slice_index]
        colour = tuple(int(c * shade) for c in COLOURS[unit])
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(png, width, height, pixels)
    print(f"placement_png: {len(points)} cells, {width}x{height} pixels, {png}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
