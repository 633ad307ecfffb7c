"""Listed misses of the top-level testbench: only the listed checks may fail, and a pass is refused."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import run_tb  # noqa: E402

SHARE = {"checks": ["readout_share_log log rate"], "reason": "a bound that no traffic reaches"}
DESKEW = {"checks": ["d0 full stamp spacing"], "reason": "full stamps far apart"}

# Closing lines as the testbench prints them, with the failure lines of the host sequence
SHARE_LOG = """tb_top d0 log records: pass (10 records)
tb_top d0 full stamp spacing: pass (82 gaps, the longest 1987 core cycles, 0 above 2048 across an overflow record, 0 without one)
{details}tb_top readout_share_log: {sequence}
tb_top readout_share_log log rate: {rate}
tb_top rgmii frames: {frames}
tb_top readout_share_log_full: 53 passed, {failed} failed
"""

DESKEW_LOG = """tb_top d0: log: codeword entry of tx 812 never logged (at 1203.4 us)
tb_top d0 log records: {records}
tb_top d0 full stamp spacing: FAIL (540 gaps, the longest 136170 core cycles, 0 above 2048 across an overflow record, 1 without one)
tb_top deskew_jitter_full: 37 passed, {failed} failed
"""


def share_verdict(details="", sequence="pass (96 answers and values checked, 0 wrong)",
                  rate="FAIL (433.9 Mb/s, the full rate is 464.2)", frames="pass (80 frames)", failed=1, ok=False):
    text = SHARE_LOG.format(details=details, sequence=sequence, rate=rate, frames=frames, failed=failed)
    return run_tb.listed_verdict("readout_share_log_full", text, ok, failed, SHARE)


def test_listed_check_alone_is_the_listed_miss():
    note, ok = share_verdict()
    assert ok and "listed miss: readout_share_log log rate" in note


def test_capture_not_read_end_to_end_fails():
    note, ok = share_verdict(
        details="tb_top readout_share_log: capture read end to end: 0 passes over the 3360 words of the capture (at 1601.2 us)\n",
        sequence="FAIL (96 answers and values checked, 1 wrong)", failed=2)
    assert not ok and "failed readout_share_log, readout_share_log log rate" in note


def test_readout_below_its_share_fails():
    note, ok = share_verdict(details="tb_top readout_share_log: capture readout rate: 455.0 Mb/s (at 1601.2 us)\n",
                             sequence="FAIL (96 answers and values checked, 1 wrong)", failed=2)
    assert not ok and "but failed" in note


def test_another_failure_fails():
    note, ok = share_verdict(frames="FAIL (1 malformed)", failed=2)
    assert not ok and "rgmii frames" in note


def test_failure_without_the_listed_check_fails():
    note, ok = share_verdict(rate="pass (470.0 Mb/s, the full rate is 464.2)", frames="FAIL (1 malformed)")
    assert not ok


def test_failure_without_a_name_fails():
    note, ok = share_verdict(failed=2)
    assert not ok


def test_listed_check_twice_fails():
    note, ok = share_verdict(frames="pass (80 frames)\ntb_top readout_share_log log rate: FAIL (0.0 Mb/s)", failed=2)
    assert not ok


def test_a_pass_fails():
    note, ok = share_verdict(rate="pass (470.0 Mb/s, the full rate is 464.2)", failed=0, ok=True)
    assert not ok and "now passes" in note


def test_spacing_alone_is_the_listed_miss():
    text = DESKEW_LOG.format(records="pass (9120 records)", failed=1)
    note, ok = run_tb.listed_verdict("deskew_jitter_full", text, False, 1, DESKEW)
    assert ok and "listed miss: d0 full stamp spacing" in note


def test_codeword_entry_never_logged_fails():
    text = DESKEW_LOG.format(records="FAIL (9120 records, 1 errors)", failed=2)
    note, ok = run_tb.listed_verdict("deskew_jitter_full", text, False, 2, DESKEW)
    assert not ok and "d0 log records" in note


def test_every_listed_case_exists():
    for name in run_tb.listed_misses():
        assert (ROOT / "tests" / "cases" / f"{name}.toml").exists(), name
