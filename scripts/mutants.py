#!/usr/bin/env python3
"""Planted-bug check: draw faults into a committed table, then show that the checks catch each.

  mutants.py draw N [--seed S] [--file F] [--match RE]
                                 add N rows to tests/mutants/table.csv (rows are never removed),
                                 drawn from file F only and from lines matching RE only if given
  mutants.py run [ID ...]        apply each row to a copy of the tree and run its checks

A row names the file, the original line text and the operator.  The runner finds the line by
its text, so the fault follows a line that moved.  A row whose line cannot be found, or whose
operator no longer applies, fails the run.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.csv"
WORK = ROOT / "build" / "mutants"
FIELDS = ["id", "file", "operator", "original", "mutated"]

# OPERATORS
# Each takes a line and returns the mutated line, or None where it does not apply.


def op_invert_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_constant_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line.split("//")[0])
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def op_swap_logic(line):
    code = line.split("//")[0]
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in code:
            return line.replace(old, new, 1)
    return None


def op_drop_increment(line):
    match = re.search(r"\+\s*(\d+'[dhb])?1\b", line.split("//")[0])
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


def op_lpf_move_pin(line):
    match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(".*)', line)
    if not match:
        return None
    row, col = match.group(2), int(match.group(3))
    return f"{match.group(1)}{row}{col + 1 if col < 20 else col - 1}{match.group(4)}"


def op_lpf_io_type(line):
    if "LVCMOS25" in line:
        return line.replace("LVCMOS25", "LVCMOS33")
    if "LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25")
    return None


def op_lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", line, re.I)
    if not match:
        return None
    return line[:match.start(2)] + f"{float(match.group(2)) / 2:g}" + line[match.end(2):]


OPERATORS = {
    "invert_equality": op_invert_equality,
    "constant_plus_one": op_constant_plus_one,
    "swap_logic": op_swap_logic,
    "drop_increment": op_drop_increment,
    "lpf_move_pin": op_lpf_move_pin,
    "lpf_io_type": op_lpf_io_type,
    "lpf_frequency": op_lpf_frequency,
}
RTL_OPERATORS = ["invert_equality", "constant_plus_one", "swap_logic", "drop_increment"]
LPF_OPERATORS = ["lpf_move_pin", "lpf_io_type", "lpf_frequency"]

# CHECKS
# Every check below must pass on the unmodified tree; a mutant counts as caught when one fails.


def checks_for(path):
    if path.endswith(".lpf"):
        return [["make", "pins"], ["make", "pack"]]
    unit = Path(path).parts[1] if path.startswith("rtl/") and len(Path(path).parts) > 2 else None
    checks = [["make", "lint"]]
    if unit == "common":
        checks += [["bash", f"tests/unit/{u}/run.sh"] for u in ("common", "tap", "tool")]
    elif unit and (ROOT / "tests" / "unit" / unit / "run.sh").exists():
        checks.append(["bash", f"tests/unit/{unit}/run.sh"])
    checks.append(["bash", "tests/top/run.sh", "short"])
    return checks


def candidate_lines(path, operators, match=None):
    lines = (ROOT / path).read_text().splitlines()
    counts = {}
    for text in lines:
        counts[text] = counts.get(text, 0) + 1
    result = []
    for text in lines:
        stripped = text.strip()
        if counts[text] != 1 or not stripped or stripped.startswith(("//", "#")):
            continue
        if match and not re.search(match, text):
            continue
        if re.match(r"\s*(module|endmodule|import|localparam|parameter|input|output|logic|wire)\b", text):
            continue
        for name in operators:
            mutated = OPERATORS[name](text)
            if mutated is not None and mutated != text:
                result.append((text, name, mutated))
    return result


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def draw(count, seed, only_file=None, match=None):
    rows = read_table()
    rng = random.Random(seed + len(rows))
    rtl = [line for line in subprocess.run(
        [os.environ.get("PYTHON", sys.executable), "flow/filelist.py"], cwd=ROOT,
        capture_output=True, text=True, check=True).stdout.split() if not line.endswith("npb_pkg.sv")]
    pool = [("constraints/npb.lpf", LPF_OPERATORS)] + [(path, RTL_OPERATORS) for path in rtl]
    need_lpf = not any(row["file"].endswith(".lpf") for row in rows)
    if only_file:
        pool = [entry for entry in pool if entry[0] == only_file]
        if not pool:
            raise SystemExit(f"mutants: {only_file} is neither the constraints nor an RTL file")
        pool = [pool[0]] * 2
        need_lpf = False
    if not any(candidate_lines(path, operators, match) for path, operators in pool):
        raise SystemExit("mutants: no line to draw from")
    added = []
    attempts = 0
    while len(added) < count:
        attempts += 1
        if attempts > 10000:
            raise SystemExit("mutants: too few lines left to draw from")
        path, operators = pool[0] if need_lpf else rng.choice(pool[1:])
        need_lpf = False
        candidates = candidate_lines(path, operators, match)
        if not candidates:
            continue
        text, name, mutated = rng.choice(candidates)
        if any(row["file"] == path and row["original"] == text for row in rows + added):
            continue
        added.append({"id": f"M{len(rows) + len(added) + 1:02d}", "file": path,
                      "operator": name, "original": text, "mutated": mutated})
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows + added)
    for row in added:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['original'].strip()}")


def apply(row, tree):
    target = tree / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.rstrip("\n") == row["original"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: line not found once in {row['file']} ({len(hits)} hits)")
    mutated = OPERATORS[row["operator"]](row["original"])
    if mutated != row["mutated"]:
        raise RuntimeError(f"{row['id']}: operator no longer gives the recorded fault")
    lines[hits[0]] = mutated + "\n"
    target.write_text("".join(lines))


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    ignore = shutil.ignore_patterns("build", ".git", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, tree, ignore=ignore)
    (tree / "build").mkdir()


def run(ids):
    rows = [row for row in read_table() if not ids or row["id"] in ids]
    if not rows:
        print("mutants: the table is empty", file=sys.stderr)
        return 1
    survivors = 0
    for row in rows:
        tree = WORK / row["id"]
        copy_tree(tree)
        try:
            apply(row, tree)
        except RuntimeError as error:
            print(f"mutants: {error}", file=sys.stderr)
            survivors += 1
            continue
        caught_by = None
        start = time.time()
        for check in checks_for(row["file"]):
            result = subprocess.run(check, cwd=tree, capture_output=True, text=True, timeout=1800)
            if result.returncode != 0:
                caught_by = " ".join(check)
                break
        verdict = f"caught by {caught_by}" if caught_by else "NOT CAUGHT"
        print(f"{row['id']} {row['file']} {row['operator']}: {verdict} ({time.time() - start:.0f} s)")
        survivors += caught_by is None
    caught = len(rows) - survivors
    print(f"mutants: {caught} passed, {survivors} failed")
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int, default=20261221)
    draw_parser.add_argument("--file", help="draw from this file only")
    draw_parser.add_argument("--match", help="draw from lines matching this regular expression only")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.file, args.match)
        return 0
    return run(args.ids)


if __name__ == "__main__":
    sys.exit(main())
