import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import size_check  # noqa: E402

LISTED = tomllib.loads((ROOT / "flow" / "size_baseline.toml").read_text())
CONFIG = {key: value for key, value in LISTED.items() if key != "listed_misses"}


def stat(module, cells):
    lines = ["", "3. Printing statistics.", "", f"=== {module} ===", "",
             "        +----------Local Count, excluding submodules.", "        | ",
             "      120 wires", "      900 wire bits", "       40 ports", "      300 port bits",
             f"     {sum(cells.values())} cells"]
    lines += [f"     {count:>4}   {name}" for name, count in cells.items()]
    return "\n".join(lines) + "\n"


def baseline_stats():
    return {module: {name: count for name, count in cells.items()}
            for module, cells in CONFIG["baseline"].items()}


def test_release_sizes_pass_and_their_limits():
    _, units, passed = size_check.judge(CONFIG, baseline_stats())
    assert passed
    assert [(name, base, limit) for name, base, _, limit, _ in units] == [
        ("oam", (833, 4), (916, 4)), ("trigger", (4554, 42), (5009, 46))]


def test_stat_lines_parsed_and_weighed():
    cells = size_check.parse_stat(stat("capture_unit", {"CCU2C": 168, "DP16KD": 8, "LUT4": 1537,
                                                        "TRELLIS_DPR16X4": 8, "TRELLIS_FF": 1947}), "capture_unit")
    assert size_check.positions(cells, CONFIG["weights"], "capture_unit") == 1537 + 2 * 168 + 6 * 8


def test_growth_past_the_limit_fails():
    # 84 positions more in the OAM unit, one over 916
    stats = baseline_stats()
    stats["oam_reassembly"] = dict(stats["oam_reassembly"], LUT4=243 + 84)
    _, units, passed = size_check.judge(CONFIG, stats)
    assert not passed and units[0][2] == (917, 4) and units[0][4] == "FAIL"


def test_charged_growth_counts_and_a_block_ram_fails():
    stats = baseline_stats()
    stats["core_registers"] = dict(stats["core_registers"], LUT4=2560 + 84)
    _, units, passed = size_check.judge(CONFIG, stats)
    assert not passed and units[0][2] == (917, 4)
    stats = baseline_stats()
    stats["slice_counters"] = dict(stats["slice_counters"], DP16KD=4)
    assert not size_check.judge(CONFIG, stats)[2]


def test_bad_inputs_fail():
    with pytest.raises(size_check.SizeError, match="unparsed statistics line"):
        size_check.parse_stat(stat("timebase", {"LUT4": 13}) + "   Estimated number of LCs: 90\n", "timebase")
    with pytest.raises(size_check.SizeError, match="no statistics section"):
        size_check.parse_stat(stat("timebase", {"LUT4": 13}), "event_log")
    with pytest.raises(size_check.SizeError, match="no weight for cell type MULT18X18D"):
        size_check.positions({"LUT4": 4, "MULT18X18D": 1}, CONFIG["weights"], "timebase")
    stats = baseline_stats()
    del stats["timebase"]
    with pytest.raises(size_check.SizeError, match="timebase: not synthesized"):
        size_check.judge(CONFIG, stats)


def grown_oam(extra):
    stats = baseline_stats()
    stats["oam_reassembly"] = dict(stats["oam_reassembly"], LUT4=stats["oam_reassembly"]["LUT4"] + extra)
    return stats


def test_listed_miss_taken_only_above_the_limit_and_at_its_figure():
    config = dict(CONFIG, listed_misses={"oam": {"positions": 1000, "block_rams": 4}})
    _, units, passed = size_check.judge(config, grown_oam(1000 - 833))
    assert passed and units[0][4] == "listed miss"

    _, units, passed = size_check.judge(config, grown_oam(1001 - 833))
    assert not passed and units[0][4].startswith("FAIL, above the listed")

    _, units, passed = size_check.judge(config, grown_oam(0))
    assert not passed and units[0][4] == "FAIL, listed miss now inside the limit"
