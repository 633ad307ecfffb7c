"""synth_check passes a netlist with every unit and fails one with a unit pruned."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import synth_check  # noqa: E402


def netlist(path, skip=None):
    cells = {}
    for direction in range(synth_check.DIRECTIONS):
        for unit, minimum in synth_check.MINIMUM_CELLS.items():
            if (direction, unit) == skip:
                continue
            for index in range(minimum):
                name = f"gen_direction[{direction}].{unit}.cell{index}"
                cells[name] = {"attributes": {"hdlname": name.replace(".", " ")}}
    for unit, minimum in synth_check.SHARED_MINIMUM_CELLS.items():
        if unit == skip:
            continue
        for index in range(minimum):
            name = f"{unit}.cell{index}"
            cells[name] = {"attributes": {"hdlname": name.replace(".", " ")}}
    path.write_text(json.dumps({"modules": {"monitor_top": {"cells": cells}}}))
    return path


def run(path):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "synth_check.py"), str(path)],
                          capture_output=True, text=True)


def test_complete_netlist_passes(tmp_path):
    assert run(netlist(tmp_path / "full.json")).returncode == 0


def test_pruned_unit_fails(tmp_path):
    result = run(netlist(tmp_path / "pruned.json", skip=(2, "u_slice.u_rs")))
    assert result.returncode != 0
    assert "direction 2 u_slice.u_rs" in result.stdout


def test_pruned_shared_unit_fails(tmp_path):
    result = run(netlist(tmp_path / "pruned.json", skip="u_event_log"))
    assert result.returncode != 0
    assert "u_event_log has 0 cells" in result.stdout


def test_missing_top_fails(tmp_path):
    path = tmp_path / "empty.json"
    path.write_text(json.dumps({"modules": {}}))
    assert run(path).returncode != 0
