"""Release rule of the seed summary: the committed seed and one other must pass."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import pnr_summary  # noqa: E402

SEEDS = ["seed1", "seed2", "seed3", "seed4"]


def test_committed_and_one_other_pass():
    assert pnr_summary.release_verdict(SEEDS, {"seed2", "seed4"}, "seed1") == []


def test_committed_seed_failing_fails():
    assert pnr_summary.release_verdict(SEEDS, {"seed1"}, "seed1") == ["committed seed seed1 failed"]


def test_only_committed_seed_passing_fails():
    assert pnr_summary.release_verdict(SEEDS, {"seed2", "seed3", "seed4"}, "seed1") == ["no seed besides seed1 passed"]


def test_missing_committed_run_fails():
    assert pnr_summary.release_verdict(["seed2", "seed3"], set(), "seed1") == ["committed seed seed1 has no run"]
