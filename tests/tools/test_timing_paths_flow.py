"""Setup path report end to end on the two-flop hold case, against nextpnr's own critical path."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from test_hold_flow import ROOT, place_and_route  # noqa: E402

TOOL = ROOT / "tools" / "timing_paths.py"


def nextpnr_path(report):
    path = next(path for path in report["critical_paths"] if path["from"] == path["to"])
    return {segment["type"]: segment["delay"] for segment in path["path"]}, sum(
        segment["delay"] for segment in path["path"])


@pytest.mark.parametrize("name, options", [("fabric", ()),
                                           ("detour", ("--no-promote-globals", "--pre-route",
                                                       str(ROOT / "tests" / "cases" / "hold" / "detour.py")))])
def test_worst_path_agrees_with_nextpnr(tmp_path, name, options):
    # The case's clock stays on fabric routing, so nextpnr counts a clock skew segment
    report = tmp_path / "report.json"
    result, arcs, sdf = place_and_route(tmp_path, name, "--report", str(report), *options)
    assert report.exists(), result.stderr
    segments, total = nextpnr_path(json.loads(report.read_text()))
    assert "clk-skew" in segments

    output = tmp_path / "paths.json"
    run = subprocess.run([sys.executable, str(TOOL), str(arcs), str(sdf), str(report), "--json", str(output)],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "nextpnr agreement" in run.stdout
    worst = next(iter(json.loads(output.read_text())["clocks"].values()))["paths"][0]
    assert worst["end"] == "capture_TRELLIS_FF_Q.M"
    assert worst["skew"] == pytest.approx(segments["clk-skew"], abs=0.001)
    assert worst["period"] - worst["slack"] == pytest.approx(total, abs=0.002)
