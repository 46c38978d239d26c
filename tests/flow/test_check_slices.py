import copy
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CHECKER = REPO / "scripts" / "check_slices.py"
DESIGN = "tests/cases/slices/slices_xbar.sv tests/cases/slices/slices_top.sv"
TOP = "slices_top"

# Same steps as flow/synth.sh, on the four-slice test design with its crossbar
READ = f"read_slang --top {TOP} --keep-hierarchy {DESIGN}; hierarchy -top {TOP}; "
MAPPED = ("synth_ecp5 -top slices_top; setattr -mod -unset keep_hierarchy *; flatten; "
          "delete t:$scopeinfo; clean; write_json {out}")
FLAT = f"read_slang --top {TOP} {DESIGN}; synth_ecp5 -top {TOP}; write_json {{out}}"


def kept_modules():
    result = subprocess.run([sys.executable, str(CHECKER), "--kept-modules", "--top", TOP, "--sources",
                             *DESIGN.split()], cwd=REPO, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.split()


def keeping(modules):
    return READ + f"setattr -mod -set keep_hierarchy 1 {' '.join(modules)}; " + MAPPED


def synthesize(path, script):
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", script.format(out=path)], cwd=REPO, env=env, check=True,
                   capture_output=True, timeout=120)
    return json.loads(path.read_text())


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(CHECKER), str(path), "--top", TOP, "--sources", *DESIGN.split()],
                            cwd=REPO, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def kept_netlist(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("kept") / "kept.json", keeping(kept_modules()))


@pytest.fixture(scope="module")
def slices_kept_netlist(tmp_path_factory):
    # The flow before the crossbar's ports were kept
    return synthesize(tmp_path_factory.mktemp("slices") / "slices.json", keeping(["slice_unit$*"]))


@pytest.fixture(scope="module")
def flat_netlist(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("flat") / "flat.json", FLAT)


@pytest.fixture
def kept(kept_netlist):
    return copy.deepcopy(kept_netlist)


@pytest.fixture
def flat(flat_netlist):
    return copy.deepcopy(flat_netlist)


def module(design):
    return design["modules"][TOP]


def register(design, prefix):
    return next(name for name, cell in module(design)["cells"].items()
                if name.startswith(prefix) and cell["type"] == "TRELLIS_FF")


def merge(design, kept, dropped):
    """What opt_merge does: the dropped register's output becomes the kept one's."""
    cells = module(design)["cells"]
    old, new = cells[dropped]["connections"]["Q"][0], cells[kept]["connections"]["Q"][0]
    del cells[dropped]
    for item in list(cells.values()):
        for port, bits in item["connections"].items():
            item["connections"][port] = [new if bit == old else bit for bit in bits]
    for net in module(design)["netnames"].values():
        net["bits"] = [new if bit == old else bit for bit in net["bits"]]


def test_kept_modules_come_from_the_ports():
    modules = kept_modules()
    for port in range(4):
        assert f"slice_unit$slices_top.slices[{port}].unit" in modules
        assert f"xbar_source$slices_top.xbar.g_source[{port}].source" in modules
        assert f"xbar_sink$slices_top.xbar.g_sink[{port}].sink" in modules
    assert not any(name.startswith("xbar_sched") for name in modules), modules


def test_kept_hierarchy_passes(tmp_path, kept):
    code, out = run(tmp_path, kept)
    assert code == 0, out
    assert "no cell drives another slice or crossbar port" in out

    # The scheduler's grant register feeds every source by RTL wiring, so the pass above
    # covers a net between ports.
    cells = module(kept)["cells"]
    grant = cells[register(kept, "xbar.sched.")]["connections"]["Q"][0]
    loads = {name.split(".source.")[0] for name, cell in cells.items()
             if grant in sum(cell["connections"].values(), []) and ".source." in name}
    assert len(loads) > 1, loads


def test_crossbar_flattened_merges_and_fails(tmp_path, slices_kept_netlist):
    code, out = run(tmp_path, copy.deepcopy(slices_kept_netlist))
    assert code == 1, out
    assert "more than one slice or crossbar port" in out
    assert "source.grant_q" in out and "xbar.g_source[0].source, xbar.g_source[1].source" in out
    assert "sink.enable_q" in out and "xbar.g_sink[0].sink, xbar.g_sink[1].sink" in out
    assert "slices[" not in out.split("FAIL", 1)[1], out


def test_register_merged_between_sources_fails(tmp_path, kept):
    merge(kept, register(kept, "xbar.g_source[0].source.grant_q"), register(kept, "xbar.g_source[2].source.grant_q"))
    code, out = run(tmp_path, kept)
    assert code == 1, out
    assert "xbar.g_source[0].source.grant_q" in out and "-> xbar.g_source[2].source." in out


def test_port_register_merged_between_sinks_fails(tmp_path, kept):
    merge(kept, register(kept, "xbar.g_sink[3].grant_seen"), register(kept, "xbar.g_sink[1].grant_seen"))
    code, out = run(tmp_path, kept)
    assert code == 1, out
    assert "xbar.g_sink[1] (xbar.g_sink[1].grant_seen), xbar.g_sink[3] (xbar.g_sink[3].grant_seen)" in out


def test_flat_synthesis_merges_and_fails(tmp_path, flat):
    code, out = run(tmp_path, flat)
    assert code == 1, out
    assert "drive" in out and "unit.shared_q" in out


def test_load_moved_to_another_slice_fails(tmp_path, kept):
    cells = module(kept)["cells"]
    source = next(cell for name, cell in cells.items()
                  if name.startswith("slices[0].unit.") and cell["type"] == "TRELLIS_FF")
    sink = next(cell for name, cell in cells.items()
                if name.startswith("slices[2].unit.") and cell["type"] == "LUT4")
    port = next(port for port, bits in sink["connections"].items()
                if sink["port_directions"][port] == "input" and isinstance(bits[0], int))
    sink["connections"][port] = source["connections"]["Q"]
    code, out = run(tmp_path, kept)
    assert code == 1, out
    assert "slices[0].unit." in out and "-> slices[2].unit." in out


def test_broadcast_from_pipe_is_allowed_but_not_from_unit(tmp_path, kept):
    # The pipe of slice 0 feeds every unit by RTL wiring, so the same move from it passes.
    cells = module(kept)["cells"]
    source = next(cell for name, cell in cells.items()
                  if name.startswith("slices[0].source_copy.pipe.") and cell["type"] == "TRELLIS_FF")
    sink = next(cell for name, cell in cells.items()
                if name.startswith("slices[2].unit.shared_q") and cell["type"] == "TRELLIS_FF")
    sink["connections"]["DI"] = source["connections"]["Q"]
    code, out = run(tmp_path, kept)
    assert code == 0, out


def test_empty_netlist_fails(tmp_path, kept):
    module(kept)["cells"] = {}
    code, out = run(tmp_path, kept)
    assert code == 1 and "empty" in out, out


def test_netlist_without_hdlname_fails(tmp_path, kept):
    for item in list(module(kept)["netnames"].values()) + list(module(kept)["cells"].values()):
        item.get("attributes", {}).pop("hdlname", None)
    code, out = run(tmp_path, kept)
    assert code == 1 and "hdlname" in out, out


def test_unnamed_cell_fails(tmp_path, kept):
    cells = module(kept)["cells"]
    name, cell = next((name, cell) for name, cell in cells.items() if cell["type"] == "LUT4")
    cell.get("attributes", {}).pop("hdlname", None)
    cell["connections"]["Z"] = [10 ** 6]
    cells["$abc$1234$lut"] = cells.pop(name)
    code, out = run(tmp_path, kept)
    assert code == 1 and "not traced" in out, out


def test_cell_without_ports_fails(tmp_path, kept):
    cell = next(cell for cell in module(kept)["cells"].values() if cell["type"] == "LUT4")
    del cell["port_directions"]
    code, out = run(tmp_path, kept)
    assert code == 1 and "no ports" in out, out


def test_port_without_direction_fails(tmp_path, kept):
    cell = next(cell for cell in module(kept)["cells"].values() if cell["type"] == "TRELLIS_FF")
    del cell["port_directions"]["DI"]
    code, out = run(tmp_path, kept)
    assert code == 1 and "no direction" in out, out


def test_missing_top_fails(tmp_path, kept):
    kept["modules"] = {"other": module(kept)}
    code, out = run(tmp_path, kept)
    assert code == 1 and "no module" in out, out


# Crossbar flattened, its registers read by the generate logic of both sinks
SHARED = "tests/cases/slices/slices_shared.sv"


@pytest.fixture(scope="module")
def shared_netlist(tmp_path_factory):
    script = (f"read_slang --top shared_top --keep-hierarchy {SHARED}; hierarchy -top shared_top; "
              + MAPPED.replace("slices_top", "shared_top"))
    return synthesize(tmp_path_factory.mktemp("shared") / "shared.json", script)


def run_shared(tmp_path, design):
    path = tmp_path / "shared.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(CHECKER), str(path), "--top", "shared_top", "--sources", SHARED],
                            cwd=REPO, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_register_read_by_two_ports_generate_logic_passes(tmp_path, shared_netlist):
    code, out = run_shared(tmp_path, copy.deepcopy(shared_netlist))
    assert code == 0, out
    assert "xbar.g_sink[0,1]" in out

    # dest_1 reaches both sinks' clear logic, so the pass above covers it
    cells = shared_netlist["modules"]["shared_top"]["cells"]
    dest = next(cell["connections"]["Q"][0] for name, cell in cells.items()
                if name.startswith("xbar.dest_1") and cell["type"] == "TRELLIS_FF")
    readers = [name for name, cell in cells.items() if cell["type"] == "LUT4"
               and dest in sum(cell["connections"].values(), [])]
    assert len(readers) > 1, readers


def test_port_register_feeding_another_ports_logic_fails(tmp_path, shared_netlist):
    design = copy.deepcopy(shared_netlist)
    cells = design["modules"]["shared_top"]["cells"]

    def reset_copy(port):
        return next(cell["connections"]["Q"][0] for name, cell in cells.items()
                    if name.startswith(f"xbar.g_sink[{port}].reset_copy") and cell["type"] == "TRELLIS_FF")

    # Sink 1's clear logic moved onto sink 0's reset copy, its own names left in place
    own, other = reset_copy(1), reset_copy(0)
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                cell["connections"][port] = [other if bit == own else bit for bit in bits]
    code, out = run_shared(tmp_path, design)
    assert code == 1, out
    assert "xbar.g_sink[0].reset_copy" in out and "on xbar.sink_rst[0]" in out
