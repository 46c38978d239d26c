#!/usr/bin/env python3
"""Router2 congestion heat maps summed by floorplan band, column group and unit.

usage: flow/congestion.py PREFIX FIRST LAST
PREFIX is the --router2-heatmap prefix of one nextpnr run; iterations FIRST to LAST are summed.
"""
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "constraints"))
import npb_floorplan  # noqa: E402

COLUMN_GROUP = 16
UNIT = [
    (re.compile(r"^slices\[(\d)\]\.(tap|parser|owner|tool)\b"), lambda m: f"{m.group(2)} {m.group(1)}"),
    (re.compile(r"^xbar\.g_(source|sink)\[(\d)\]"), lambda m: f"crossbar {m.group(1)} {m.group(2)}"),
    (re.compile(r"^xbar\.sched\b"), lambda m: "crossbar scheduler"),
    (re.compile(r"^xbar\."), lambda m: "crossbar, other"),
    (re.compile(r"^host\b"), lambda m: "host"),
]


def unit_of(net):
    for pattern, name in UNIT:
        match = pattern.match(net)
        if match:
            return name(match)
    return "top level"


def read_grid(path):
    # one line per column (x), one entry per row (y)
    with open(path) as handle:
        return [[int(v) for v in line if v != ""] for line in csv.reader(handle)]


def band_of(row):
    for index, (top, bottom) in enumerate(npb_floorplan.BANDS):
        if top <= row <= bottom:
            return f"slice {index} (rows {top}-{bottom})"
    return "outside the bands"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    prefix, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    tiles = collections.Counter()
    units = collections.Counter()
    nets = collections.Counter()
    found = 0
    for iteration in range(first, last + 1):
        grid_path = pathlib.Path(f"{prefix}_congestion_by_coordinate_{iteration}.csv")
        net_path = pathlib.Path(f"{prefix}_congestion_by_net_{iteration}.csv")
        if not grid_path.exists() or not net_path.exists():
            continue
        found += 1
        for x, line in enumerate(read_grid(grid_path)):
            for y, value in enumerate(line):
                tiles[(x, y)] += value
        with open(net_path) as handle:
            for row in csv.reader(handle):
                if len(row) != 2 or not row[1].strip().isdigit():
                    sys.exit(f"congestion: unparsed line in {net_path}: {row}")
                nets[row[0]] += int(row[1])
                units[unit_of(row[0])] += int(row[1])
    if not found:
        sys.exit(f"congestion: no heat maps {prefix}_congestion_by_*_N.csv for N = {first} to {last}")
    total = sum(tiles.values())
    if not total:
        sys.exit("congestion: no overused wire in the summed heat maps")

    groups = sorted({x // COLUMN_GROUP for x, _ in tiles})
    bands = collections.defaultdict(collections.Counter)
    for (x, y), value in tiles.items():
        bands[band_of(y)][x // COLUMN_GROUP] += value
    print(f"Overused wires summed over {found} iterations ({first} to {last}): {total}")
    print()
    print("| Band | " + " | ".join(f"columns {g * COLUMN_GROUP}-{g * COLUMN_GROUP + COLUMN_GROUP - 1}" for g in groups) + " |")
    print("|---" * (len(groups) + 1) + "|")
    for band in sorted(bands):
        print(f"| {band} | " + " | ".join(str(bands[band][g]) for g in groups) + " |")
    print()
    print("| Unit | Overused wires | Share |")
    print("|---|---|---|")
    for unit, value in units.most_common(12):
        print(f"| {unit} | {value} | {100 * value / max(1, sum(units.values())):.0f}% |")
    print()
    print("Hottest tiles (column, row, sum): " +
          ", ".join(f"({x}, {y}, {v})" for (x, y), v in tiles.most_common(10)))
    print("Nets most often overused: " + ", ".join(f"{n} ({v})" for n, v in nets.most_common(8)))


if __name__ == "__main__":
    main()
