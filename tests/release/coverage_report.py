#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_info(path, root):
    hits = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("SF:"):
            name = pathlib.Path(line[3:])
            if name.is_absolute():
                try:
                    name = name.resolve().relative_to(root)
                except ValueError:
                    pass
            current = hits.setdefault(str(name), {})
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"coverage: {path} line {number} cannot be read: {line}")
            row = int(fields[0])
            current[row] = max(current.get(row, 0), int(fields[1]))
        elif line == "end_of_record":
            current = None
    return hits


def read_exclusions(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"coverage: {path} line {number} needs file | pattern | reason")
        rule = {"file": fields[0], "pattern": fields[1], "reason": fields[2], "line": number,
                "used": 0, "rows": set()}
        source = pathlib.Path(fields[0])
        if not source.exists():
            sys.exit(f"coverage: {path} line {number} names missing {fields[0]}")
        text = source.read_text().splitlines()
        if fields[1].startswith("function "):
            # The whole body of a function that runs only at elaboration.
            name = fields[1].split()[1]
            start = next((i for i, row in enumerate(text) if re.search(rf"\bfunction\b.*\b{name}\s*\(", row)), None)
            if start is None:
                sys.exit(f"coverage: {path} line {number}: no function {name} in {fields[0]}")
            end = next(i for i in range(start, len(text)) if re.search(r"\bendfunction\b", text[i]))
            rule["rows"] = set(range(start + 1, end + 2))
        else:
            pattern = re.compile(fields[1])
            rule["rows"] = {i + 1 for i, row in enumerate(text) if pattern.search(row)}
        rules.append(rule)
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True, type=pathlib.Path)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--exclusions", required=True, type=pathlib.Path)
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    root = pathlib.Path.cwd().resolve()
    hits = read_info(args.info, root)
    rules = read_exclusions(args.exclusions)
    rtl = [name for name in args.sources if name.startswith("rtl/")]

    # PER FILE
    rows = []
    missed_lines = []
    excluded_lines = []
    total_found = total_hit = 0
    failures = []
    for name in rtl:
        points = hits.get(name)
        if points is None:
            # Verilator places line points in procedural code only, so a package of
            # functions or a file of continuous assignments has none.
            rows.append((name, 0, 0, 0))
            continue
        text = pathlib.Path(name).read_text().splitlines()
        found = hit = excluded = 0
        for row, count in sorted(points.items()):
            source = text[row - 1] if row <= len(text) else ""
            rule = next((r for r in rules if r["file"] == name and row in r["rows"]), None)
            if rule:
                rule["used"] += 1
                excluded += 1
                excluded_lines.append(f"{name}:{row} ({'hit' if count else 'not hit'}): {source.strip()}")
                continue
            found += 1
            if count > 0:
                hit += 1
            else:
                missed_lines.append(f"{name}:{row}: {source.strip()}")
        rows.append((name, found, hit, excluded))
        total_found += found
        total_hit += hit

    for rule in rules:
        if rule["used"] == 0:
            failures.append(f"exclusion on line {rule['line']} ({rule['file']}) matches no line")

    # TABLE
    percent = lambda hit, found: 100.0 * hit / found if found else 100.0
    total = percent(total_hit, total_found)
    lines = [f"{'File':<40} {'Lines':>6} {'Hit':>6} {'Cover':>7} {'Excl':>5}"]
    for name, found, hit, excluded in rows:
        cover = f"{percent(hit, found):>6.1f}%" if found else f"{'-':>7}"
        lines.append(f"{name:<40} {found:>6} {hit:>6} {cover} {excluded:>5}")
    lines.append(f"{'Total':<40} {total_found:>6} {total_hit:>6} {total:>6.1f}% "
                 f"{sum(row[3] for row in rows):>5}")
    lines.append("")
    lines.append(f"Bar {args.bar:.0f}%: {'met' if total >= args.bar and not failures else 'NOT MET'}")
    for failure in failures:
        lines.append(f"error: {failure}")
    lines.append("")
    lines.append("Exclusions:")
    for rule in rules:
        lines.append(f"  {rule['file']} /{rule['pattern']}/ ({rule['used']} lines): {rule['reason']}")
    lines.append("")
    lines.append("Excluded lines:")
    lines.extend("  " + line for line in excluded_lines)
    lines.append("")
    lines.append("Lines not hit:")
    lines.extend("  " + line for line in missed_lines)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 4 + len(failures)]))
    return 0 if total >= args.bar and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
