"""Setup path report on small hand-made routed designs: figures, order, crossings, and inputs it must refuse."""

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import test_hold_check  # noqa: E402

TOOL = ROOT / "tools" / "timing_paths.py"
BUFFER = """  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\${name})
    )
"""


def sdf_text(flops, luts, clocks=("clk",)):
    # The hold check's cells, with a setup time of 150 ps and no hold time on the flops
    text = test_hold_check.sdf_text(flops, luts, hold=0).replace("(0:0:0) (0:0:0))", "(90:120:150) (0:0:0))")
    return text[:-2] + "".join(BUFFER.format(name=name) for name in clocks) + ")\n"


def route(name, driver, sink, low, high):
    return {"name": name, "driver": [driver, "Q" if driver.startswith("launch") else "F"], "source": name,
            "users": [[sink, "A" if sink.startswith("gate") else "M", low, high, name + "_sink", None]]}


def design():
    # Two launch flops and two capture flops on one promoted global. The slow endpoint goes through
    # two LUTs, the fast one takes a single route.
    tree, users = test_hold_check.clock_tree([("launch", 40, 34), ("launch_other", 41, 34), ("capture", 42, 34),
                              ("capture_near", 43, 34)])
    nets = [{"name": "$glbnet$clk", "driver": ["$gbuf$clk", "CLKO"], "source": "X0/Y0/G_CLKO_TDCC2",
             "users": users},
            route("stage", "launch", "gate_first", 300, 380),
            route("between", "gate_first", "gate_second", 200, 250),
            route("gated", "gate_second", "capture", 100, 120),
            route("direct", "launch_other", "capture_near", 500, 600)]
    cells = {name: {"type": "TRELLIS_FF"} for name in ("launch", "launch_other", "capture", "capture_near")}
    cells.update({"gate_first": {"type": "TRELLIS_COMB"}, "gate_second": {"type": "TRELLIS_COMB"},
                  "$gbuf$clk": {"type": "DCCA"}})
    arcs = {"format": "hold-arcs 1", "delay_unit_ns": 0.001, "cells": cells, "nets": nets,
            "clock_trees": {"$glbnet$clk": tree}}
    sdf = sdf_text(["launch", "launch_other", "capture", "capture_near"], ["gate_first", "gate_second"])
    return arcs, sdf


def nextpnr_report(total=1.813, endpoint=("capture", "M"), constraint=100.0):
    # One critical path whose segments add up to the given total, as nextpnr writes them
    return {"fmax": {"$glbnet$clk": {"achieved": 1000.0 / total, "constraint": constraint}},
            "critical_paths": [{"from": "posedge $glbnet$clk", "to": "posedge $glbnet$clk",
                                "path": [{"type": "clk-to-q", "delay": total - 0.15,
                                          "from": {"cell": "launch", "port": "Q"},
                                          "to": {"cell": "launch", "port": "Q"}},
                                         {"type": "setup", "delay": 0.15,
                                          "from": {"cell": endpoint[0], "port": endpoint[1]},
                                          "to": {"cell": endpoint[0], "port": endpoint[1]}}]}]}


def run(tmp_path, arcs, sdf, report, *extra):
    files = {"arcs.json": arcs, "design.sdf": sdf, "report.json": report}
    for name, content in files.items():
        (tmp_path / name).write_text(content if isinstance(content, str) else json.dumps(content))
    return subprocess.run([sys.executable, str(TOOL), *(str(tmp_path / name) for name in files),
                           "--json", str(tmp_path / "paths.json"), *extra], capture_output=True, text=True)


def test_worst_paths_in_order(tmp_path):
    arcs, sdf = design()
    result = run(tmp_path, arcs, sdf, nextpnr_report())
    assert result.returncode == 0, result.stderr
    # Clock to Q 395, routes 380 + 250 + 120, two LUTs 259 each, setup 150, no clock delay on a global:
    # 1813 against the 10 ns period. The direct path is 395 + 600 + 150.
    assert "setup slack worst 8.187 ns on clock $glbnet$clk" in result.stdout
    paths = json.loads((tmp_path / "paths.json").read_text())["clocks"]["$glbnet$clk"]["paths"]
    assert [path["end"] for path in paths] == ["capture.M", "capture_near.M"]
    first, second = paths
    assert first["slack"] == pytest.approx(8.187)
    assert (first["levels"], first["routing"], first["logic"]) == (2, pytest.approx(0.75), pytest.approx(1.063))
    assert first["start"] == "launch.Q"
    assert first["cells"] == ["launch", "gate_first", "gate_second", "capture"]
    assert second["slack"] == pytest.approx(8.855)
    assert second["levels"] == 0
    assert "nextpnr agreement on $glbnet$clk: nextpnr 1.813 ns" in result.stdout


def test_path_count_limits_the_list(tmp_path):
    arcs, sdf = design()
    result = run(tmp_path, arcs, sdf, nextpnr_report(), "--paths", "1")
    assert result.returncode == 0, result.stderr
    paths = json.loads((tmp_path / "paths.json").read_text())["clocks"]["$glbnet$clk"]["paths"]
    assert [path["end"] for path in paths] == ["capture.M"]


def test_clock_tree_model_adds_skew(tmp_path):
    arcs, sdf = design()
    tree = arcs["clock_trees"]["$glbnet$clk"]
    tree["X40/Y2/launch_SLICE"][2] = 134
    result = run(tmp_path, arcs, sdf, nextpnr_report(), "--clock-tree")
    assert result.returncode == 0, result.stderr
    # Launch clock late 434, capture clock early 324, shared part down to the branch has no spread
    assert "setup slack worst 8.077 ns on clock $glbnet$clk" in result.stdout
    assert "nextpnr agreement" not in result.stdout


def test_negative_slack_fails(tmp_path):
    arcs, sdf = design()
    result = run(tmp_path, arcs, sdf, nextpnr_report(constraint=600.0))
    assert result.returncode == 1
    assert "setup slack worst -0.146 ns on clock $glbnet$clk" in result.stdout
    assert "negative setup slack on $glbnet$clk" in result.stderr


def crossing_design():
    # launch_other moves to a clock of its own, so its path to capture_near crosses
    arcs, sdf = design()
    other = copy.deepcopy(arcs["nets"][0])
    other["name"] = "$glbnet$other"
    other["driver"] = ["$gbuf$other", "CLKO"]
    other["users"] = [user for user in other["users"] if user[0] == "launch_other"]
    arcs["nets"][0]["users"] = [user for user in arcs["nets"][0]["users"] if user[0] != "launch_other"]
    arcs["nets"].append(other)
    arcs["clock_trees"]["$glbnet$other"] = copy.deepcopy(arcs["clock_trees"]["$glbnet$clk"])
    arcs["cells"]["$gbuf$other"] = {"type": "DCCA"}
    report = nextpnr_report()
    report["fmax"]["$glbnet$other"] = {"achieved": 200.0, "constraint": 125.0}
    sdf = sdf_text(["launch", "launch_other", "capture", "capture_near"], ["gate_first", "gate_second"],
                   ("clk", "other"))
    return arcs, sdf, report


def test_crossing_listed_apart(tmp_path):
    result = run(tmp_path, *crossing_design())
    assert result.returncode == 0, result.stderr
    output = json.loads((tmp_path / "paths.json").read_text())
    assert output["format"] == "timing-paths 2"
    assert [path["end"] for path in output["clocks"]["$glbnet$clk"]["paths"]] == ["capture.M"]
    assert output["crossings"] == [{"launch_clock": "$glbnet$other", "capture_clock": "$glbnet$clk", "endpoints": 1,
                                    "paths": [{"data": 0.995, "start": "launch_other.Q",
                                               "end": "capture_near.M"}]}]


def test_crossing_lists_every_endpoint(tmp_path):
    # launch_other also reaches capture through the two LUTs: clock to Q 395, route 100, LUTs 259 each,
    # routes 250 + 120. The text report shows one path, the JSON both.
    arcs, sdf, report = crossing_design()
    direct = next(net for net in arcs["nets"] if net["name"] == "direct")
    direct["users"].append(["gate_first", "A", 80, 100, "direct_gate", None])
    result = run(tmp_path, arcs, sdf, report, "--paths", "1")
    assert result.returncode == 0, result.stderr
    assert "$glbnet$other -> $glbnet$clk: 2 endpoints, the longest 1 shown" in result.stdout
    crossing = json.loads((tmp_path / "paths.json").read_text())["crossings"][0]
    assert crossing["endpoints"] == 2
    assert [(path["end"], path["data"]) for path in crossing["paths"]] == [("capture.M", 1.383),
                                                                           ("capture_near.M", 0.995)]


def test_disagreement_with_nextpnr_fails(tmp_path):
    arcs, sdf = design()
    result = run(tmp_path, arcs, sdf, nextpnr_report(total=1.9))
    assert result.returncode == 2
    assert "disagrees with nextpnr" in result.stderr
    result = run(tmp_path, arcs, sdf, nextpnr_report(total=1.145, endpoint=("capture_near", "M")))
    assert result.returncode == 2
    assert "nextpnr's is capture_near.M" in result.stderr


@pytest.mark.parametrize("damage", ["no fmax", "no period", "default target"])
def test_clock_without_period_fails(tmp_path, damage):
    arcs, sdf = design()
    report = nextpnr_report()
    if damage == "no fmax":
        del report["fmax"]
    elif damage == "no period":
        report["fmax"] = {"osc_clk": {"achieved": 90.0, "constraint": 25.0}}
    else:
        report["fmax"]["$glbnet$clk"]["constraint"] = 12.0
    result = run(tmp_path, arcs, sdf, report)
    assert result.returncode == 2, result.stdout
    assert result.stdout == ""


@pytest.mark.parametrize("damage", ["unknown check", "garbled check", "garbled path", "no timescale"])
def test_bad_sdf_fails(tmp_path, damage):
    arcs, sdf = design()
    if damage == "unknown check":
        sdf = sdf.replace("    (TIMINGCHECK\n", "    (TIMINGCHECK\n      (RECOVERY (posedge LSR) (posedge CLK) (1:1:1))\n",
                          1)
    elif damage == "garbled check":
        sdf = sdf.replace("(90:120:150) (0:0:0))", "(90:120:150))", 1)
    elif damage == "garbled path":
        sdf = sdf.replace("(IOPATH A F (141:200:259) (141:200:259))", "(IOPATH A F (141:200:259)", 1)
    else:
        sdf = sdf.replace("  (TIMESCALE 1ps)\n", "")
    result = run(tmp_path, arcs, sdf, nextpnr_report())
    assert result.returncode == 2, result.stdout
    assert result.stderr.startswith("timing_paths: SDF")


def test_bad_arcs_fail(tmp_path):
    arcs, sdf = design()
    del arcs["clock_trees"]
    result = run(tmp_path, arcs, sdf, nextpnr_report())
    assert result.returncode == 2
    assert "no 'clock_trees'" in result.stderr

    arcs, sdf = design()
    arcs["nets"][1]["users"][0][5] = "X41/Y2/H02E0101"
    result = run(tmp_path, arcs, sdf, nextpnr_report())
    assert result.returncode == 2
    assert "delay is unknown" in result.stderr

    arcs, sdf = design()
    result = run(tmp_path, arcs, sdf.replace("INSTANCE capture_near", "INSTANCE elsewhere"), nextpnr_report())
    assert result.returncode == 2
    assert "not in the SDF" in result.stderr


PAD = """  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE {name})
    )
"""


def pin_design():
    # A register path, an input pin through a LUT into a flop, and a flop out to two output pins
    tree, users = test_hold_check.clock_tree([("launch", 40, 34), ("capture", 42, 34), ("sampler", 44, 34)])
    net = {"name": "$glbnet$clk", "driver": ["$gbuf$clk", "CLKO"], "source": "X0/Y0/G_CLKO_TDCC2", "users": users}
    nets = [net,
            {"name": "stage", "driver": ["launch", "Q"], "source": "stage",
             "users": [["gate", "A", 300, 380, "stage_gate", None],
                       ["trigger_out$tr_io", "I", 500, 600, "stage_pad", None],
                       ["led$tr_io", "I", 400, 450, "stage_led", None]]},
            route("gated", "gate", "capture", 100, 120),
            {"name": "trigger_in$TRELLIS_IO_IN", "driver": ["trigger_in$tr_io", "O"], "source": "pin",
             "users": [["gate_pin", "A", 900, 1000, "pin_gate", None]]},
            {"name": "sampled", "driver": ["gate_pin", "F"], "source": "sampled",
             "users": [["sampler", "M", 200, 250, "sampled_sink", None]]}]
    cells = {name: {"type": "TRELLIS_FF"} for name in ("launch", "capture", "sampler")}
    cells.update({name: {"type": "TRELLIS_COMB"} for name in ("gate", "gate_pin")})
    cells.update({name: {"type": "TRELLIS_IO"} for name in ("trigger_in$tr_io", "trigger_out$tr_io", "led$tr_io")})
    cells["$gbuf$clk"] = {"type": "DCCA"}
    arcs = {"format": "hold-arcs 1", "delay_unit_ns": 0.001, "cells": cells, "nets": nets,
            "clock_trees": {"$glbnet$clk": tree}}
    sdf = sdf_text(["launch", "capture", "sampler"], ["gate", "gate_pin"])
    pads = "".join(PAD.format(name=name.replace("$", "\\$")) for name in ("trigger_in$tr_io", "trigger_out$tr_io",
                                                                           "led$tr_io"))
    return arcs, sdf[:-2] + pads + ")\n"


def pin_report(into=1.659, out_of=0.995):
    # nextpnr's path of each pin pair as one segment, beside the register path
    report = nextpnr_report(total=1.304)
    report["critical_paths"] += [
        {"from": "<async>", "to": "posedge $glbnet$clk",
         "path": [{"type": "routing", "delay": into, "from": {"cell": "trigger_in$tr_io", "port": "O"},
                   "to": {"cell": "sampler", "port": "M"}}]},
        {"from": "posedge $glbnet$clk", "to": "<async>",
         "path": [{"type": "routing", "delay": out_of, "from": {"cell": "launch", "port": "Q"},
                   "to": {"cell": "trigger_out$tr_io", "port": "I"}}]}]
    return report


def test_pin_paths_traced_to_named_endpoints(tmp_path):
    arcs, sdf = pin_design()
    result = run(tmp_path, arcs, sdf, pin_report(), "--paths", "1")
    assert result.returncode == 0, result.stderr
    crossings = json.loads((tmp_path / "paths.json").read_text())["crossings"]
    # Pin 1000 + LUT 259 + 250 into the sampler; clock to Q 395 + 600 and 395 + 450 to the pads. A
    # pair lists all its endpoints, whatever the path count.
    assert crossings == [
        {"launch_clock": "$glbnet$clk", "capture_clock": "<async>", "endpoints": 2,
         "paths": [{"data": 0.995, "start": "launch.Q", "end": "trigger_out$tr_io.I"},
                   {"data": 0.845, "start": "launch.Q", "end": "led$tr_io.I"}]},
        {"launch_clock": "<async>", "capture_clock": "$glbnet$clk", "endpoints": 1,
         "paths": [{"data": 1.509, "start": "trigger_in$tr_io.O", "end": "sampler.M"}]}]
    assert "nextpnr agreement on <async> -> $glbnet$clk: nextpnr 1.659 ns" in result.stdout
    assert "nextpnr agreement on $glbnet$clk -> <async>: nextpnr 0.995 ns" in result.stdout


def test_pin_paths_against_nextpnr(tmp_path):
    arcs, sdf = pin_design()
    result = run(tmp_path, arcs, sdf, pin_report(into=1.8))
    assert result.returncode == 2
    assert "pin pair <async> -> $glbnet$clk: longest path 1.659 ns, nextpnr 1.800 ns" in result.stderr

    report = pin_report()
    report["critical_paths"] = report["critical_paths"][:2]
    result = run(tmp_path, arcs, sdf, report)
    assert result.returncode == 2
    assert "pin pair $glbnet$clk -> <async>: nextpnr reports no path" in result.stderr


def test_untraced_unclocked_cell_fails(tmp_path):
    arcs, sdf = pin_design()
    arcs["cells"]["$gsr"] = {"type": "GSR"}
    result = run(tmp_path, arcs, sdf, pin_report())
    assert result.returncode == 2
    assert "$gsr (GSR) has unclocked ports that are not traced here" in result.stderr
