"""Stranded-cell hook end to end: a flop of a shift chain moved far away is brought back."""

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "stranded"
HOOK = ROOT / "flow" / "stranded_cells.py"

MOVED = re.compile(r"^stranded_cells: moved TRELLIS_FF (\S+) from \((\d+), (\d+)\) to \((\d+), (\d+)\), (\d+) tiles from its nearest", re.M)
STRANDED = re.compile(r"^strand: moved (\S+) from \((\d+), (\d+)\) to \((\d+), (\d+)\)$", re.M)
SUMMARY = re.compile(r"^stranded_cells: (\d+) far, (\d+) stranded, (\d+) moved$", re.M)


def place_and_route(tmp_path, *hooks):
    netlist = tmp_path / "chain.json"
    if not netlist.exists():
        subprocess.run(["yosys", "-q", "-p", "read_verilog -sv %s; synth_ecp5 -nowidelut -top chain -json %s"
                        % (CASE / "chain.sv", netlist)], check=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
               "--json", str(netlist), "--freq", "200", "--seed", "1"]
    for hook in hooks:
        command += ["--pre-route", str(hook)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout + result.stderr


def test_stranded_flop_is_moved_back(tmp_path):
    output = place_and_route(tmp_path, CASE / "strand.py", HOOK)
    planted = STRANDED.findall(output)
    moved = MOVED.findall(output)
    assert len(planted) == 1 and len(moved) == 1, output[-3000:]
    name, _, _, far_x, far_y = planted[0]
    moved_name, from_x, from_y, to_x, to_y, distance = moved[0]
    assert moved_name == name
    assert (from_x, from_y) == (far_x, far_y)
    back = abs(int(to_x) - int(planted[0][1])) + abs(int(to_y) - int(planted[0][2]))
    assert int(distance) >= 20 and back <= 4, output[-3000:]
    assert SUMMARY.findall(output) == [("1", "1", "1")]


def test_compact_placement_is_left_alone(tmp_path):
    output = place_and_route(tmp_path, HOOK)
    assert SUMMARY.findall(output) == [("0", "0", "0")], output[-3000:]
    assert not MOVED.findall(output)
