"""Hold check on small hand-made routed designs: figures, clock trees, and inputs it must refuse."""

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import hold_check  # noqa: E402

CHECKER = ROOT / "tools" / "hold_check.py"

FLOP = """  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) ({hold}:{hold}:{hold}))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) ({hold}:{hold}:{hold}))
    )
    )
"""
LUT = """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:200:259) (141:200:259))
      )
    )
    )
"""


def sdf_text(flops, luts=(), hold=231):
    cells = "".join(FLOP.format(name=name.replace("$", "\\$"), hold=hold) for name in flops)
    cells += "".join(LUT.format(name=name) for name in luts)
    return ('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "top")\n  (TIMESCALE 1ps)\n'
            '  (CELL\n    (CELLTYPE "top")\n    (INSTANCE )\n    )\n' + cells + ")\n")


def clock_tree(sinks):
    # A promoted global: the source, one quadrant clock, a column tap, a row branch, then per-tile aliases
    tree = {
        "X0/Y0/G_CLKO_TDCC2": None,
        "X0/Y0/G_VPFS0200": ["X0/Y0/G_CLKO_TDCC2", 50, 50],
        "X0/Y0/G_ULPCLK0": ["X0/Y0/G_VPFS0200", 50, 50],
        "X30/Y22/G_VPTX0000": ["X30/Y22/G_HPRX0000", 50, 50],
        "X31/Y2/R_HPBX0000": ["X31/Y2/G_VPTX0000", 50, 50],
    }
    users = []
    for cell, column, late in sinks:
        tree["X%d/Y2/G_HPBX0000" % column] = None
        tree["X%d/Y2/CLK0" % column] = ["X%d/Y2/G_HPBX0000" % column, 50, 50]
        tree["X%d/Y2/%s_SLICE" % (column, cell)] = ["X%d/Y2/CLK0" % column, 24, late]
        users.append([cell, "CLK", 0, 0, "X%d/Y2/%s_SLICE" % (column, cell), "X%d/Y2/G_HPBX0000" % column])
    return tree, users


def design(route=(300, 380), launch_late=34, capture_late=34, through_lut=False):
    tree, clock_users = clock_tree([("launch", 40, launch_late), ("capture", 42, capture_late)])
    nets = [{"name": "$glbnet$clk", "driver": ["$gbuf$clk", "CLKO"], "source": "X0/Y0/G_CLKO_TDCC2",
             "users": clock_users}]
    cells = {"launch": {"type": "TRELLIS_FF"}, "capture": {"type": "TRELLIS_FF"}, "$gbuf$clk": {"type": "DCCA"}}
    if through_lut:
        cells["gate"] = {"type": "TRELLIS_COMB"}
        nets.append({"name": "stage", "driver": ["launch", "Q"], "source": "a",
                     "users": [["gate", "A", route[0], route[1], "b", None]]})
        nets.append({"name": "gated", "driver": ["gate", "F"], "source": "c",
                     "users": [["capture", "M", 100, 120, "d", None]]})
    else:
        nets.append({"name": "stage", "driver": ["launch", "Q"], "source": "a",
                     "users": [["capture", "M", route[0], route[1], "b", None]]})
    return {"format": "hold-arcs 1", "delay_unit_ns": 0.001, "cells": cells, "nets": nets,
            "clock_trees": {"$glbnet$clk": tree}}


def run(tmp_path, arcs, sdf, *extra):
    arcs_path = tmp_path / "arcs.json"
    sdf_path = tmp_path / "design.sdf"
    arcs_path.write_text(json.dumps(arcs) if isinstance(arcs, dict) else arcs)
    sdf_path.write_text(sdf)
    return subprocess.run([sys.executable, str(CHECKER), str(arcs_path), str(sdf_path), *extra],
                          capture_output=True, text=True)


def full_sdf(luts=(), hold=231):
    text = sdf_text(["launch", "capture"], luts, hold)
    return text[:-2] + '  (CELL\n    (CELLTYPE "DCCA")\n    (INSTANCE \\$gbuf\\$clk)\n    )\n)\n'


def test_direct_path_figure(tmp_path):
    result = run(tmp_path, design(), full_sdf())
    assert result.returncode == 0, result.stderr
    # Early launch clock 324, clock to Q 329, route 300; late capture clock 334, hold 231.
    # The two sinks share the tree down to the branch, where min and max agree, so no credit.
    assert "hold slack worst 0.388 ns on clock $glbnet$clk" in result.stdout


def test_slow_capture_pin_lowers_slack(tmp_path):
    result = run(tmp_path, design(capture_late=134), full_sdf())
    assert result.returncode == 0, result.stderr
    assert "hold slack worst 0.288 ns" in result.stdout


def test_path_through_logic_adds_cell_delay(tmp_path):
    result = run(tmp_path, design(through_lut=True), full_sdf(luts=["gate"]))
    assert result.returncode == 0, result.stderr
    # 324 + 329 + 300 + 141 + 100 - 334 - 231
    assert "hold slack worst 0.629 ns" in result.stdout
    assert "gate.F" in result.stdout


def test_nextpnr_model_takes_slow_routes_and_no_global_delay(tmp_path):
    result = run(tmp_path, design(), full_sdf(), "--nextpnr-model")
    assert result.returncode == 0, result.stderr
    # 329 + 380 - 231, as nextpnr's own hold report adds it up
    assert "hold slack worst 0.478 ns" in result.stdout


def test_planted_hold_time_fails(tmp_path):
    result = run(tmp_path, design(), full_sdf(hold=1000))
    assert result.returncode == 1
    assert "negative hold slack on $glbnet$clk" in result.stderr
    assert "hold slack worst -0.381 ns" in result.stdout


def test_fabric_clock_skew_and_shared_credit(tmp_path):
    arcs = design()
    tree = {"src": None, "trunk": ["src", 1000, 1200], "left": ["trunk", 100, 120], "right": ["trunk", 900, 1000]}
    arcs["clock_trees"] = {"$glbnet$clk": tree}
    arcs["nets"][0]["source"] = "src"
    arcs["nets"][0]["users"] = [["launch", "CLK", 1320, 1320, "left", None],
                                ["capture", "CLK", 2200, 2200, "right", None]]
    result = run(tmp_path, arcs, full_sdf())
    # Launch early 1100, capture late 2200, shared trunk spread 200 given back:
    # 1100 + 329 + 300 - 2200 - 231 + 200
    assert result.returncode == 1
    assert "hold slack worst -0.502 ns" in result.stdout


def test_design_with_only_crossings_fails(tmp_path):
    arcs = design()
    other = copy.deepcopy(arcs["nets"][0])
    other["name"] = "$glbnet$other"
    other["users"] = [other["users"][1]]
    arcs["nets"][0]["users"] = [arcs["nets"][0]["users"][0]]
    arcs["nets"].append(other)
    arcs["clock_trees"]["$glbnet$other"] = copy.deepcopy(arcs["clock_trees"]["$glbnet$clk"])
    result = run(tmp_path, arcs, full_sdf())
    assert result.returncode == 2
    assert "no register-to-register path of one clock" in result.stderr


def test_untraceable_clock_wire_fails(tmp_path):
    arcs = design()
    del arcs["clock_trees"]["$glbnet$clk"]["X31/Y2/R_HPBX0000"]
    result = run(tmp_path, arcs, full_sdf())
    assert result.returncode == 2
    assert "cannot trace X40/Y2/G_HPBX0000" in result.stderr


def test_untraced_data_arc_fails(tmp_path):
    arcs = design()
    arcs["nets"][1]["users"][0][5] = "X41/Y2/H02E0101"
    result = run(tmp_path, arcs, full_sdf())
    assert result.returncode == 2
    assert "delay is unknown" in result.stderr


@pytest.mark.parametrize("damage", ["truncated", "no timescale", "garbled"])
def test_bad_sdf_fails(tmp_path, damage):
    text = full_sdf()
    if damage == "truncated":
        text = text[: text.index("(TIMESCALE")]
    elif damage == "no timescale":
        text = text.replace("  (TIMESCALE 1ps)\n", "")
    else:
        text = text.replace("(IOPATH CLK Q (329:362:395) (329:362:395))", "(IOPATH CLK Q (329:362:395)")
    result = run(tmp_path, design(), text)
    assert result.returncode == 2, result.stdout


def test_bad_arcs_fail(tmp_path):
    assert run(tmp_path, "{", full_sdf()).returncode == 2
    assert run(tmp_path, json.dumps({"format": "other"}), full_sdf()).returncode == 2
    missing = subprocess.run([sys.executable, str(CHECKER), str(tmp_path / "none.json"), str(tmp_path / "none.sdf")],
                             capture_output=True, text=True)
    assert missing.returncode == 2


def test_cell_missing_from_sdf_fails(tmp_path):
    result = run(tmp_path, design(), full_sdf().replace("INSTANCE capture", "INSTANCE elsewhere"))
    assert result.returncode == 2
    assert "not in the SDF" in result.stderr


def test_sdf_names_are_unescaped():
    cells = hold_check.parse_sdf(sdf_text(["gen_direction\\[0\\]\\.u_rx\\.bit"]).splitlines())
    assert "gen_direction[0].u_rx.bit" in cells
    flop = cells["gen_direction[0].u_rx.bit"]
    assert flop["iopath"][("CLK", "Q")][:2] == (329.0, 395.0)
    assert flop["hold"][("M", "CLK")] == ("posedge", 231.0, 231.0)


def test_unrouted_clock_net_fails(tmp_path):
    # nextpnr can leave a promoted global with no routing at all and still finish normally
    arcs = design()
    arcs["clock_trees"]["$glbnet$clk"] = {}
    for user in arcs["nets"][0]["users"]:
        user[5] = user[4]
    result = run(tmp_path, arcs, full_sdf())
    assert result.returncode == 2
    assert "clock nets not routed: $glbnet$clk" in result.stderr
