#!/usr/bin/env python3
"""Write the smaller configurations of a protocol model, each edit found exactly once."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent

# variant name, model it is cut from, constant lines and their replacements
SIZES = {
    # one datagram of four fragments, a repeated first fragment, no unfragmented frames
    "credit_order": ("credit", [
        ("  DATAGRAMS: 2;", "  DATAGRAMS: 1;"),
        ("  LATERS: 2; ", "  LATERS: 3; "),
        ("  BUDGET: 3; ", "  BUDGET: 4; "),
        ("  UNFRAGMENTED: 3; ", "  UNFRAGMENTED: 0; "),
        ("  REPEATS: false;", "  REPEATS: true; "),
        ("  DISCARDS: true; ", "  DISCARDS: false;"),
        ("  FIRST_POOL: 0;", "  FIRST_POOL: 1;"),
        ("  LAST_POOL: 0;", "  LAST_POOL: 1;"),
    ]),
}


def variant(name):
    model, edits = SIZES[name]
    text = (ROOT / f"{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"{name}: {old.strip()!r} is not found once in {model}.m")
        text = text.replace(old, new)
    return model, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in SIZES:
        try:
            _, text = variant(name)
        except ValueError as error:
            print(f"model {name}: FAIL, {error}")
            return 1
        (out / f"{name}.m").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
