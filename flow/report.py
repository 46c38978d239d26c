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
TARGETS = {"core_clk": 90.0, "tx_clk": 125.0, "spi_sclk": 20.0}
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
}
FIFO_FILE = "rtl/common/npb_async_fifo.sv"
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
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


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
            share = f"{100 * used / available:.0f}%" if available else "-"
            lines.append(f"| {kind} | {used} | {available} | {share} |")
            if used > available:
                fail(f"{kind} needs {used} of the device's {available}, so the design does not fit")
        out["packed"] = packed
    except (OSError, ValueError) as error:
        fail(f"packed utilization unreadable: {error}")
    lines.append("")
    lines.append(f"LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4 "
                 f"({total['LUT4']} + 2 x {total['CCU2C']} + 4 x {total['TRELLIS_DPR16X4']}).")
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
        module = routed["modules"]["npb_top"]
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
            for port in inputs + outputs:
                match = RAM_PORT.match(port)
                if not match:
                    continue
                target = launch if port.startswith("DO") else capture
                target[(name, port)] = (clocks[match.group(2)], "pos")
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


class Timing:
    """Longest-path arrival per launch clock over nextpnr's routed net delays."""

    def __init__(self, netlist, report):
        self.netlist = netlist
        self.launch, self.capture, self.arcs = classify(netlist)
        self.calibrate(report)
        self.defaults_used = collections.Counter()
        self.arrival = {}
        self.propagate()

    def calibrate(self, report):
        self.logic = {}
        self.logic_by_type = collections.defaultdict(float)
        self.clk_q = collections.defaultdict(float)
        self.setup = collections.defaultdict(float)
        cells = self.netlist.cells
        for path in report.get("critical_paths", []):
            for segment in path["path"]:
                cell = segment["from"]["cell"] if segment["type"] != "setup" else segment["to"]["cell"]
                if cell not in cells:
                    continue
                kind = cells[cell]["type"]
                delay = segment["delay"]
                if segment["type"] == "logic":
                    key = (kind, segment["from"]["port"], segment["to"]["port"])
                    self.logic[key] = max(self.logic.get(key, 0.0), delay)
                    self.logic_by_type[kind] = max(self.logic_by_type[kind], delay)
                elif segment["type"] == "clk-to-q":
                    self.clk_q[kind] = max(self.clk_q[kind], delay)
                elif segment["type"] == "setup":
                    self.setup[kind] = max(self.setup[kind], delay)
        # Figures of the ECP5 grade 8 timing database, used where no reported path gives one.
        for kind, value in (("TRELLIS_FF", 0.40), ("DP16KD", 4.30), ("IOLOGIC", 0.40),
                            ("TRELLIS_COMB", 0.40), ("MULT18X18D", 3.10)):
            self.clk_q.setdefault(kind, value)
        for kind, value in (("TRELLIS_FF", 0.0), ("DP16KD", 0.20), ("IOLOGIC", 0.0),
                            ("TRELLIS_COMB", 0.28), ("MULT18X18D", 0.20)):
            self.setup.setdefault(kind, value)

    def arc_delay(self, cell, from_port, to_port):
        kind = self.netlist.cells[cell]["type"]
        if (kind, from_port, to_port) in self.logic:
            return self.logic[(kind, from_port, to_port)]
        if kind == "TRELLIS_RAMW":
            return 0.0
        self.defaults_used[kind] += 1
        if kind in self.logic_by_type:
            return self.logic_by_type[kind]
        return {"MULT18X18D": 3.1}.get(kind, 0.45)

    def pin_arrival(self, cell, port):
        """Arrival at an input pin: {clock key: (time, driver pin)}."""
        bit = self.netlist.bit(cell, port)
        source = self.netlist.driver.get(bit)
        if source is None or source not in self.arrival:
            return {}
        wire = self.netlist.route_delay.get((cell, port), 0.0)
        return {key: (time + wire, source) for key, (time, _, _) in self.arrival[source].items()}

    def propagate(self):
        cells = self.netlist.cells
        for (cell, port), key in self.launch.items():
            if key[0] is None:
                continue
            kind = cells[cell]["type"]
            self.arrival[(cell, port)] = {key: (self.clk_q[kind], None, cell)}
        # order the combinational cells
        depends = {}
        users = collections.defaultdict(list)
        for cell, (inputs, _) in self.arcs.items():
            sources = set()
            for port in inputs:
                source = self.netlist.driver.get(self.netlist.bit(cell, port))
                if source and source[0] in self.arcs and source[0] != cell:
                    sources.add(source[0])
            depends[cell] = len(sources)
            for source in sources:
                users[source].append(cell)
        ready = [cell for cell, count in depends.items() if count == 0]
        done = 0
        while ready:
            cell = ready.pop()
            done += 1
            inputs, outputs = self.arcs[cell]
            seen = {port: self.pin_arrival(cell, port) for port in inputs}
            for out_port in outputs:
                result = self.arrival.get((cell, out_port), {}).copy()
                for in_port, times in seen.items():
                    if not times:
                        continue
                    delay = self.arc_delay(cell, in_port, out_port)
                    for key, (time, _) in times.items():
                        if key not in result or time + delay > result[key][0]:
                            result[key] = (time + delay, in_port, self.start_of(times[key][1], key))
                if result:
                    self.arrival[(cell, out_port)] = result
            for user in users[cell]:
                depends[user] -= 1
                if depends[user] == 0:
                    ready.append(user)
        self.loops = len(depends) - done

    def start_of(self, pin, key):
        return self.arrival[pin][key][2]

    def endpoints(self):
        """Yield (capture pin, capture key, launch key, arrival, driver pin)."""
        for (cell, port), capture_key in self.capture.items():
            if capture_key[0] is None:
                continue
            for launch_key, (time, source) in self.pin_arrival(cell, port).items():
                yield (cell, port), capture_key, launch_key, time, source

    def trace(self, pin, key):
        """Cells from the launch register to the given output pin, and the logic count."""
        cells = []
        while pin is not None:
            cells.append(pin[0])
            time, via, _ = self.arrival[pin][key]
            if via is None:
                break
            source = self.netlist.driver.get(self.netlist.bit(pin[0], via))
            pin = source
        cells.reverse()
        return cells, max(0, len(cells) - 1)


def register_name(netlist, cell, port=None):
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        bit = netlist.bit(cell, "Q")
        name = netlist.bit_name.get(bit, cell)
        if name.startswith("$"):
            name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
        return name
    return f"{cell} ({kind})"


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def source_file(cell, synth_cells):
    attributes = synth_cells.get(cell, {}).get("attributes", {})
    src = attributes.get("src", "")
    match = re.search(r"(rtl/[^:|]+)", src)
    return match.group(1) if match else None


# TIMING PER SEED

def period(clock):
    return 1000.0 / TARGETS[clock] if clock in TARGETS else None


def seed_report(seed, directory, synth_cells, out):
    lines = [f"## Seed {seed}", ""]
    result = {"seed": seed, "clocks": {}, "met": False}
    out["seeds"].append(result)
    status_file = directory / "status"
    if not status_file.exists() or not (directory / "report.json").exists():
        fail(f"seed {seed}: no place-and-route result in {directory}")
        lines.append("No result: the run did not finish.")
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
    if timing.loops:
        fail(f"seed {seed}: {timing.loops} combinational cells left unordered (loop)")

    # worst paths per clock
    worst = collections.defaultdict(dict)
    crossings = []
    for pin, capture_key, launch_key, time, source in timing.endpoints():
        kind = netlist.cells[pin[0]]["type"]
        if launch_key[0] == capture_key[0]:
            clock = capture_key[0]
            if clock not in TARGETS:
                continue
            required = period(clock) * (0.5 if launch_key[1] != capture_key[1] else 1.0)
            total = time + timing.setup[kind]
            slack = required - total
            best = worst[clock].get(pin[0])
            if best is None or slack < best[0]:
                worst[clock][pin[0]] = (slack, total, pin, launch_key, source)
        else:
            crossings.append((pin, capture_key, launch_key, time, source))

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
        for slack, total, pin, launch_key, source in ranked:
            cells, levels = timing.trace(source, launch_key)
            start = register_name(netlist, cells[0])
            end = register_name(netlist, pin[0])
            lines.append(f"  - {total:.2f} ns, slack {slack:+.2f} ns, {levels} logic cells: "
                         f"{start} -> {end} ({pin[1]})")
        mine = ranked[0][1]
        theirs = reported.get(clock)
        if theirs is None:
            lines.append("  - nextpnr printed no critical path for this clock to compare with.")
        else:
            lines.append(f"  - nextpnr's own critical path: {theirs:.2f} ns")
            if abs(theirs - mine) > MODEL_TOLERANCE_NS:
                fail(f"seed {seed}: path ranking for {clock} is {mine:.2f} ns, nextpnr says {theirs:.2f} ns")
    if timing.defaults_used:
        lines.append("")
        lines.append("Cell arcs without a reported delay, taken at the largest seen for their type: " +
                     ", ".join(f"{k} {v}" for k, v in sorted(timing.defaults_used.items())))
    lines.append("")
    result["netlist"] = netlist
    result["timing"] = timing
    result["crossings"] = crossings
    return lines


# CLOCK CROSSINGS

def crossing_report(seed_result, synth_cells):
    netlist = seed_result["netlist"]
    timing = seed_result["timing"]
    lines = [f"## Clock crossings (seed {seed_result['seed']})", ""]
    groups = {}
    for pin, capture_key, launch_key, time, source in seed_result["crossings"]:
        if launch_key[0] is None or capture_key[0] is None:
            continue
        cells, levels = timing.trace(source, launch_key)
        start_cell = cells[0]
        start_kind = netlist.cells[start_cell]["type"]
        end_name = register_name(netlist, pin[0])
        start_name = register_name(netlist, start_cell)
        end_file = source_file(pin[0], synth_cells) or source_file(pin[0], netlist.cells)
        start_file = source_file(start_cell, synth_cells) or source_file(start_cell, netlist.cells)
        if start_kind in ("DP16KD", "TRELLIS_COMB") and start_file == FIFO_FILE:
            verdict = "FIFO storage"
        elif end_file in SYNC_FILES and (SYNC_FILES[end_file] is None or SYNC_FILES[end_file].search(end_name)):
            verdict = "synchronizer" if FIRST_STAGE.search(end_name) else "handshake data"
        else:
            verdict = "UNSYNCHRONIZED"
        if verdict == "synchronizer" and levels > 0:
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
        if verdict not in ("synchronizer", "handshake data", "FIFO storage") or over:
            flagged += 1
        note = verdict + (", OVER BOUND" if over else "")
        lines.append(f"| {launch} | {capture} | {start} | {end} | {port} | {entry['bits']} | {entry['levels']} | "
                     f"{entry['delay']:.2f} | {bound:.2f} | {note} |" if bound else
                     f"| {launch} | {capture} | {start} | {end} | {port} | {entry['bits']} | {entry['levels']} | "
                     f"{entry['delay']:.2f} | | {note} |")
    lines.append("")
    lines.append(f"{len(groups)} crossing groups, {flagged} flagged.")
    if not groups:
        fail("no clock crossings found in the routed netlist, the listing cannot be right")
    if flagged:
        fail(f"{flagged} clock crossing groups are unsynchronized or over their bound")

    # block RAMs written and read on different clocks
    lines += ["", "Block RAMs with two clocks:", ""]
    count = 0
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clocks = {netlist.clock_of(name, "CLKA"), netlist.clock_of(name, "CLKB")} - {None}
        if len(clocks) > 1:
            count += 1
            where = source_file(name, synth_cells) or source_file(name, netlist.cells)
            ok = where == FIFO_FILE
            if not ok:
                fail(f"block RAM {name} has two clocks outside the asynchronous FIFO")
            lines.append(f"- {name}: {' / '.join(sorted(clocks))}, {where} {'' if ok else 'FLAGGED'}")
    lines.append(f"{count} block RAMs with two clocks.")
    lines.append("")
    return lines


# BANK 8

def bank8_report(directory):
    lines = ["## Bank 8 pins", ""]
    log = (directory / "pnr.log").read_text(errors="replace")
    ok = True
    for port, bel in BANK8.items():
        pattern = re.compile(r"pin '" + re.escape(port) + r"\$tr_io' constrained to Bel '" + re.escape(bel) + "'")
        if not pattern.search(log):
            ok = False
            fail(f"bank 8 port {port} not placed on {bel}")
            lines.append(f"- {port}: not found on {bel}")
    config = directory / "npb_top.config"
    vccio = config.exists() and re.search(r"BANK\.VCCIO 3V3", config.read_text(errors="replace"))
    if not vccio:
        ok = False
        fail("bank 8 VCCIO 3V3 not set in the configuration")
    lines.append(f"All {len(BANK8)} bank 8 ports placed on their planned sites, VCCIO 3V3 set: "
                 f"{'yes' if ok else 'NO'}.")
    lines.append("")
    return lines, ok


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
        synth_cells = json.loads((args.synth / "npb_top.json").read_text())["modules"]["npb_top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"synthesized netlist unreadable: {error}")
        synth_cells = {}

    ooc_lines, notes = ooc_report(args)
    lines += ooc_lines

    seeds = [int(s) for s in args.seeds.split(",")]
    for seed in seeds:
        lines += seed_report(seed, args.pnr / f"seed{seed}", synth_cells, out)
        result = out["seeds"][-1]
        if seed == args.committed and "netlist" in result:
            lines += crossing_report(result, synth_cells)
            bank_lines, _ = bank8_report(args.pnr / f"seed{seed}")
            lines += bank_lines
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
    committed = [r for r in out["seeds"] if r["seed"] == args.committed]
    others = [r for r in out["seeds"] if r["seed"] != args.committed]
    if not committed or not committed[0]["met"]:
        fail(f"timing not met on the committed seed {args.committed}")
    if not any(r["met"] for r in others):
        fail("timing not met on any of the other seeds")

    lines += ["## Result", ""]
    lines += [f"- FAIL: {message}" for message in failures] or ["- every check passed"]
    lines += [f"- margin: {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    args.output.write_text(text)
    summary = {k: v for k, v in out.items()}
    summary["failures"] = failures
    args.output.with_suffix(".json").write_text(json.dumps(summary, indent=1))
    print("\n".join(lines[-(len(failures) + len(notes) + 2):]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
