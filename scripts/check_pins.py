#!/usr/bin/env python3

import argparse
import ast
import json
import operator
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DB_CANDIDATES = [
    Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json",
    Path("/usr/share/trellis/database/ECP5") / DEVICE / "iodb.json",
]

# Keys nextpnr-ecp5 knows for IOBUF, from its LPF reader
IOBUF_KEYS = {
    "IO_TYPE", "BANK", "BANK_VCC", "VREF", "PULLMODE", "DRIVE", "SLEWRATE", "CLAMP",
    "OPENDRAIN", "DIFFRESISTOR", "DIFFDRIVE", "HYSTERESIS", "TERMINATION",
}
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}
VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}
CLOCK_FUNCTION = {
    "pclk": re.compile(r"^PCLKT\d_\d$"),
    "gpll": re.compile(r"^[UL][LR]C_GPLL\dT_IN$"),
}

# Clock targets of the specification, MHz
CLOCK_TARGETS = {
    ("NET", "core_clk"): 90.0, ("NET", "tx_clk"): 125.0, ("PORT", "clk_25m"): 25.0,
    ("PORT", "spi_sclk"): 20.0,
    **{("PORT", f"tap_rxc[{i}]"): 125.0 for i in range(4)},
}

NAME = r'"([^"\s]+)"'
LOCATE_RE = re.compile(r"^LOCATE\s+COMP\s+" + NAME + r"\s+SITE\s+" + NAME + r"\s*;$")
IOBUF_RE = re.compile(r"^IOBUF\s+PORT\s+" + NAME + r"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$")
FREQUENCY_RE = re.compile(r"^FREQUENCY\s+(PORT|NET)\s+" + NAME + r"\s+([0-9]+(?:\.[0-9]+)?)\s+(MHZ|KHZ|HZ)\s*;$")
SYSCONFIG_RE = re.compile(r"^SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$")


def expand(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", name)
    if not match:
        return None
    base, high, low = match.groups()
    if high is None:
        return [base]
    if low is None:
        return [f"{base}[{high}]"]
    high, low = int(high), int(low)
    return [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]


# PORT LIST

def read_port_list(path, faults):
    banks, reserved, ports = {}, {}, {}
    for lineno, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "bank" and len(words) == 3 and words[1].isdigit():
            banks[int(words[1])] = words[2]
        elif words[0] == "reserve" and len(words) == 3:
            reserved[words[1]] = words[2]
        elif words[0] == "port" and len(words) in (4, 5) and words[2] in ("in", "out", "inout") \
                and words[3].isdigit() and (len(words) == 4 or words[4] in CLOCK_FUNCTION):
            bits = expand(words[1])
            if bits is None:
                faults.append(f"{path.name}:{lineno}: bad port name '{words[1]}'")
                continue
            for bit in bits:
                if bit in ports:
                    faults.append(f"{path.name}:{lineno}: port '{bit}' listed twice")
                ports[bit] = {"dir": words[2], "bank": int(words[3]),
                              "clock": words[4] if len(words) == 5 else None}
        else:
            faults.append(f"{path.name}:{lineno}: cannot parse '{raw.strip()}'")
    if not ports:
        faults.append(f"{path.name}: no ports listed")
    for bit, port in ports.items():
        if port["bank"] not in banks:
            faults.append(f"{path.name}: port '{bit}' is planned on bank {port['bank']}, which has no I/O standard")
    return banks, reserved, ports


# RTL TOP

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv}


def evaluate(text, params):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in params:
            return params[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(text)
    return walk(ast.parse(text.strip(), mode="eval"))


def closing(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise ValueError("unbalanced parentheses")


def read_rtl_ports(path, top):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    params = {}
    for name, value in re.findall(r"\b(?:parameter|localparam)\b[^=;,()]*?\b([A-Za-z_]\w*)\s*=\s*([^,;)]+)", text):
        try:
            params[name] = evaluate(value, params)
        except (ValueError, SyntaxError, KeyError):
            pass
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise ValueError(f"module {top} not found")
    position = match.end()
    header = text[position:]
    stripped = header.lstrip()
    if stripped.startswith("#"):
        start = header.index("(")
        position += closing(header, start) + 1
        header = text[position:]
    start = header.index("(")
    body = header[start + 1:closing(header, start)]
    items, depth, current = [], 0, ""
    for char in body:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    ports, direction = {}, None
    for item in items:
        item = item.strip()
        if not item:
            continue
        found = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var|tri|signed|unsigned)\s+)*"
                             r"(?:\[([^\]:]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)", item)
        if not found:
            raise ValueError(f"cannot read port declaration '{item}'")
        if found.group(1):
            direction = {"input": "in", "output": "out", "inout": "inout"}[found.group(1)]
        if direction is None:
            raise ValueError(f"port '{found.group(4)}' has no direction (non-ANSI header)")
        name = found.group(4)
        if found.group(2) is None:
            ports[name] = direction
        else:
            high, low = evaluate(found.group(2), params), evaluate(found.group(3), params)
            for i in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


# LPF

def read_lpf(path, faults):
    locates, iobufs, frequencies, sysconfig = {}, {}, {}, {}
    for lineno, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        where = f"{path.name}:{lineno}"
        if line.count(";") != 1 or not line.endswith(";"):
            faults.append(f"{where}: expected exactly one statement ending in ';': '{line}'")
            continue
        if match := LOCATE_RE.match(line):
            locates.setdefault(match.group(1), []).append((match.group(2), where))
        elif match := IOBUF_RE.match(line):
            attributes = {}
            for setting in match.group(2).split():
                key, value = setting.split("=", 1)
                if key not in IOBUF_KEYS:
                    faults.append(f"{where}: IOBUF attribute '{key}' is not known to nextpnr-ecp5")
                if key in attributes:
                    faults.append(f"{where}: IOBUF attribute '{key}' given twice")
                attributes[key] = value
            iobufs.setdefault(match.group(1), []).append((attributes, where))
        elif match := FREQUENCY_RE.match(line):
            kind, target, value, unit = match.groups()
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[unit]
            key = (kind, target)
            if key in frequencies:
                faults.append(f"{where}: second FREQUENCY {kind} for '{target}'")
            frequencies[key] = (float(value) * scale, where)
        elif match := SYSCONFIG_RE.match(line):
            for setting in match.group(1).split():
                key, value = setting.split("=", 1)
                if key not in SYSCONFIG_KEYS:
                    faults.append(f"{where}: SYSCONFIG key '{key}' is not known to nextpnr-ecp5")
                sysconfig[key] = value
        else:
            faults.append(f"{where}: cannot parse '{line}'")
    return locates, iobufs, frequencies, sysconfig


# DATABASE

def find_database(given):
    if given:
        path = Path(given)
        return path / "iodb.json" if path.is_dir() else path
    for candidate in DB_CANDIDATES:
        if candidate.is_file():
            return candidate
    return None


def read_database(path):
    data = json.loads(path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, location in data["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", ""),
                     "site": f"R{location['row']}C{location['col']}{location['pio']}"}
    return pins


# CHECKS

def check(ports, banks, reserved, locates, iobufs, frequencies, pins, faults):
    for name in sorted(set(locates) | set(iobufs) | {t for (k, t) in frequencies if k == "PORT"}):
        if name not in ports:
            faults.append(f"'{name}' is constrained in the LPF but is not a top-level port")

    for pin, token in reserved.items():
        if pin not in pins:
            faults.append(f"reserved pin {pin} is not a {PACKAGE} pin")
        elif token not in pins[pin]["function"].split("/"):
            faults.append(f"reserved pin {pin} has function '{pins[pin]['function']}', expected '{token}'")

    table, used = [], {}
    for name, port in ports.items():
        sites = locates.get(name, [])
        if len(sites) != 1:
            faults.append(f"'{name}' has {len(sites)} LOCATE statements, expected exactly one")
        buffers = [a for a, _ in iobufs.get(name, [])]
        types = [a["IO_TYPE"] for a in buffers if "IO_TYPE" in a]
        if len(buffers) != 1 or len(types) != 1:
            faults.append(f"'{name}' has {len(buffers)} IOBUF statements and {len(types)} IO_TYPE, expected one of each")
        if not sites:
            continue
        pin = sites[0][0]
        io_type = types[0] if types else None
        attributes = buffers[0] if buffers else {}

        if pin not in pins:
            faults.append(f"'{name}' is on {pin}, which is not a {PACKAGE} pin")
            continue
        info = pins[pin]
        if pin in used:
            faults.append(f"'{name}' and '{used[pin]}' are both on pin {pin}")
        used[pin] = name
        if pin in reserved:
            faults.append(f"'{name}' is on {pin} ({info['function']}), which the configuration flash needs")
        if info["bank"] != port["bank"]:
            faults.append(f"'{name}' is on {pin} in bank {info['bank']}, planned bank {port['bank']}")
        if port["clock"]:
            if not CLOCK_FUNCTION[port["clock"]].match(info["function"]):
                faults.append(f"'{name}' is on {pin} ('{info['function'] or 'no function'}'), "
                           f"not a {port['clock'].upper()} clock input pin")
            if ("PORT", name) not in frequencies:
                faults.append(f"clock input '{name}' has no FREQUENCY PORT")
        if io_type is not None and VCCIO.get(io_type) is None:
            faults.append(f"'{name}' has IO_TYPE {io_type}, which this plan does not use")
        if port["dir"] == "in" and ({"DRIVE", "SLEWRATE", "OPENDRAIN"} & set(attributes)):
            faults.append(f"input '{name}' has output attributes {sorted(set(attributes) - {'IO_TYPE', 'PULLMODE'})}")
        if "DRIVE" in attributes and io_type != "LVCMOS33":
            faults.append(f"'{name}' sets DRIVE on {io_type}, which Trellis ignores (3.3 V pins only)")
        table.append((name, port["dir"], pin, info["bank"], io_type, info["function"], info["site"]))

    by_bank = {}
    for name, _, pin, bank, io_type, _, _ in table:
        by_bank.setdefault(bank, set()).add(VCCIO.get(io_type, io_type))
    for bank, levels in sorted(by_bank.items()):
        expected = VCCIO.get(banks.get(bank))
        if len(levels) != 1:
            faults.append(f"bank {bank} mixes VCCIO levels {sorted(map(str, levels))}")
        elif expected not in levels:
            faults.append(f"bank {bank} is at {sorted(map(str, levels))[0]} V, planned {banks.get(bank)} ({expected} V)")
        for name, _, _, port_bank, io_type, _, _ in table:
            if port_bank == bank and io_type != banks.get(bank):
                faults.append(f"'{name}' in bank {bank} has IO_TYPE {io_type}, planned {banks.get(bank)}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the port list and the Trellis I/O database.")
    parser.add_argument("--lpf", default=REPO / "constraints" / "npb.lpf", type=Path)
    parser.add_argument("--ports", default=REPO / "scripts" / "pin_ports.txt", type=Path)
    parser.add_argument("--rtl", default=REPO / "rtl" / "npb_top.sv", type=Path,
                        help="top-level RTL to cross-check against the port list, when the file exists")
    parser.add_argument("--top", default="npb_top")
    parser.add_argument("--db", help="Trellis iodb.json, or the folder holding it")
    args = parser.parse_args()

    faults = []
    for path in (args.lpf, args.ports):
        if not path.is_file():
            print(f"check_pins: FAIL: {path} not found", file=sys.stderr)
            return 2
    database = find_database(args.db)
    if database is None or not database.is_file():
        print(f"check_pins: FAIL: Trellis iodb.json for {DEVICE} not found (give --db)", file=sys.stderr)
        return 2
    try:
        pins = read_database(database)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_pins: FAIL: cannot read {database}: {error}", file=sys.stderr)
        return 2

    banks, reserved, ports = read_port_list(args.ports, faults)

    rtl_note = "no RTL top to cross-check"
    if args.rtl.is_file():
        try:
            rtl_ports = read_rtl_ports(args.rtl, args.top)
        except (ValueError, SyntaxError) as error:
            faults.append(f"{args.rtl.name}: {error}")
        else:
            for name in sorted(set(rtl_ports) - set(ports)):
                faults.append(f"'{name}' is a port of {args.top} but not in {args.ports.name}")
            for name in sorted(set(ports) - set(rtl_ports)):
                faults.append(f"'{name}' is in {args.ports.name} but not a port of {args.top}")
            for name in sorted(set(ports) & set(rtl_ports)):
                if ports[name]["dir"] != rtl_ports[name]:
                    faults.append(f"'{name}' is {rtl_ports[name]} in {args.top}, {ports[name]['dir']} in {args.ports.name}")
            rtl_note = f"ports match {args.rtl.name}"

    locates, iobufs, frequencies, _ = read_lpf(args.lpf, faults)
    table = check(ports, banks, reserved, locates, iobufs, frequencies, pins, faults)
    for key, target in CLOCK_TARGETS.items():
        if key not in frequencies:
            faults.append(f"no FREQUENCY {key[0]} for '{key[1]}' ({target:g} MHz)")
        elif abs(frequencies[key][0] - target) > 1e-6:
            faults.append(f"FREQUENCY {key[0]} '{key[1]}' is {frequencies[key][0]:g} MHz, the target is {target:g} MHz")

    if faults:
        for text in faults:
            print(f"check_pins: FAIL: {text}", file=sys.stderr)
        print(f"check_pins: {len(faults)} fault(s) in {args.lpf}", file=sys.stderr)
        return 1

    print(f"{'port':16} {'dir':5} {'pin':4} {'bank':>4}  {'IO_TYPE':9} {'site':10} function")
    order = {name: i for i, name in enumerate(ports)}
    for name, direction, pin, bank, io_type, function, site in sorted(table, key=lambda r: order[r[0]]):
        print(f"{name:16} {direction:5} {pin:4} {bank:>4}  {io_type:9} {site:10} {function}")
    clocks = ", ".join(f"{t} {f:g} MHz" for (_, t), (f, _) in sorted(frequencies.items(), key=lambda i: i[0][1]))
    print(f"check_pins: OK: {len(table)} ports on {PACKAGE}, banks "
          f"{', '.join(f'{b} {banks[b]}' for b in sorted(banks))}, {rtl_note}")
    print(f"check_pins: clocks: {clocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
