"""Pin paths end to end: a trigger pin placed and routed, traced and judged by the crossing check."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "pins"


def route_and_check(tmp_path, *defines):
    netlist = tmp_path / "pins.json"
    subprocess.run(["yosys", "-q", "-p", "read_verilog -sv %s %s; synth_ecp5 -nowidelut -top pins -json %s"
                    % (" ".join(defines), CASE / "pins.sv", netlist)], check=True)
    arcs, sdf, report = tmp_path / "arcs.json", tmp_path / "pins.sdf", tmp_path / "report.json"
    routed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
                             "--lpf", str(CASE / "pins.lpf"), "--post-route", str(ROOT / "flow" / "hold_arcs.py"),
                             "--sdf", str(sdf), "--report", str(report)],
                            capture_output=True, text=True, cwd=tmp_path, env=dict(os.environ, HOLD_ARCS=str(arcs)))
    assert routed.returncode == 0, routed.stderr[-3000:]
    paths = subprocess.run([sys.executable, str(ROOT / "tools" / "timing_paths.py"), str(arcs), str(sdf), str(report),
                            "--json", str(tmp_path / "paths.json")], capture_output=True, text=True)
    assert paths.returncode == 0, paths.stdout + paths.stderr
    crossings = subprocess.run([sys.executable, str(ROOT / "tools" / "crossing_check.py"), str(report)],
                               capture_output=True, text=True)
    return paths.stdout, crossings


@pytest.mark.parametrize("stray", [False, True])
def test_trigger_pin_through_its_synchronizer(tmp_path, stray):
    paths, crossings = route_and_check(tmp_path, *(["-DSTRAY"] if stray else []))
    # Both pin pairs agree with nextpnr's own paths
    assert "nextpnr agreement on <async> -> core_clk" in paths
    assert "nextpnr agreement on core_clk -> <async>" in paths
    assert "[pins] trigger output, LEDs, 1 endpoints, longest trigger_out$tr_io.I" in crossings.stdout
    if stray:
        assert crossings.returncode == 1
        assert ("<async> -> core_clk: u_capture.trigger_decision_TRELLIS_FF_Q.DI matches no synchronizer of the pair"
                in crossings.stdout)
    else:
        assert crossings.returncode == 0, crossings.stdout
        assert "[level] trigger_in synchronizer of the capture unit, 1 endpoints" in crossings.stdout
