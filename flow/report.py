#!/usr/bin/env python3
"""Timing, crossing, utilization and pin reports of the full-size place-and-route runs."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

# CLOCK TARGETS (MHz)
TARGETS = {"core_clk": 90.0, "tx_clk": 125.0, "spi_sclk": 20.0, "clk_25m": 25.0}
TARGETS.update({f"tap_rxc[{i}]": 125.0 for i in range(4)})

# REQUIREMENTS ESTIMATE: instances, LUTs, block RAMs, multipliers of all instances
ESTIMATE = {
    "tap": (4, 4800, 8, 0),
    "parser": (4, 12000, 8, 0),
    "xbar": (1, 6000, 32, 0),
    "owner": (4, 20000, 80, 0),
    "tool": (4, 6800, 8, 0),
    "host": (1, 2500, 4, 0),
}
TOTAL_ESTIMATE = (52100, 140, 0)

# BANK 8 PORTS AND THEIR PIO SITES (pin plan)
BANK8 = {
    "spi_sclk": "X4/Y95/PIOB", "spi_cs_n": "X4/Y95/PIOA", "spi_mosi": "X6/Y95/PIOB",
    "spi_miso": "X6/Y95/PIOA", "mdc": "X9/Y95/PIOA", "mdio": "X9/Y95/PIOB",
    "phy_reset_n[0]": "X13/Y95/PIOA", "phy_reset_n[1]": "X13/Y95/PIOB",
    "phy_reset_n[2]": "X15/Y95/PIOB", "phy_reset_n[3]": "X18/Y95/PIOA",
}

# KNOWN SYNCHRONIZERS
# A crossing must end in one of these files. Where a pattern is given, only registers
# whose name matches it count (the FIFO's pointer synchronizers, not its other registers).
SYNC_FILES = {
    "rtl/common/npb_sync.sv": None,
    "rtl/common/npb_reset_sync.sv": None,
    "rtl/common/npb_pair_reset.sv": None,
    "rtl/common/npb_event_cross.sv": None,
    "rtl/common/npb_async_fifo.sv": re.compile(r"\b(rd|wr)_gray_sync\b"),
    "rtl/host/npb_spi.sv": None,
    # The tag settings' capture register, which the tool port names tag_word.
    "rtl/common/npb_word_cross.sv": re.compile(r"\.(tag_word|dst_data)\b"),
}
FIFO_FILE = "rtl/common/npb_async_fifo.sv"
AUTO_NAME = re.compile(r"(_LUT4_|_CCU2C_|_TRELLIS_FF|\$)")
RESET_SYNC_FILE = "rtl/common/npb_reset_sync.sv"
FIRST_STAGE = re.compile(r"(_sync\b|\.first\b|\.stages\b)")

# Largest disagreement allowed between our worst path and the one nextpnr prints.
MODEL_TOLERANCE_NS = 0.3

failures = []


def fail(message):
    failures.append(message)


def clock_name(net):
    name = net.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


def unit_of(name):
    match = re.search(r"slices\[(\d)\]\.(\w+)", name)
    if match:
        return f"{match.group(2)}{match.group(1)}"
    head = name.split(".")[0]
    return head if head else "top"


# UTILIZATION

def yosys_stat(path):
    counts = collections.Counter()
    text = pathlib.Path(path).read_text()
    # only the last module table, the top of the run
    block = text.split("=== ")[-1]
    for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", block, re.M):
        counts[match.group(2)] += int(match.group(1))
    if not counts:
        raise ValueError(f"no cell counts in {path}")
    return counts


def pack_utilization(path):
    table = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", pathlib.Path(path).read_text()):
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "TRELLIS_COMB" not in table:
        raise ValueError(f"no utilisation table in {path}")
    return table


def lut_equivalent(counts):
    # A CCU2C fills two LUT4 sites and a 16x4 dual-port LUT RAM four.
    # nextpnr packs a 16x4 distributed RAM into four RAM LUTs and two RAMW LUTs
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def utilization(args, out):
    lines = ["## Utilization", ""]
    try:
        total = yosys_stat(args.synth / "utilization.txt")
    except (OSError, ValueError) as error:
        fail(f"synthesis utilization unreadable: {error}")
        return lines
    luts = lut_equivalent(total)
    lines += ["| Resource | Synthesized | Estimate | Ratio |", "|---|---|---|---|"]
    for label, value, estimate in (("LUT4 equivalents", luts, TOTAL_ESTIMATE[0]),
                                   ("DP16KD", total["DP16KD"], TOTAL_ESTIMATE[1]),
                                   ("MULT18X18D", total["MULT18X18D"], TOTAL_ESTIMATE[2])):
        ratio = f"{value / estimate:.2f}" if estimate else ("ok" if value == 0 else "over")
        lines.append(f"| {label} | {value} | {estimate} | {ratio} |")
    lines.append(f"| TRELLIS_FF | {total['TRELLIS_FF']} | | |")
    lines.append("")
    try:
        packed = pack_utilization(args.pack)
        lines += ["Packed for the LFE5U-85F (nextpnr, before placement):", "",
                  "| Cell | Used | Available | Share |", "|---|---|---|---|"]
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
            used, available = packed.get(kind, (0, 0))
            share = f"{100 * used // available}%" if available else "-"
            lines.append(f"| {kind} | {used} | {available} | {share} |")
            if used > available:
                fail(f"{kind} needs {used} of the device's {available}, so the design does not fit")
        out["packed"] = packed
    except (OSError, ValueError) as error:
        fail(f"packed utilization unreadable: {error}")
    lines.append("")
    lines.append(f"LUT4 equivalents are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 "
                 f"({total['LUT4']} + 2 x {total['CCU2C']} + 6 x {total['TRELLIS_DPR16X4']}).")
    if total["MULT18X18D"] > TOTAL_ESTIMATE[2]:
        fail(f"{total['MULT18X18D']} MULT18X18D in the netlist, the estimate has none")
    lines.append("")

    lines += ["Per unit, from the out-of-context synthesis of one instance:", "",
              "| Unit | Instances | LUT4 eq. each | LUT4 eq. all | Estimate | DP16KD all | Estimate | MULT18X18D all |",
              "|---|---|---|---|---|---|---|---|"]
    unit_sum = collections.Counter()
    for unit, (count, lut_est, ram_est, _) in ESTIMATE.items():
        path = args.ooc / unit / "utilization.txt"
        try:
            stat = yosys_stat(path)
        except (OSError, ValueError) as error:
            fail(f"unit {unit}: utilization unreadable ({error})")
            lines.append(f"| {unit} | {count} | missing | | {lut_est} | | {ram_est} | |")
            continue
        each = lut_equivalent(stat)
        unit_sum["lut"] += each * count
        unit_sum["ram"] += stat["DP16KD"] * count
        lines.append(f"| {unit} | {count} | {each} | {each * count} | {lut_est} | "
                     f"{stat['DP16KD'] * count} | {ram_est} | {stat['MULT18X18D'] * count} |")
    lines.append(f"| sum of units | | | {unit_sum['lut']} | {TOTAL_ESTIMATE[0]} | {unit_sum['ram']} | "
                 f"{TOTAL_ESTIMATE[1]} | |")
    lines.append("")
    out["synth"] = {"lut": luts, "ff": total["TRELLIS_FF"], "ram": total["DP16KD"],
                    "mult": total["MULT18X18D"]}
    return lines


# OUT-OF-CONTEXT TIMING

def ooc_report(args):
    lines = ["## Out-of-context timing at 120 MHz", "",
             "| Unit | Achieved MHz | Result | Worst path |", "|---|---|---|---|"]
    notes = []
    for unit in ("owner", "xbar", "parser"):
        directory = args.ooc / unit
        try:
            report = json.loads((directory / "report.json").read_text())
            fmax = report["fmax"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"out-of-context {unit}: no timing result ({error})")
            lines.append(f"| {unit} | none | FAIL | |")
            continue
        for clock, figures in fmax.items():
            ok = figures["achieved"] >= figures["constraint"]
            path = next((p for p in report.get("critical_paths", []) if p["from"] == p["to"]), None)
            where = ""
            if path:
                start = path["path"][0]["from"]["cell"]
                end = path["path"][-1]["to"]["cell"]
                total = sum(s["delay"] for s in path["path"])
                where = f"{total:.2f} ns, {start} -> {end}"
            lines.append(f"| {unit} | {figures['achieved']:.2f} | {'pass' if ok else 'miss'} | {where} |")
            if not ok:
                notes.append(f"out-of-context {unit} reaches {figures['achieved']:.1f} MHz of 120")
    lines.append("")
    return lines, notes


# ROUTED NETLIST

class Netlist:
    def __init__(self, routed, report):
        # nextpnr writes the routed design as its only module
        module = next(iter(routed["modules"].values()))
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                old = self.bit_name.get(bit)
                if old is None or (old.startswith("$") and not name.startswith("$")) or \
                        (old.startswith("$") == name.startswith("$") and len(label) < len(old)):
                    self.bit_name[bit] = label
        self.route_delay = {}
        for net in report.get("detailed_net_timings", []):
            for end in net["endpoints"]:
                self.route_delay[(end["cell"], end["port"])] = end["delay"][1]

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell, port):
        """Name of the clock at a clock pin, traced back through buffers."""
        bit = self.bit(cell, port)
        for _ in range(8):
            if bit is None:
                return None
            source = self.driver.get(bit)
            if source is None:
                return clock_name(self.bit_name.get(bit, f"bit{bit}"))
            kind = self.cells[source[0]]["type"]
            if kind in ("DCCA", "DCSC"):
                bit = self.bit(source[0], "CLKI")
            elif kind == "TRELLIS_RAMW" and source[1] == "WCKO":
                bit = self.bit(source[0], "WCK")
            else:
                return clock_name(self.bit_name.get(bit, f"bit{bit}"))
        return None


RAM_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*$")


def classify(netlist):
    """Sequential launch and capture pins with their clocks, and combinational arcs."""
    launch = {}     # (cell, out port) -> (clock, edge)
    capture = {}    # (cell, in port) -> (clock, edge)
    arcs = {}       # cell -> (inputs, outputs) of combinational cells
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        params = cell.get("parameters", {})
        directions = cell.get("port_directions", {})
        inputs = [p for p, d in directions.items() if d == "input" and netlist.bit(name, p) is not None]
        outputs = [p for p, d in directions.items() if d == "output" and netlist.bit(name, p) is not None]
        if kind == "TRELLIS_FF":
            edge = "neg" if str(params.get("CLKMUX", "CLK")).strip() == "INV" else "pos"
            clock = netlist.clock_of(name, "CLK")
            for port in outputs:
                launch[(name, port)] = (clock, edge)
            for port in inputs:
                if port != "CLK":
                    capture[(name, port)] = (clock, edge)
        elif kind == "DP16KD":
            clocks = {side: netlist.clock_of(name, "CLK" + side) for side in "AB"}
            # At 36 bits the block is pseudo dual port: port A writes on DIA and DIB, port B
            # reads on DOA and DOB.
            wide = any(int(str(params.get(f"DATA_WIDTH_{side}", "0")).strip() or "0", 2) == 36 for side in "AB")
            for port in inputs + outputs:
                match = RAM_PORT.match(port)
                if not match:
                    continue
                side = match.group(2)
                if wide and match.group(1) == "DI":
                    side = "A"
                if wide and match.group(1) == "DO":
                    side = "B"
                target = launch if port.startswith("DO") else capture
                target[(name, port)] = (clocks[side], "pos")
        elif kind == "TRELLIS_COMB" and str(params.get("MODE", "")).strip() == "DPRAM":
            clock = netlist.clock_of(name, "WCK")
            write = [p for p in inputs if re.match(r"^(WAD\d|WD\d?|WRE)$", p)]
            for port in write:
                capture[(name, port)] = (clock, "pos")
            read = [p for p in inputs if p not in write and p != "WCK"]
            arcs[name] = (read, outputs)
            for port in outputs:
                launch[(name, port)] = (clock, "pos")
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            arcs[name] = ([p for p in inputs if p not in ("WCK",)],
                          [p for p in outputs if p not in ("WCKO",)])
        elif kind == "MULT18X18D":
            registered = any(str(v).strip() not in ("NONE", "") for k, v in params.items()
                             if k.startswith("REG_") and k.endswith("_CLK"))
            if registered:
                clock = netlist.clock_of(name, "CLK0")
                for port in outputs:
                    launch[(name, port)] = (clock, "pos")
                for port in inputs:
                    if not port.startswith("CLK"):
                        capture[(name, port)] = (clock, "pos")
            else:
                arcs[name] = (inputs, outputs)
        elif kind == "IOLOGIC":
            clock = netlist.clock_of(name, "CLK")
            for port in outputs:
                if port.startswith("RXDATA") or port.startswith("Q"):
                    launch[(name, port)] = (clock, "pos")
            for port in inputs:
                if port.startswith("TXDATA") or re.match(r"^D\d$", port):
                    capture[(name, port)] = (clock, "pos")
    return launch, capture, arcs


# Setup and hold of the capture pins (ns), ECP5 grade 8 timing database, worst of its corners.
SETUP_HOLD = {
    ("TRELLIS_FF", "DI"): (0.0, 0.232), ("TRELLIS_FF", "M"): (0.0, 0.232),
    ("TRELLIS_FF", "CE"): (0.0, 0.116), ("TRELLIS_FF", "LSR"): (0.287, 0.0),
    ("DP16KD", "DI"): (0.179, 0.197), ("DP16KD", "AD"): (0.202, 0.086),
    ("DP16KD", "CE"): (0.256, 0.074), ("DP16KD", "WE"): (0.129, 0.323),
    ("DP16KD", "CS"): (0.027, 0.297), ("DP16KD", "OCE"): (0.196, 0.0),
    ("DP16KD", "RST"): (0.449, 0.0),
}


def setup_hold(kind, port):
    stem = re.sub(r"[AB]?\d*$", "", port) if kind == "DP16KD" else port
    return SETUP_HOLD.get((kind, stem), (0.0, 0.0))


# Logic delays of nextpnr's ECP5 model (ns), by input and output pin
LOGIC_DELAY = {("FCI", "FCO"): 0.056, ("FCI", "F"): 0.33, ("A", "FCO"): 0.355, ("B", "FCO"): 0.355,
               ("C", "FCO"): 0.355, ("D", "FCO"): 0.355}


def event_clock(event):
    if not event or event.startswith("<"):
        return None
    edge, _, net = event.partition(" ")
    return (clock_name(net), "neg" if edge == "negedge" else "pos")


class Timing:
    """Arrival times at every pin as nextpnr computed them, from its detailed net timings."""

    def __init__(self, netlist, report):
        self.netlist = netlist
        self.launch, self.capture, self.arcs = classify(netlist)
        self.arrival = collections.defaultdict(dict)     # pin -> {launch clock: (min, max)}
        self.capture_clock = {}
        self.ambiguous = 0
        memo = {}
        for net in report.get("detailed_net_timings", []):
            # nextpnr writes one launch event per net, that of its first arrival, although each
            # sink carries an arrival per launch clock. The launch clocks are therefore taken
            # from the registers in the net's fan-in. Where there are several, the arrivals
            # cannot be told apart, and each launch clock gets their full range, which can only
            # make a path look longer and a hold margin smaller.
            launches = self.launch_clocks((net["driver"], net["port"]), memo)
            if not launches:
                launches = {event_clock(net["event"])}
            arrivals = collections.defaultdict(list)
            for end in net["endpoints"]:
                pin = (end["cell"], end["port"])
                arrivals[pin].append(end["delay"])
                if event_clock(end["event"]):
                    self.capture_clock[pin] = event_clock(end["event"])
            if len(launches) > 1:
                self.ambiguous += 1
            for pin, delays in arrivals.items():
                low = min(d[0] for d in delays)
                high = max(d[1] for d in delays)
                for launch in launches:
                    old = self.arrival[pin].get(launch)
                    self.arrival[pin][launch] = (min(low, old[0]), max(high, old[1])) if old else (low, high)

    def launch_clocks(self, driver, memo):
        """Clocks of the registers and RAM outputs that reach a driver pin through logic."""
        stack = [driver]
        visiting = set()
        while stack:
            pin = stack[-1]
            if pin in memo:
                stack.pop()
                continue
            if pin in self.launch or pin[0] not in self.arcs:
                memo[pin] = frozenset([self.launch[pin]]) if pin in self.launch else frozenset()
                stack.pop()
                continue
            sources = [self.netlist.driver.get(self.netlist.bit(pin[0], port)) for port in self.arcs[pin[0]][0]]
            sources = [source for source in sources if source is not None]
            # a loop through logic is cut where it closes
            pending = [source for source in sources if source not in memo and source not in visiting]
            if pending and pin not in visiting:
                visiting.add(pin)
                stack.extend(pending)
                continue
            memo[pin] = frozenset().union(*(memo.get(source, frozenset()) for source in sources))
            visiting.discard(pin)
            stack.pop()
        return set(memo[driver])

    def endpoints(self):
        """Yield (capture pin, capture clock, launch clock, min and max arrival) of sequential inputs."""
        for pin in self.capture:
            capture = self.capture_clock.get(pin) or self.capture[pin]
            if capture[0] is None:
                continue
            for launch, (low, high) in self.arrival.get(pin, {}).items():
                if launch is not None:
                    yield pin, capture, launch, low, high

    def trace(self, pin, launch):
        """Cells from the launching register to the endpoint.

        nextpnr reports arrival times at sequential inputs only, so the way back through logic
        follows the latest estimated arrival: its logic delays, and wire delays estimated from
        the placement distance.
        """
        memo = {}

        def location(cell):
            match = re.match(r"X(\d+)/Y(\d+)/", self.netlist.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", ""))
            return (int(match.group(1)), int(match.group(2))) if match else (0, 0)

        def wire(source, sink):
            (x0, y0), (x1, y1) = location(source), location(sink)
            return 0.45 + 0.04 * (abs(x1 - x0) + abs(y1 - y0))

        def arrive(driver):
            if driver in memo:
                return memo[driver]
            memo[driver] = (-1.0, None)
            if driver in self.launch and self.launch[driver][0] == launch[0]:
                memo[driver] = (0.4, None)
                return memo[driver]
            if driver[0] not in self.arcs:
                return memo[driver]
            best = (-1.0, None)
            for port in self.arcs[driver[0]][0]:
                source = self.netlist.driver.get(self.netlist.bit(driver[0], port))
                if source is None:
                    continue
                time, _ = arrive(source)
                if time < 0:
                    continue
                time += wire(source[0], driver[0]) + LOGIC_DELAY.get((port[:3], driver[1]), 0.18)
                if time > best[0]:
                    best = (time, source)
            memo[driver] = best
            return best

        limit = sys.getrecursionlimit()
        sys.setrecursionlimit(max(limit, 200000))
        cells = []
        driver = self.netlist.driver.get(self.netlist.bit(*pin))
        if driver is not None and arrive(driver)[0] >= 0:
            while driver is not None:
                cells.append(driver[0])
                driver = memo[driver][1]
        sys.setrecursionlimit(limit)
        cells.reverse()
        return cells, max(0, len(cells) - 1)


class Design:
    """Register names and source files from the synthesized netlist, whose cell names nextpnr keeps."""

    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.bit_name = {}
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                old = self.bit_name.get(bit)
                if old is None or len(label) < len(old):
                    self.bit_name[bit] = label
        self.scope_file = {}
        for name, cell in self.cells.items():
            path = source_file(cell)
            if cell["type"] == "TRELLIS_FF" and path and "." in name:
                self.scope_file.setdefault(name.rsplit(".", 1)[0], path)

    def file_of(self, name, netlist_cell=None):
        path = source_file(self.cells.get(name, {})) or source_file(netlist_cell or {})
        if path:
            return path
        scope = name
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            if scope in self.scope_file:
                return self.scope_file[scope]
        return None

    def register(self, netlist, cell):
        kind = netlist.cells[cell]["type"]
        name = cell
        if kind == "TRELLIS_FF":
            bits = self.cells.get(cell, {}).get("connections", {}).get("Q", [])
            name = self.bit_name.get(bits[0], cell) if bits else cell
            name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
        # Registers that synthesis named after the logic they feed are shown by their source line.
        if AUTO_NAME.search(name):
            src = self.cells.get(cell, {}).get("attributes", {}).get("src", "") or \
                netlist.cells[cell].get("attributes", {}).get("src", "")
            match = re.search(r"rtl/([^:|]+:\d+)", src)
            if match:
                return match.group(1) if kind == "TRELLIS_FF" else f"{match.group(1)} ({kind})"
        return name if kind == "TRELLIS_FF" else f"{name} ({kind})"


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "")
    match = re.search(r"(rtl/[^:|]+)", src)
    return match.group(1) if match else None


# TIMING PER SEED

def period(clock):
    return 1000.0 / TARGETS[clock] if clock in TARGETS else None


def seed_report(seed, directory, design, out):
    lines = [f"## Seed {seed}", ""]
    result = {"seed": seed, "clocks": {}, "met": False}
    out["seeds"].append(result)
    status_file = directory / "status"
    if not status_file.exists() or not (directory / "report.json").exists():
        log_path = directory / "pnr.log"
        log = log_path.read_text(errors="replace") if log_path.exists() else ""
        overuse = [line.strip().removeprefix("Info:").strip() for line in log.splitlines()
                   if re.search(r"\biter=\d+ .*overuse=", line)][-3:]
        seconds_path = directory / "seconds"
        seconds = seconds_path.read_text().strip() if seconds_path.exists() else "unknown"
        if (directory / "stopped").exists():
            limit = int((directory / "stopped").read_text().strip())
            cause = f"stopped at the wall-clock limit of {limit / 60:.0f} min after {seconds} s"
        elif status_file.exists():
            cause = f"nextpnr ended with status {status_file.read_text().strip()} after {seconds} s and left no report"
        else:
            cause = "the run did not finish"
        result["cause"] = cause
        fail(f"seed {seed}: no place-and-route result, {cause}")
        lines += [f"No result: {cause}."]
        if overuse:
            lines += ["", "Router2's last overuse lines:", ""] + [f"    {line}" for line in overuse]
        elif log:
            lines += ["", "The log has no router2 overuse line, so the seed did not reach routing."]
        lines.append("")
        return lines
    status = int(status_file.read_text().strip() or 99)
    seconds = int((directory / "seconds").read_text().strip()) if (directory / "seconds").exists() else None
    result["seconds"] = seconds
    report = json.loads((directory / "report.json").read_text())
    log = (directory / "pnr.log").read_text(errors="replace")
    lines.append(f"nextpnr status {status}, {seconds} s." if seconds else f"nextpnr status {status}.")
    lines.append("")

    used = report.get("utilization", {})
    placed = {k: used.get(k, {}).get("used", 0) for k in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    result["placed"] = placed
    lines.append("Placed: " + ", ".join(f"{k} {v}" for k, v in placed.items()) + ".")
    lines.append("")

    # clocks against their targets
    fmax = {clock_name(k): v for k, v in report.get("fmax", {}).items()}
    lines += ["| Clock | Target MHz | Achieved MHz | Result |", "|---|---|---|---|"]
    met = True
    for clock, target in TARGETS.items():
        if clock not in fmax:
            lines.append(f"| {clock} | {target:.0f} | not reported | FAIL |")
            fail(f"seed {seed}: nextpnr reports no frequency for {clock}")
            met = False
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        ok = achieved >= target and abs(constraint - target) < 0.01
        if abs(constraint - target) >= 0.01:
            fail(f"seed {seed}: {clock} was constrained to {constraint} MHz, the target is {target}")
        met &= ok
        result["clocks"][clock] = achieved
        lines.append(f"| {clock} | {target:.0f} | {achieved:.2f} | {'pass' if ok else 'FAIL'} |")
    for clock in sorted(set(fmax) - set(TARGETS)):
        lines.append(f"| {clock} (no target) | | {fmax[clock]['achieved']:.2f} | |")
        fail(f"seed {seed}: clock {clock} has no target in the specification's list")
        met = False
    result["met"] = met and status in (0, 1)
    lines.append("")

    # hold
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold[-1]) if hold else 0
    result["hold"] = hold_count
    lines.append(f"Hold: nextpnr printed {hold_count} hold/min violations "
                 f"({'no such line in the log' if not hold else 'see the log'}).")
    if hold_count:
        fail(f"seed {seed}: {hold_count} hold violations")
        result["met"] = False
    lines.append("")

    routed_path = directory / "routed.json"
    if not routed_path.exists():
        fail(f"seed {seed}: no routed netlist")
        return lines
    netlist = Netlist(json.loads(routed_path.read_text()), report)
    if not netlist.route_delay:
        fail(f"seed {seed}: report.json has no detailed net timings")
        return lines
    timing = Timing(netlist, report)

    # worst paths per clock, and hold on the same clock
    worst = collections.defaultdict(dict)
    longest_same_edge = {}
    hold_worst = {}
    crossings = []
    for pin, capture, launch, low, high in timing.endpoints():
        kind = netlist.cells[pin[0]]["type"]
        setup, hold = setup_hold(kind, pin[1])
        if launch[0] != capture[0]:
            crossings.append((pin, capture, launch, high))
            continue
        clock = capture[0]
        if clock not in TARGETS:
            continue
        required = period(clock) * (0.5 if launch[1] != capture[1] else 1.0)
        total = high + setup
        slack = required - total
        best = worst[clock].get(pin[0])
        if best is None or slack < best[0]:
            worst[clock][pin[0]] = (slack, total, pin, launch)
        if launch[1] == capture[1]:
            longest_same_edge[clock] = max(longest_same_edge.get(clock, 0.0), total)
        if launch[1] == capture[1]:
            hold_slack = low - hold
            if clock not in hold_worst or hold_slack < hold_worst[clock][0]:
                hold_worst[clock] = (hold_slack, pin)

    lines += ["Worst paths per clock (three endpoints each):", ""]
    reported = {}
    for path in report.get("critical_paths", []):
        if path["from"] == path["to"]:
            clock = clock_name(path["from"].split(" ", 1)[-1])
            reported[clock] = sum(s["delay"] for s in path["path"])
    for clock in TARGETS:
        ranked = sorted(worst[clock].values(), key=lambda item: item[0])[:3]
        if not ranked:
            continue
        lines.append(f"- {clock} (period {period(clock):.2f} ns):")
        for slack, total, pin, launch in ranked:
            cells, levels = timing.trace(pin, launch)
            start = design.register(netlist, cells[0])
            end = design.register(netlist, pin[0])
            lines.append(f"  - {total:.2f} ns, slack {slack:+.2f} ns, {levels} logic cells: "
                         f"{start} -> {end} ({pin[1]})")
        # nextpnr's critical path of a clock is its worst path from an edge to the same edge,
        # while the ranking above also holds half-cycle paths of the other edge.
        mine = longest_same_edge.get(clock, ranked[0][1])
        theirs = reported.get(clock)
        if theirs is None:
            lines.append("  - nextpnr printed no critical path for this clock to compare with.")
        else:
            lines.append(f"  - nextpnr's own critical path: {theirs:.2f} ns")
            if abs(theirs - mine) > MODEL_TOLERANCE_NS:
                fail(f"seed {seed}: path ranking for {clock} is {mine:.2f} ns, nextpnr says {theirs:.2f} ns")
    lines += ["", "Hold on same-clock register paths, least arrival against the database's hold time "
              "(zero clock skew, as nextpnr assumes):", ""]
    for clock, (hold_slack, pin) in sorted(hold_worst.items()):
        lines.append(f"- {clock}: worst hold slack {hold_slack:+.3f} ns at {design.register(netlist, pin[0])} ({pin[1]})")
        if hold_slack < 0:
            fail(f"seed {seed}: hold violated on {clock}")
            result["met"] = False
    result["hold_slack"] = {clock: round(v[0], 3) for clock, v in hold_worst.items()}
    lines.append("")
    result["netlist"] = netlist
    result["timing"] = timing
    result["crossings"] = crossings
    return lines


# CLOCK CROSSINGS

def crossing_report(seed_result, design, listing=True):
    """Every crossing group of a seed, or only the flagged ones when listing is False."""
    netlist = seed_result["netlist"]
    timing = seed_result["timing"]
    title = f"## Clock crossings (seed {seed_result['seed']})" if listing else \
        f"## Clock crossings (seed {seed_result['seed']}, flagged groups only)"
    lines = [title, ""]
    groups = {}
    for pin, capture_key, launch_key, time in seed_result["crossings"]:
        cells, levels = timing.trace(pin, launch_key)
        start_cell = cells[0]
        start_kind = netlist.cells[start_cell]["type"]
        end_name = design.register(netlist, pin[0])
        start_name = design.register(netlist, start_cell)
        end_file = design.file_of(pin[0], netlist.cells[pin[0]])
        start_file = design.file_of(start_cell, netlist.cells[start_cell])
        if start_kind in ("DP16KD", "TRELLIS_COMB") and start_file == FIFO_FILE:
            verdict = "FIFO storage"
        elif end_file in SYNC_FILES and (SYNC_FILES[end_file] is None or SYNC_FILES[end_file].search(end_name)):
            verdict = "synchronizer" if FIRST_STAGE.search(end_name) else "handshake data"
        else:
            verdict = "UNSYNCHRONIZED"
        if end_file == RESET_SYNC_FILE and pin[1] == "LSR":
            verdict = "reset synchronizer"
        elif verdict == "synchronizer" and levels > 0:
            verdict = "LOGIC BEFORE SYNCHRONIZER"
        periods = [p for p in (period(launch_key[0]), period(capture_key[0])) if p]
        bound = min(periods) if periods else None
        key = (launch_key[0], capture_key[0], bus_name(start_name), bus_name(end_name), pin[1], verdict)
        entry = groups.setdefault(key, {"bits": 0, "delay": 0.0, "levels": 0, "bound": bound,
                                        "file": end_file})
        entry["bits"] += 1
        entry["delay"] = max(entry["delay"], time)
        entry["levels"] = max(entry["levels"], levels)
    lines += ["| From | To | Source register | Destination register | Pin | Bits | Logic | "
              "Routed delay ns | Bound ns | Verdict |", "|---|---|---|---|---|---|---|---|---|---|"]
    flagged = 0
    for key in sorted(groups, key=lambda k: (k[5] == "synchronizer", k)):
        launch, capture, start, end, port, verdict = key
        entry = groups[key]
        bound = entry["bound"]
        over = bound is not None and entry["delay"] > bound
        if verdict not in ("synchronizer", "reset synchronizer", "handshake data", "FIFO storage") or over:
            flagged += 1
        note = verdict + (", OVER BOUND" if over else "")
        if not listing and note in ("synchronizer", "reset synchronizer", "handshake data", "FIFO storage"):
            continue
        lines.append(f"| {launch} | {capture} | {start} | {end} | {port} | {entry['bits']} | {entry['levels']} | "
                     f"{entry['delay']:.2f} | {bound:.2f} | {note} |" if bound else
                     f"| {launch} | {capture} | {start} | {end} | {port} | {entry['bits']} | {entry['levels']} | "
                     f"{entry['delay']:.2f} | | {note} |")
    lines.append("")
    lines.append(f"{len(groups)} crossing groups, {flagged} flagged.")
    if not groups:
        fail("no clock crossings found in the routed netlist, the listing cannot be right")
    if flagged:
        fail(f"seed {seed_result['seed']}: {flagged} clock crossing groups are unsynchronized or over their bound")
    if not listing:
        lines.append("")
        return lines

    # block RAMs written and read on different clocks
    lines += ["", "Block RAMs with two clocks:", ""]
    count = 0
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clocks = {netlist.clock_of(name, "CLKA"), netlist.clock_of(name, "CLKB")} - {None}
        if len(clocks) > 1:
            count += 1
            where = design.file_of(name, cell)
            ok = where == FIFO_FILE
            if not ok:
                fail(f"block RAM {name} has two clocks outside the asynchronous FIFO")
            lines.append(f"- {name}: {' / '.join(sorted(clocks))}, {where} {'' if ok else 'FLAGGED'}")
    lines.append(f"{count} block RAMs with two clocks.")
    lines.append("")
    return lines


# BANK 8

def bank8_report(pack_log, config):
    """Bank 8 ports on their planned configuration-pin sites, and the bank's VCCIO."""
    lines = ["## Bank 8 pins", ""]
    try:
        log = pathlib.Path(pack_log).read_text(errors="replace")
    except OSError:
        log = ""
    placed = 0
    for port, bel in BANK8.items():
        pattern = re.compile(r"pin '" + re.escape(port) + r"\$tr_io' constrained to Bel '" + re.escape(bel) + "'")
        if pattern.search(log):
            placed += 1
        else:
            fail(f"bank 8 port {port} not placed on {bel}")
            lines.append(f"- {port}: not placed on {bel}")
    lines.append(f"{placed} of {len(BANK8)} bank 8 ports placed on their planned sites when packed.")
    text = config.read_text(errors="replace") if config.exists() else ""
    match = re.search(r"\.tile \S+:BANKREF8\s+enum: BANK\.VCCIO (\S+)", text)
    if not text:
        fail("no routed configuration, so the bank 8 VCCIO setting was not checked")
        lines.append("Bank 8 VCCIO: not checked, no routed configuration.")
    elif not match or match.group(1) != "3V3":
        fail("bank 8 VCCIO is not 3V3 in the configuration")
        lines.append(f"Bank 8 VCCIO: {match.group(1) if match else 'missing'}, expected 3V3.")
    else:
        lines.append("Bank 8 VCCIO: 3V3 in the routed configuration.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", type=pathlib.Path, required=True)
    parser.add_argument("--pack", type=pathlib.Path, required=True)
    parser.add_argument("--ooc", type=pathlib.Path, required=True)
    parser.add_argument("--pnr", type=pathlib.Path, required=True)
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--committed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    out = {"seeds": []}
    lines = ["# Full-size run report", ""]
    lines += utilization(args, out)
    try:
        design = Design(json.loads((args.synth / "npb_top.json").read_text())["modules"]["npb_top"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"synthesized netlist unreadable: {error}")
        design = Design({})

    ooc_lines, notes = ooc_report(args)
    lines += ooc_lines

    seeds = [int(s) for s in args.seeds.split(",")]
    for seed in seeds:
        lines += seed_report(seed, args.pnr / f"seed{seed}", design, out)
        result = out["seeds"][-1]
        if seed == args.committed:
            if "netlist" in result:
                lines += crossing_report(result, design)
            else:
                fail("no routed netlist of the committed seed, so no clock crossing was listed")
            lines += bank8_report(args.pack, args.pnr / f"seed{seed}" / "npb_top.config")
        elif result.get("met") and "netlist" in result:
            # the crossings must also hold on every other seed that meets its clocks
            lines += crossing_report(result, design, listing=False)
        result.pop("netlist", None)
        result.pop("timing", None)
        result.pop("crossings", None)

    # summary table
    lines += ["## Summary", "", "| Seed | Time min | " + " | ".join(TARGETS) + " | All met |",
              "|---" * (len(TARGETS) + 3) + "|"]
    for result in out["seeds"]:
        cells = [f"{result['clocks'][c]:.1f}" if c in result["clocks"] else "-" for c in TARGETS]
        minutes = f"{result['seconds'] / 60:.0f}" if result.get("seconds") else "-"
        lines.append(f"| {result['seed']} | {minutes} | " + " | ".join(cells) +
                     f" | {'yes' if result['met'] else 'no'} |")
    lines.append("")
    # A seed counts when it meets every clock and no check of its own failed.
    seed_failures = collections.defaultdict(list)
    other_failures = []
    for message in failures:
        match = re.match(r"seed (\d+): ", message)
        if match:
            seed_failures[int(match.group(1))].append(message)
        else:
            other_failures.append(message)
    for result in out["seeds"]:
        result["clean"] = result["met"] and not seed_failures[result["seed"]]
    clean = [r["seed"] for r in out["seeds"] if r["clean"]]
    missed = [r for r in out["seeds"] if not r["clean"]]
    committed_met = args.committed in clean
    others_met = [s for s in clean if s != args.committed]
    out["bar"] = committed_met and bool(others_met)
    out["aim"] = not missed and len(out["seeds"]) == 4

    def why(result):
        if result.get("cause"):
            return result["cause"]
        misses = [c for c in TARGETS if result["clocks"].get(c, 0) < TARGETS[c]]
        reasons = [f"{c} at {result['clocks'].get(c, 0):.2f} MHz" for c in misses]
        if result.get("hold"):
            reasons.append(f"{result['hold']} hold violations")
        reasons += [m.split(": ", 1)[1] for m in seed_failures[result["seed"]] if "hold violations" not in m]
        return ", ".join(dict.fromkeys(reasons)) or "not met"

    lines += ["## Result", ""]
    lines += [f"- FAIL: {message}" for message in failures] or ["- every check passed"]
    lines += [f"- margin: {note}" for note in notes]
    listed = ", ".join(str(s) for s in clean) or "none"
    if out["bar"]:
        bar = f"met, every clock on the committed seed {args.committed} and on seeds {', '.join(map(str, others_met))}"
    elif not committed_met:
        bar = f"NOT met, the committed seed {args.committed} missed (seeds meeting every clock: {listed})"
    else:
        bar = f"NOT met, no seed other than the committed seed {args.committed} meets every clock"
    if out["aim"]:
        aim = "met, every clock on all four seeds"
    else:
        aim = "NOT met, " + "; ".join(f"seed {r['seed']} {why(r)}" for r in missed)
    lines += [f"- bar (committed seed and at least one other): {bar}",
              f"- aim (all four seeds): {aim}"]
    if other_failures:
        lines.append(f"- {len(other_failures)} check(s) outside the seeds failed, listed above")
    text = "\n".join(lines) + "\n"
    args.output.write_text(text)
    summary = {k: v for k, v in out.items()}
    summary["failures"] = failures
    args.output.with_suffix(".json").write_text(json.dumps(summary, indent=1))
    print("\n".join(lines[lines.index("## Result"):]))
    sys.exit(0 if out["bar"] and not other_failures else 1)


if __name__ == "__main__":
    main()
