"""Listed misses of the top-level testbench: only the listed checks may fail, and a pass is refused."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import run_tb  # noqa: E402

LISTED = {"checks": ["readout_share_log"], "reason": "a bound that no traffic reaches"}
LOG = """tb_top d0 log records: pass (10 records)
tb_top readout_share_log: {share}
tb_top rgmii frames: {frames}
tb_top readout_share_log_full: 53 passed, {failed} failed
"""


def verdict(share="FAIL (96 checked, 1 wrong)", frames="pass (80 frames)", failed=1, ok=False):
    text = LOG.format(share=share, frames=frames, failed=failed)
    return run_tb.listed_verdict("readout_share_log_full", text, ok, failed, LISTED)


def test_listed_check_alone_is_the_listed_miss():
    note, ok = verdict()
    assert ok and "listed miss: readout_share_log" in note


def test_another_failure_fails():
    note, ok = verdict(frames="FAIL (1 malformed)", failed=2)
    assert not ok and "rgmii frames" in note


def test_failure_without_the_listed_check_fails():
    note, ok = verdict(share="pass (96 checked)", frames="FAIL (1 malformed)")
    assert not ok


def test_a_pass_fails():
    note, ok = verdict(share="pass (96 checked)", failed=0, ok=True)
    assert not ok and "now passes" in note


def test_every_listed_case_exists():
    for name in run_tb.listed_misses():
        assert (ROOT / "tests" / "cases" / f"{name}.toml").exists(), name
