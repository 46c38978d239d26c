#!/usr/bin/env python3
"""Print the RTL sources of the whole design in compile order, one per line."""
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ORDER = ["tap", "tool", "parser", "xbar", "owner", "host"]


def main():
    seen = []
    lists = [ROOT / "rtl" / unit / "files.f" for unit in ORDER]
    for path in lists:
        if not path.exists():
            sys.exit(f"filelist: missing {path.relative_to(ROOT)}")
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not (ROOT / line).exists():
                sys.exit(f"filelist: {path.relative_to(ROOT)} names missing {line}")
            if line not in seen:
                seen.append(line)
    for extra in ["sim/ecp5/EHXPLLL.v", "rtl/npb_pipe.sv", "rtl/npb_clocks.sv", "rtl/npb_top.sv"]:
        if extra not in seen:
            seen.append(extra)
    print("\n".join(seen))


if __name__ == "__main__":
    main()
