"""Hold check end to end on a two-flop case, against nextpnr's own hold report."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "hold"
CHECKER = ROOT / "tools" / "hold_check.py"

# nextpnr's report line for the hold time, and the running total after it, which is the slack
HOLD_LINE = re.compile(r"^Info: +hold +(-?[0-9.]+) +(-?[0-9.]+) Source capture", re.M)
WORST = re.compile(r"^hold slack worst (-?[0-9.]+) ns on clock (\S+)$", re.M)


def place_and_route(tmp_path, name, *options):
    netlist = tmp_path / "pair.json"
    if not netlist.exists():
        subprocess.run(["yosys", "-q", "-p", "read_verilog -sv %s; synth_ecp5 -nowidelut -top pair -json %s"
                        % (CASE / "pair.sv", netlist)], check=True)
    arcs = tmp_path / ("%s.json" % name)
    sdf = tmp_path / ("%s.sdf" % name)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
               "--lpf", str(CASE / "pair.lpf"), "--pre-place", str(CASE / "place.py"), *options,
               "--post-route", str(ROOT / "flow" / "hold_arcs.py"), "--sdf", str(sdf)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path,
                            env=dict(os.environ, HOLD_ARCS=str(arcs)))
    return result, arcs, sdf


def check(arcs, sdf, *extra):
    result = subprocess.run([sys.executable, str(CHECKER), str(arcs), str(sdf), *extra],
                            capture_output=True, text=True)
    worst = WORST.findall(result.stdout)
    assert len(worst) == 1, result.stdout + result.stderr
    return result.returncode, float(worst[0][0])


def test_clean_design_gets_a_figure(tmp_path):
    result, arcs, sdf = place_and_route(tmp_path, "global")
    assert result.returncode == 0, result.stderr
    assert "Hold/min time violations" not in result.stdout + result.stderr
    status, slack = check(arcs, sdf)
    assert status == 0
    assert 0 < slack < 2


def test_late_capture_clock_agrees_with_nextpnr(tmp_path):
    result, arcs, sdf = place_and_route(tmp_path, "detour", "--no-promote-globals", "--pre-route",
                                        str(CASE / "detour.py"))
    log = result.stdout + result.stderr
    assert result.returncode != 0
    assert "1 Hold/min time violations" in log
    nextpnr_slack = float(HOLD_LINE.findall(log)[0][1])
    assert nextpnr_slack < 0

    status, slack = check(arcs, sdf, "--nextpnr-model")
    assert status == 1
    assert abs(slack - nextpnr_slack) <= 0.006

    # Early launch clock, fast routes and late capture clock make it worse than nextpnr's figure
    status, full = check(arcs, sdf)
    assert status == 1
    assert full < nextpnr_slack - 0.1
