#!/usr/bin/env python3

import argparse
import functools
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
# Every slice, and every source port (with its queues) and sink port of the crossbar, must
# keep its own logic. The crossbar's scheduler serves all ports and belongs to none.
PORTS = (("slices",), ("xbar", "g_source"), ("xbar", "g_sink"))
SCOPES = [(scope[:-1], re.compile(re.escape(scope[-1]) + r"\[\d+\]")) for scope in PORTS]
STATE = re.compile(r"^\$(.*dff.*|.*dlatch.*|sr|ff|mem.*|print|check|assert|assume|cover)$")
ALIAS = {"$buf", "$pos"}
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
    """Every module of the RTL with its instances kept, as yosys JSON."""
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "rtl.json"
        script = (f"read_slang -D SYNTHESIS --top {top} --keep-hierarchy {' '.join(sources)}; "
                  f"hierarchy -top {top}; write_json {out}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                cwd=root, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0 or not out.exists():
            raise CheckError("RTL elaboration failed: " + (result.stderr or result.stdout).strip()[-2000:])
        modules = json.loads(out.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"RTL elaboration has no module {top}")
    return modules


def path_of(name, attributes):
    hdlname = attributes.get("hdlname")
    return tuple(hdlname.split(" ")) if hdlname else tuple(name.split("."))


def dotted(path):
    return ".".join(path)


@functools.lru_cache(maxsize=None)
def port_of(path):
    """Slice or crossbar port scope that a path lies in, None outside every port."""
    for parent, name in SCOPES:
        depth = len(parent) + 1
        if path and len(path) >= depth and path[:depth - 1] == parent and name.fullmatch(path[depth - 1]):
            return path[:depth]
    return None


def inline(modules, top):
    """Cells and named nets of the top module, with every instance that holds a port scope
    replaced by its contents. Other instances stay whole."""
    parents = {scope[:end] for scope in PORTS for end in range(1, len(scope))}
    cells, nets = [], []
    fresh = [1 + max(bit_ids(modules[top]), default=0)]

    def walk(module, prefix, bit_of):
        for name, cell in module["cells"].items():
            path = prefix + path_of(name, cell.get("attributes", {}))
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"RTL cell {dotted(path)} has no port directions")
            connections = {port: [bit_of(bit) for bit in bits] for port, bits in cell["connections"].items()}
            if path in parents and cell["type"] in modules:
                walk(modules[cell["type"]], path, boundary(modules[cell["type"]], connections))
            else:
                cells.append((path, cell["type"], directions, connections))
        for name, net in module["netnames"].items():
            if not name.startswith("$"):
                nets.append((prefix + path_of(name, net.get("attributes", {})), [bit_of(bit) for bit in net["bits"]]))

    def boundary(module, connections):
        outer = {}
        for port, info in module["ports"].items():
            for bit, parent in zip(info["bits"], connections.get(port, [])):
                if isinstance(bit, int):
                    outer[bit] = parent
        base = fresh[0]
        fresh[0] += 1 + max(bit_ids(module), default=0)
        return lambda bit: outer.get(bit, base + bit) if isinstance(bit, int) else bit

    walk(modules[top], (), lambda bit: bit)
    return cells, nets


def bit_ids(module):
    for item in list(module["cells"].values()) + list(module["netnames"].values()):
        for bits in (item["connections"].values() if "connections" in item else [item["bits"]]):
            yield from (bit for bit in bits if isinstance(bit, int))


class Wiring:
    """The RTL top level with the crossbar's own logic inlined: which instances and port
    scopes each of its nets reaches through logic outside the kept instances."""

    def __init__(self, modules, top):
        cells, nets = inline(modules, top)

        # Buffers and plain assignments join two names into one net.
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for path, kind, directions, connections in cells:
            if kind in ALIAS:
                for a, y in zip(connections["A"], connections["Y"]):
                    root = find(y) if isinstance(y, int) else y
                    if isinstance(root, int):
                        parent[root] = find(a) if isinstance(a, int) else a
        canonical = lambda bits: [find(bit) if isinstance(bit, int) else bit for bit in bits]

        self.instances = {}
        self.name_bits = {}
        self.input_ports = set()
        self.output_ports = set()
        self.rtl_ports = defaultdict(set)
        self.scopes = defaultdict(set)
        consumers = defaultdict(list)
        for path, kind, directions, connections in cells:
            if kind in ALIAS:
                continue
            connections = {port: canonical(bits) for port, bits in connections.items()}
            cell = (path, kind, directions, connections)
            if not kind.startswith("$"):
                self.instances[path] = cell
                for port, bits in connections.items():
                    self.name_bits[path + (port,)] = bits
                    ports = self.input_ports if directions.get(port) == "input" else self.output_ports
                    ports.add(path + (port,))
            for port, bits in connections.items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            consumers[bit].append(cell)
        named_in = defaultdict(set)
        for path, bits in nets:
            self.name_bits[path] = canonical(bits)
            for bit in self.name_bits[path]:
                if isinstance(bit, int):
                    named_in[bit].add(port_of(path))
                    if port_of(path):
                        self.scopes[bit].add(port_of(path))
        # A net named only inside one port scope is that port's own logic.
        self.home = {bit: next(iter(scopes)) for bit, scopes in named_in.items()
                     if len(scopes) == 1 and None not in scopes}
        # Input ports name only the load side of a net, so they give it no port.
        for path, bits in self.name_bits.items():
            scope = port_of(path)
            if scope and path not in self.input_ports:
                for bit in bits:
                    if isinstance(bit, int):
                        self.rtl_ports[bit].add(scope)
        self.consumers = consumers
        self.memo = {}
        self.ports = sorted({port_of(path) for path in self.instances} - {None})
        if not self.ports:
            raise CheckError("the RTL has no instance under " + " or ".join(f"{dotted(scope)}[i]" for scope in PORTS))

    def reach(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        found, seen, todo = set(), {bit}, [bit]
        while todo:
            current = todo.pop()
            found |= self.scopes.get(current, set())
            for path, kind, directions, connections in self.consumers.get(current, []):
                if not kind.startswith("$"):
                    found.add(path)
                    continue
                for port, bits in connections.items():
                    if directions.get(port) != "output":
                        continue
                    for out in bits:
                        if not isinstance(out, int) or out in seen:
                            continue
                        if STATE.match(kind):
                            found |= self.scopes.get(out, set())
                        else:
                            seen.add(out)
                            todo.append(out)
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def kept_modules(self, scope="all"):
        """Module of every instance inside a port scope, to be synthesized on its own."""
        return sorted({kind for path, (_, kind, _, _) in self.instances.items()
                       if port_of(path) and (scope == "all" or port_of(path)[0].startswith("slices["))})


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
    rtl_nets = defaultdict(dict)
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
                rtl_nets[bit].setdefault(rtl_bits[index], name if width == 1 else f"{name}[{index}]")
    missing = [dotted(path) for path in wiring.instances if port_of(path) and path not in mapped]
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
    # Logic of a port scope outside its instances counts as a unit of its own.
    instances = sorted(list(wiring.instances) + wiring.ports, key=len, reverse=True)

    def unit_of(path):
        return next((instance for instance in instances if path[:len(instance)] == instance), None)

    unit = {}
    merged = {}
    traced = defaultdict(int)
    for name in netlist["cells"]:
        # Two RTL nets of different ports on one netlist bit are one register or gate for both.
        for bit in outputs[name]:
            nets = [(wiring.rtl_ports[rtl_bit], net) for rtl_bit, net in rtl_nets[bit].items()
                    if wiring.rtl_ports[rtl_bit]]
            if any(not (first & second) for first, _ in nets for second, _ in nets):
                merged[name] = sorted({f"{', '.join(map(dotted, sorted(ports)))} ({net})" for ports, net in nets})
                break
    for name, cell in netlist["cells"].items():
        if name in merged:
            continue
        hdlname = cell.get("attributes", {}).get("hdlname")
        if hdlname:
            unit[name] = unit_of(tuple(hdlname.split(" ")))
            traced["hierarchy"] += 1
            continue
        names = [path for bit in outputs[name] for path, *_ in aliases.get(bit, [])]
        reached = set().union(*(allowed.get(bit, ()) for bit in outputs[name]))
        driven = {unit_of(path) for path in names if path in wiring.output_ports}
        homes = {wiring.home[rtl_bit] for bit in outputs[name] for rtl_bit in rtl_nets[bit]
                 if rtl_bit in wiring.home}
        named = {unit_of(path) for path in names if path not in wiring.input_ports}
        owners = driven or homes or (named - reached - {None})
        if len({port_of(path) for path in owners}) > 1:
            merged[name] = sorted(dotted(path) for path in owners)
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
    ports = {port_of(path) for path in unit.values() if path} - {None}
    empty = [dotted(port) for port in wiring.ports if port not in ports]
    if empty:
        raise CheckError(f"no cell of the netlist belongs to {', '.join(empty)}")

    # UNNAMED NETS OF SHARED LOGIC
    # Logic outside every port that flattening left without an RTL name may reach only the
    # ports that every one of its inputs reaches.
    inputs = defaultdict(list)
    for name, cell in netlist["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                inputs[name] += [bit for bit in bits if isinstance(bit, int)]
    driver = {bit: name for name, bits in outputs.items() for bit in bits}

    def inherited(bit, seen):
        if allowed.get(bit) or bit not in driver or bit in seen:
            return allowed.get(bit, frozenset())
        source = driver[bit]
        if source in merged or (source not in shared and unit.get(source)) or not inputs[source]:
            return frozenset()
        seen.add(bit)
        return frozenset.intersection(*(inherited(other, seen) for other in inputs[source]))

    for source in shared:
        for bit in outputs[source]:
            allowed[bit] = inherited(bit, set())

    # LOADS IN ANOTHER PORT
    faults = []
    for source, bits in outputs.items():
        if source in merged:
            named = fallback(source, instances)
            home = port_of(named) if named else None
        elif source in shared or not unit[source]:
            home = None
        else:
            home = port_of(unit[source])
        for bit in bits:
            sinks = [(load, unit.get(load)) for load in loads.get(bit, []) if unit.get(load)]
            sinks = [(load, path) for load, path in sinks if port_of(path) is not None]
            if home is None and len({port_of(path) for _, path in sinks}) < 2:
                continue
            for load, path in sorted(sinks):
                # A net read by a port's generate logic reaches every cell of that port,
                # because flattening names the port's cells after any of its nets.
                reached = allowed.get(bit, ())
                if port_of(path) != home and path not in reached and port_of(path) not in reached:
                    faults.append((source, load, net_name(aliases.get(bit), bit)))
    return traced, sorted(ports), sum(1 for bit in allowed if allowed[bit]), merged, faults


def fallback(name, instances):
    """Instance or port that a cell's own name starts with, None for the top level, False
    for no name."""
    if name.startswith("$"):
        return False
    return next((path for path in instances if name.startswith(dotted(path) + ".")), None)


def net_name(names, bit):
    if not names:
        return f"bit {bit}"
    _, name, index, width = min(names, key=lambda item: len(item[1]))
    return name if width == 1 else f"{name}[{index}]"


def port_list(ports):
    indices = defaultdict(list)
    for port in ports:
        indices[dotted(port[:-1] + (port[-1].split("[")[0],))].append(port[-1].split("[")[1].rstrip("]"))
    return ", ".join(f"{scope}[{','.join(numbers)}]" for scope, numbers in indices.items())


def main():
    parser = argparse.ArgumentParser(description="Logic shared between slices or crossbar ports in a flattened netlist")
    parser.add_argument("netlist", nargs="?", help="flattened yosys JSON netlist")
    parser.add_argument("--top", default="npb_top")
    parser.add_argument("--root", type=Path, default=REPO, help="checkout the netlist was synthesized from")
    parser.add_argument("--sources", nargs="+", help="RTL files, instead of the checkout's file list")
    parser.add_argument("--kept-modules", nargs="?", const="all", choices=("all", "slices"),
                        help="print the modules of every port (all) or of the slices only, one a line, and stop")
    args = parser.parse_args()
    if not args.netlist and not args.kept_modules:
        parser.error("a netlist or --kept-modules is needed")

    try:
        root = args.root.resolve()
        sources = args.sources or sources_of(root)
        wiring = Wiring(elaborate(root, sources, args.top), args.top)
        if args.kept_modules:
            print("\n".join(wiring.kept_modules(args.kept_modules)))
            return 0
        netlist = load_netlist(args.netlist, args.top)
        traced, ports, wired, merged, faults = check(netlist, wiring)
    except CheckError as error:
        print(f"slices: FAIL, {error}", file=sys.stderr if args.kept_modules else sys.stdout)
        return 1

    print(f"slices: {len(netlist['cells'])} cells in {port_list(ports)}, "
          f"{wired} netlist bits on RTL nets between instances")
    print("slices: cells traced by " + ", ".join(f"{how} {count}" for how, count in traced.items()))
    if merged:
        print(f"slices: FAIL, {len(merged)} cells carry the RTL names of more than one slice or crossbar port")
        for name, units in sorted(merged.items())[:SHOWN]:
            print(f"  {name}: {', '.join(units)}")
        if len(merged) > SHOWN:
            print(f"  ... {len(merged) - SHOWN} more")
    if faults:
        sources = {source for source, _, _ in faults}
        print(f"slices: FAIL, {len(sources)} cells drive {len(faults)} loads in another slice or crossbar "
              "port outside the RTL's wiring between them")
        for source, sink, net in faults[:SHOWN]:
            print(f"  {source} -> {sink} on {net}")
        if len(faults) > SHOWN:
            print(f"  ... {len(faults) - SHOWN} more")
    if merged or faults:
        return 1
    print("slices: no cell drives another slice or crossbar port except through the RTL's wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
