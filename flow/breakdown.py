#!/usr/bin/env python3
"""Per-module utilization of one unit, synthesized with its hierarchy kept.

usage: flow/breakdown.py UNIT [OUTDIR]     (UNIT: owner, parser, xbar, tool, tap or host)
"""
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def positions(counts):
    # LUT4 positions as in the README: two per CCU2C, six per TRELLIS_DPR16X4
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    unit = sys.argv[1]
    out = pathlib.Path(sys.argv[2] if len(sys.argv) == 3 else ROOT / "build" / "breakdown" / unit)
    out.mkdir(parents=True, exist_ok=True)
    listing = ROOT / "rtl" / unit / "files.f"
    if not listing.exists():
        sys.exit(f"breakdown: no file list {listing}")
    sources = [str(ROOT / line.strip()) for line in listing.read_text().splitlines()
               if line.strip() and not line.strip().startswith("#")]
    stat = out / "stat.txt"
    script = (f"read_slang -D SYNTHESIS --top npb_{unit} --keep-hierarchy {' '.join(sources)}; "
              f"hierarchy -top npb_{unit}; synth_ecp5 -top npb_{unit} -nowidelut -noflatten; "
              f"tee -q -o {stat} stat")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", script],
                            env={"TMPDIR": "/tmp", "PATH": subprocess.os.environ["PATH"]})
    if result.returncode != 0 or not stat.exists():
        sys.exit(f"breakdown: synthesis of npb_{unit} failed, see {out}/synth.log")

    # one block per module, instances of a generate loop summed under one name
    text = stat.read_text()
    blocks = re.split(r"\n=== (.*?) ===\n", text)
    groups = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        path = name.split("$", 1)[1] if "$" in name else name
        group = re.sub(r"\[\d+\]", "[*]", path)
        instances[group] += 1
        for cell in CELLS:
            match = re.search(rf"^\s+(\d+)\s+{cell}$", body, re.M)
            if match:
                groups[group][cell] += int(match.group(1))
    if not groups:
        sys.exit(f"breakdown: no module statistics in {stat}")

    total = collections.Counter()
    for counts in groups.values():
        total.update(counts)
    print(f"| Module (own logic) | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | TRELLIS_FF | DP16KD |")
    print("|---|---|---|---|---|---|---|---|")
    for group, counts in sorted(groups.items(), key=lambda item: -positions(item[1])):
        if not positions(counts) and not counts["DP16KD"]:
            continue
        print(f"| {group} | {instances[group]} | " +
              " | ".join(str(counts[c]) for c in CELLS[:3]) +
              f" | {positions(counts)} | {counts['TRELLIS_FF']} | {counts['DP16KD']} |")
    print(f"| npb_{unit}, total (register copies included) | | " + " | ".join(str(total[c]) for c in CELLS[:3]) +
          f" | {positions(total)} | {total['TRELLIS_FF']} | {total['DP16KD']} |")


if __name__ == "__main__":
    main()
