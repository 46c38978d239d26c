import copy
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CHECKER = REPO / "scripts" / "check_slices.py"
DESIGN = "tests/cases/slices/slices_top.sv"
TOP = "slices_top"

# Same steps as flow/synth.sh, on the four-slice test design
KEPT = (f"read_slang --top {TOP} --keep-hierarchy {DESIGN}; hierarchy -top {TOP}; "
        "setattr -mod -set keep_hierarchy 1 slice_unit$*; synth_ecp5 -top slices_top; "
        "setattr -mod -unset keep_hierarchy *; flatten; delete t:$scopeinfo; clean; write_json {out}")
FLAT = f"read_slang --top {TOP} {DESIGN}; synth_ecp5 -top {TOP}; write_json {{out}}"


def synthesize(path, script):
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", script.format(out=path)], cwd=REPO, env=env, check=True,
                   capture_output=True, timeout=120)
    return json.loads(path.read_text())


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(CHECKER), str(path), "--top", TOP, "--sources", DESIGN],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def kept_netlist(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("kept") / "kept.json", KEPT)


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


def test_kept_hierarchy_passes(tmp_path, kept):
    code, out = run(tmp_path, kept)
    assert code == 0, out
    assert "no cell drives another slice" in out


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
