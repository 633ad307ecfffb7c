import numpy as np
import pytest

from pcsmodel import case, channel, logrecords
from pcsmodel.line import lanes_to_decisions

CASE = """
seed = 5
codewords = 40
resets = [["rx1", 20000, 500], ["sram", 1000, 100]]

[defaults]
oam_messages = 3
indicator = [7, 2]
symbol_error_rate = 0.002

[defaults.frames]
min_length = 64
max_length = 300
gap_blocks = 2
fill = "random"

[direction.0]
ppm = 150
drift_ps = 40
bursts = [[10, 5, 25]]

[direction.2]
clock_stops = [[9000, 2500]]
dead = [[25, 0, 400]]

[direction.3]
frames = false
lane_slips = [[5000, 6, 1], [5040, 6, -1]]
"""

def test_lane_slips():
    lanes = np.arange(16, dtype=np.uint8) * 17
    slipped = channel.slip_lanes(lanes.copy(), [[4, 0, 1], [10, 7, -1]])
    bits = np.unpackbits(slipped[:, None], axis=1, bitorder="little")
    original = np.unpackbits(lanes[:, None], axis=1, bitorder="little")
    assert list(bits[:, 0]) == list(original[:4, 0]) + list(original[5:, 0]) + [original[-1, 0]]
    assert list(bits[:, 7]) == list(original[:11, 7]) + list(original[10:-1, 7])
    assert (bits[:, 1:7] == original[:, 1:7]).all()


FIELDS = {"C": 9, "X": 9, "F": 5, "O": 8, "M": 6, "L": 3, "N": 3, "I": 3, "T": 5}
LOG_FIELDS = {"codeword": 10, "frames": 5, "lock": 6, "clock": 4, "oversize": 6}


def read_records(path):
    records = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        if fields[0] == "G":
            assert LOG_FIELDS[fields[1]] == len(fields), line
        else:
            assert FIELDS[fields[0]] == len(fields), line
        records.append(fields)
    return records


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    root = tmp_path_factory.mktemp("case")
    (root / "small.toml").write_text(CASE)
    results = case.generate(root / "small.toml", root / "out")
    return root, results


def test_case_files(fmt, generated):
    root, results = generated
    summary = dict(line.split(" ", 1) for line in (root / "out" / "case.txt").read_text().splitlines()
                   if not line.startswith(("clock_stop", "reset")))
    decisions = 41 * fmt.cw_decisions
    assert summary["directions"] == "4" and summary["decisions"] == str(decisions)
    assert summary["ppm.0"] == "150" and summary["drift_ps.0"] == "40"
    text = (root / "out" / "case.txt").read_text()
    assert "clock_stop.2 9000 2500\n" in text and "reset rx1 20000 500\n" in text
    assert float(summary["end_ns"]) > decisions / 4 * 1e9 / fmt.lane_rate_bps

    for d, result in enumerate(results):
        line = (root / "out" / f"d{d}.line").read_bytes()
        assert len(line) == decisions // 4
        assert np.array_equal(lanes_to_decisions(np.frombuffer(line, dtype=np.uint8)), result.decisions)
        records = read_records(root / "out" / f"d{d}.expect")
        expected = {int(r[1]): r[2:] for r in records if r[0] == "X"}
        assert list(expected) == list(range(40))
        failed = True
        for record in records:
            if record[0] == "C":
                assert len(record[5]) == 6 and len(record[8]) == 8
                assert record[2:] == expected[int(record[1])]
                failed = record[2] == "1"
            if record[0] == "O":
                assert len(record[7]) == 12
                assert failed or int(record[2]) == (7 + 2 * int(record[1])) % 256


def test_case_events(generated):
    root, _ = generated
    events = {d: [r[1:] for r in read_records(root / "out" / f"d{d}.expect") if r[0] == "L"] for d in range(4)}
    assert events[0][:2] == [["verify", "0"], ["locked", "4"]]
    assert ["outage", "16"] in events[1]
    assert events[2][2][0] == "outage"
    frames = [r for r in read_records(root / "out" / "d3.expect") if r[0] == "F"]
    assert frames == []


def test_case_log_records(fmt, generated):
    root, results = generated
    records = {d: read_records(root / "out" / f"d{d}.expect") for d in range(4)}
    # direction 0 fails codeword 10 with a burst of 25 symbols
    burst = [r for r in records[0] if r[:3] == ["G", "codeword", "10"]]
    start = results[0].first_start + 10 * fmt.cw_decisions
    assert len(burst) == 1 and burst[0][3] == "1" and burst[0][6] != "0"
    assert start <= int(burst[0][9]) < start + fmt.cw_decisions
    # direction 2 stops its clock for 2.5 us, and the 500 ns reset of rx1 is too
    # short for the clock monitor
    clocks = {d: [r[2] for r in records[d] if r[:2] == ["G", "clock"]] for d in range(4)}
    assert clocks == {0: [], 1: [], 2: ["loss", "return"], 3: []}
    # the dead stretch of direction 2 misses markers while locked
    for d in range(4):
        log = logrecords.expected_log(fmt, case.ReedSolomon(fmt), results[d].records, results[d].decisions,
                                      results[d].first_start)
        assert [r[1:] for r in records[d] if r[0] == "N"] == [[str(c), str(tx)] for c, tx in log.counters]
    assert [r for r in records[2] if r[:2] == ["N", "5"]]
    captured = (root / "out" / "d0.frames").read_text().splitlines()
    model_frames = [r for r in records[0] if r[0] == "F"]
    assert [line.split()[1:5] for line in captured] == [r[1:] for r in model_frames]
    for line in captured:
        length, data = int(line.split()[3]), line.split()[6]
        assert len(data) == 2 * length
    assert (root / "out" / "d3.frames").read_text() == ""


def test_case_testbench_lines(tmp_path):
    (tmp_path / "tb.toml").write_text(CASE.replace("[defaults]\n", """
[testbench]
checks = ["log", "capture"]
capture_link = 1
post_trigger_words = 5000
arm_ns = 10000
trigger_ns = [20000, 30000]
ecc_errors = [["word", 0, 3], ["descriptor", 4, 70, 2], ["page_first", 1, 5, 6]]

[defaults]
""", 1))
    case.generate(tmp_path / "tb.toml", tmp_path / "out")
    lines = (tmp_path / "out" / "case.txt").read_text().splitlines()
    for want in ("check capture", "check log", "capture_link 1", "post_trigger_words 5000", "arm 10000",
                 "trigger 20000", "trigger 30000", "ecc_error word 0 3", "ecc_error descriptor 4 70 2", "ecc_error page_first 1 5 6"):
        assert want in lines


def test_case_is_repeatable(generated, tmp_path):
    root, _ = generated
    case.generate(root / "small.toml", tmp_path)
    for name in ("case.txt", "d0.line", "d0.expect", "d3.expect"):
        assert (tmp_path / name).read_bytes() == (root / "out" / name).read_bytes()


@pytest.mark.parametrize("bad", [
    "codewords = 4\nspeed = 3\n",
    "codewords = 4\nresets = [[\"rx7\", 0, 1]]\n",
    "codewords = 4\n[direction.4]\nppm = 1\n",
    "codewords = 4\n[defaults.frames]\nfill = \"zeros\"\n",
    "codewords = 4\n[defaults]\nsymbol_error_rate = 2\n",
    "seed = 1\n",
    "codewords = 4\n[defaults]\nlane_slips = [[10, 8, 1]]\n",
    "codewords = 4\n[direction.1]\nbursts = [[10, 8]]\n",
    "codewords = 4\n[testbench]\nchecks = [\"everything\"]\n",
    "codewords = 4\n[testbench]\npost_trigger_words = 2097152\n",
    "codewords = 4\n[testbench]\necc_errors = [[\"word\", 0, 72]]\n",
    "codewords = 4\n[testbench]\necc_errors = [[\"word\", 0, 5, 5]]\n",
    "codewords = 4\n[testbench]\necc_errors = [[\"frame\", 0, 5]]\n",
    "codewords = 4\n[testbench]\necc_errors = [[0, 5]]\n",
    "codewords = 4\n[testbench]\narm_ns = -1\n",
    "codewords = 4\n[testbench]\nlog = true\n",
])
def test_bad_case_is_refused(tmp_path, bad, capsys):
    (tmp_path / "bad.toml").write_text(bad)
    assert case.main([str(tmp_path / "bad.toml"), str(tmp_path / "out")]) == 1
    assert capsys.readouterr().err
    assert not (tmp_path / "out" / "case.txt").exists()
