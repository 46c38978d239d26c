#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SLICE = re.compile(r"^slices\[(\d+)\]$")
STATE = re.compile(r"^\$(.*dff.*|.*dlatch.*|sr|ff|mem.*|print|check|assert|assume|cover)$")
SHOWN = 20


class CheckError(Exception):
    pass


def sources_of(root):
    result = subprocess.run([sys.executable, str(root / "flow" / "filelist.py")],
                            capture_output=True, text=True, cwd=root)
    if result.returncode != 0 or not result.stdout.strip():
        raise CheckError(f"no RTL file list from {root}/flow/filelist.py: {result.stderr.strip()}")
    return result.stdout.split()


def elaborate(root, sources, top):
    """Top module of the RTL with its instances kept, as yosys JSON."""
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "top.json"
        script = (f"read_slang -D SYNTHESIS --top {top} --keep-hierarchy {' '.join(sources)}; "
                  f"hierarchy -top {top}; select {top}; write_json -selected {out}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                cwd=root, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0 or not out.exists():
            raise CheckError("RTL elaboration failed: " + (result.stderr or result.stdout).strip()[-2000:])
        modules = json.loads(out.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"RTL elaboration has no module {top}")
    return modules[top]


def path_of(name, attributes):
    hdlname = attributes.get("hdlname")
    return tuple(hdlname.split(" ")) if hdlname else tuple(name.split("."))


def slice_of(path):
    match = SLICE.match(path[0]) if path else None
    return int(match.group(1)) if match else None


class Wiring:
    """Which instances of the RTL top level each of its nets reaches through top-level logic."""

    def __init__(self, module):
        self.instances = {}
        self.name_bits = {}
        self.input_ports = set()
        self.output_ports = set()
        consumers = defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"RTL cell {name} has no port directions")
            if not cell["type"].startswith("$"):
                path = path_of(name, cell.get("attributes", {}))
                self.instances[path] = cell
                for port, bits in cell["connections"].items():
                    self.name_bits[path + (port,)] = bits
                    ports = self.input_ports if directions.get(port) == "input" else self.output_ports
                    ports.add(path + (port,))
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            consumers[bit].append((name, cell))
        for name, net in module["netnames"].items():
            if not name.startswith("$"):
                self.name_bits[path_of(name, net.get("attributes", {}))] = net["bits"]
        self.consumers = consumers
        self.memo = {}
        if not any(slice_of(path) is not None for path in self.instances):
            raise CheckError("the RTL top level has no instance under slices[i]")

    def reach(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        found, seen, todo = set(), {bit}, [bit]
        while todo:
            for name, cell in self.consumers.get(todo.pop(), []):
                if not cell["type"].startswith("$"):
                    found.add(path_of(name, cell.get("attributes", {})))
                    continue
                if STATE.match(cell["type"]):
                    continue
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        for out in bits:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                todo.append(out)
        self.memo[bit] = frozenset(found)
        return self.memo[bit]


def load_netlist(path, top):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"netlist {path} unreadable: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        raise CheckError(f"netlist {path} has no module {top}")
    module = modules[top]
    if not module.get("cells"):
        raise CheckError(f"netlist {path} is empty")
    hierarchical = [name for name, cell in module["cells"].items()
                    if cell["type"] in modules and modules[cell["type"]].get("cells")]
    if hierarchical:
        raise CheckError(f"netlist {path} is not flattened ({hierarchical[0]} is an instance)")
    return module


def check(netlist, wiring):
    aliases = defaultdict(list)
    for name, net in netlist["netnames"].items():
        hdlname = net.get("attributes", {}).get("hdlname")
        if hdlname:
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    aliases[bit].append((tuple(hdlname.split(" ")), name, index, len(net["bits"])))
    if not aliases:
        raise CheckError("no net of the netlist carries an hdlname attribute")

    # RTL NETS EACH NETLIST BIT STANDS FOR
    allowed = defaultdict(frozenset)
    mapped = set()
    for bit, names in aliases.items():
        for path, name, index, width in names:
            rtl_bits = wiring.name_bits.get(path)
            if rtl_bits is None:
                continue
            if len(rtl_bits) != width:
                raise CheckError(f"net {name} has {width} bits in the netlist and {len(rtl_bits)} in the RTL")
            mapped.add(path[:-1])
            if isinstance(rtl_bits[index], int):
                allowed[bit] |= wiring.reach(rtl_bits[index])
    missing = [".".join(path) for path in wiring.instances
               if slice_of(path) is not None and path not in mapped]
    if missing:
        raise CheckError(f"no port of {', '.join(sorted(missing))} found in the netlist")

    # DRIVERS AND LOADS
    outputs = defaultdict(list)
    loads = defaultdict(list)
    unparsed = []
    for name, cell in netlist["cells"].items():
        if "port_directions" not in cell or "connections" not in cell:
            unparsed.append(f"{name} (no ports)")
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            if direction not in ("input", "output", "inout"):
                unparsed.append(f"{name} (port {port} has no direction)")
            for bit in bits:
                if isinstance(bit, int) and direction == "output":
                    outputs[name].append(bit)
                elif isinstance(bit, int) and direction == "input":
                    loads[bit].append(name)

    # UNIT OF EACH CELL
    # A cell flattened from a kept unit names it in hdlname. Otherwise the RTL names on its
    # outputs do, leaving out the instances' input ports, which only name the load side.
    instances = sorted(wiring.instances, key=len, reverse=True)

    def unit_of(path):
        return next((instance for instance in instances if path[:len(instance)] == instance), None)

    unit = {}
    merged = {}
    traced = defaultdict(int)
    for name, cell in netlist["cells"].items():
        hdlname = cell.get("attributes", {}).get("hdlname")
        if hdlname:
            unit[name] = unit_of(tuple(hdlname.split(" ")))
            traced["hierarchy"] += 1
            continue
        names = [path for bit in outputs[name] for path, *_ in aliases.get(bit, [])]
        reached = set().union(*(allowed.get(bit, ()) for bit in outputs[name]))
        driven = {unit_of(path) for path in names if path in wiring.output_ports}
        named = {unit_of(path) for path in names if path not in wiring.input_ports} - {None}
        owners = driven or (named - reached)
        if len({slice_of(path) for path in owners}) > 1:
            merged[name] = sorted(".".join(path) for path in owners)
        elif owners or named:
            unit[name] = sorted(owners)[0] if owners else None
            traced["output net"] += 1

    # Cells without RTL names on their outputs take the unit of their loads.
    shared = set()
    pending = [name for name in netlist["cells"] if name not in unit and name not in merged]
    while pending:
        waiting = []
        for name in pending:
            homes = [load for bit in outputs[name] for load in loads.get(bit, [])
                     if load not in merged]
            if any(load not in unit and load not in shared for load in homes):
                waiting.append(name)
                continue
            units = {unit[load] for load in homes if load not in shared} - {None}
            if len(units) > 1:
                shared.add(name)
                traced["loads"] += 1
            elif units:
                unit[name] = units.pop()
                traced["loads"] += 1
            else:
                unit[name] = fallback(name, instances)
                traced["cell name"] += 1
        if len(waiting) == len(pending):
            for name in waiting:
                unit[name] = fallback(name, instances)
                traced["cell name"] += 1
            break
        pending = waiting
    unparsed += [name for name, path in unit.items() if path is False]
    if unparsed:
        raise CheckError(f"{len(unparsed)} cells not traced to an RTL net: {', '.join(unparsed[:SHOWN])}")
    slices = {slice_of(path) for path in unit.values() if path}
    slices.discard(None)
    if not slices:
        raise CheckError("no cell of the netlist belongs to a slice")

    # CROSS-SLICE LOADS
    faults = []
    for source, bits in outputs.items():
        if source in merged:
            named = fallback(source, instances)
            home = slice_of(named) if named else None
        elif source in shared or not unit[source]:
            home = None
        else:
            home = slice_of(unit[source])
        for bit in bits:
            sinks = [(load, unit.get(load)) for load in loads.get(bit, []) if unit.get(load)]
            sinks = [(load, path) for load, path in sinks if slice_of(path) is not None]
            if home is None and len({slice_of(path) for _, path in sinks}) < 2:
                continue
            for load, path in sorted(sinks):
                if slice_of(path) != home and path not in allowed.get(bit, ()):
                    faults.append((source, load, net_name(aliases.get(bit), bit)))
    return traced, sorted(slices), sum(1 for bit in allowed if allowed[bit]), merged, faults


def fallback(name, instances):
    """Instance that a cell's own name starts with, None for the top level, False for no name."""
    if name.startswith("$"):
        return False
    return next((path for path in instances if name.startswith(".".join(path) + ".")), None)


def net_name(names, bit):
    if not names:
        return f"bit {bit}"
    _, name, index, width = min(names, key=lambda item: len(item[1]))
    return name if width == 1 else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="Cross-slice connections of a flattened netlist")
    parser.add_argument("netlist", help="flattened yosys JSON netlist")
    parser.add_argument("--top", default="npb_top")
    parser.add_argument("--root", type=Path, default=REPO, help="checkout the netlist was synthesized from")
    parser.add_argument("--sources", nargs="+", help="RTL files, instead of the checkout's file list")
    args = parser.parse_args()

    try:
        root = args.root.resolve()
        sources = args.sources or sources_of(root)
        wiring = Wiring(elaborate(root, sources, args.top))
        netlist = load_netlist(args.netlist, args.top)
        traced, slices, wired, merged, faults = check(netlist, wiring)
    except CheckError as error:
        print(f"slices: FAIL, {error}")
        return 1

    print(f"slices: {len(netlist['cells'])} cells in slices {', '.join(map(str, slices))}, "
          f"{wired} netlist bits on RTL nets between instances")
    print("slices: cells traced by " + ", ".join(f"{how} {count}" for how, count in traced.items()))
    if merged:
        print(f"slices: FAIL, {len(merged)} cells carry the RTL names of more than one slice")
        for name, units in sorted(merged.items())[:SHOWN]:
            print(f"  {name}: {', '.join(units)}")
        if len(merged) > SHOWN:
            print(f"  ... {len(merged) - SHOWN} more")
    if faults:
        sources = {source for source, _, _ in faults}
        print(f"slices: FAIL, {len(sources)} cells drive {len(faults)} loads in another slice "
              "outside the RTL's cross-slice wiring")
        for source, sink, net in faults[:SHOWN]:
            print(f"  {source} -> {sink} on {net}")
        if len(faults) > SHOWN:
            print(f"  ... {len(faults) - SHOWN} more")
    if merged or faults:
        return 1
    print("slices: no cell drives another slice except through the RTL's cross-slice wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
