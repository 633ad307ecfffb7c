"""Oversize notices and indicator statistics of the expected files."""

import numpy as np
import pytest

from pcsmodel import blocks, case, channel, logrecords
from pcsmodel.transmitter import FrameSettings, TransmitSettings

from helpers import of_kind, run_link

from test_case import read_records


def replay(fmt, rs, codewords, settings=None, impairments=None):
    captured = {}

    def keep(decisions, first_start):
        captured["decisions"] = decisions

    _, _, records, first_start = run_link(fmt, rs, codewords, settings, impairments, edit=keep)
    log = logrecords.expected_log(fmt, rs, records, captured["decisions"], first_start)
    return records, first_start, log


def test_oversize_notice_per_giant(fmt, rs):
    # 1600-byte frames pass 1522 bytes at their 153rd block, and codeword 8 fails in its parity
    # only, so the frames keep their bytes
    settings = TransmitSettings(frames=FrameSettings(1600, 1600, 1))
    records, first_start, log = replay(fmt, rs, 20, settings, channel.ChannelSettings(bursts=[[8, 328, 30]]))
    giants = [f for f in of_kind(records, "F") if f.status & blocks.GIANT]
    assert len(giants) >= 3
    assert [(n.tx, n.block) for n in log.oversize][:len(giants)] == [(f.tx, f.block) for f in giants]
    for notice in log.oversize:
        assert notice.stamp == first_start + notice.tx * fmt.cw_decisions + 54 * notice.block
        # spoiled only when the failed codeword came before the 153rd block
        passed = notice.tx + (notice.block - 1 + 152) // (fmt.blocks - 1)
        assert notice.spoiled == int(notice.tx <= 8 <= passed)
    # one frame was already a giant when the failure spoiled it
    spoiled = [n for n in log.oversize if n.spoiled]
    grown = [f for f in giants if f.status & blocks.SPOILED]
    assert len(spoiled) == len(grown) - 1 > 0


def test_oversize_at_the_terminate(fmt, rs):
    # 1525 bytes: 1519 after the last data block, the terminate takes the frame past the size
    settings = TransmitSettings(frames=FrameSettings(1525, 1525, 1))
    records, _, log = replay(fmt, rs, 12, settings)
    giants = [f for f in of_kind(records, "F") if f.status & blocks.GIANT]
    assert giants and [(n.tx, n.block, n.spoiled) for n in log.oversize] == [(f.tx, f.block, 0) for f in giants]
    # 1522 bytes is the largest size and gets none
    _, _, log = replay(fmt, rs, 12, TransmitSettings(frames=FrameSettings(1522, 1522, 1)))
    assert log.oversize == []


def test_indicator_samples_skip_failed_codewords(fmt, rs):
    settings = TransmitSettings(indicator=(250, 3))
    impairments = channel.ChannelSettings(bursts=[[6, 40, 30]])
    records, _, _ = replay(fmt, rs, 16, settings, impairments)
    samples = logrecords.indicator_samples(records)
    reported = [c.tx for c in of_kind(records, "C") if not c.fail]
    assert [tx for tx, _ in samples] == reported and 6 not in reported
    assert all(value == (250 + 3 * tx) % 256 for tx, value in samples)


def test_indicator_register():
    samples = [(0, 250), (1, 253), (2, 0), (3, 3), (4, 6)]
    assert logrecords.indicator_register(samples, 0, 5) == (6, 0, 253, 1)
    assert logrecords.indicator_register(samples, 3, 5) == (6, 3, 6, 1)
    # an interval without a sample keeps the last value and reports no sample
    assert logrecords.indicator_register(samples, 5, 5) == (6, None, None, 0)
    assert logrecords.indicator_register(samples, 0, 0) == (0, None, None, 0)


def test_case_writes_notices_and_samples(tmp_path, fmt):
    (tmp_path / "giant.toml").write_text("""
seed = 3
codewords = 14

[defaults]
indicator = [100, 7]
bursts = [[5, 40, 30]]

[defaults.frames]
min_length = 1600
max_length = 1700
""")
    results = case.generate(tmp_path / "giant.toml", tmp_path / "out")
    records = read_records(tmp_path / "out" / "d0.expect")
    notices = [r for r in records if r[:2] == ["G", "oversize"]]
    giants = [r for r in records if r[0] == "F" and int(r[4], 16) & blocks.GIANT]
    assert notices and [r[2:4] for r in notices] == [r[1:3] for r in giants[:len(notices)]]
    samples = [r for r in records if r[0] == "I"]
    passed = [r for r in records if r[0] == "C" and r[2] == "0"]
    assert [r[1] for r in samples] == [r[1] for r in passed]
    assert all(int(r[2]) == (100 + 7 * int(r[1])) % 256 for r in samples)
    assert logrecords.indicator_samples(results[0].records) == [(int(r[1]), int(r[2])) for r in samples]


def test_post_trigger_list_and_final_records(tmp_path):
    lines = case.parse_testbench({"post_trigger_words": [100, 0x1F_FF3F], "final_records": ["frame", "full_stamp"],
                                  "capture_link": [1, 0],
                                  "post_read_ns": 5000, "indicator_ns": [1000, 2000], "checks": ["page_table"]})
    assert "post_trigger_words 100" in lines and "post_trigger_words 2096959" in lines
    assert lines.index("capture_link 1") < lines.index("capture_link 0")
    assert "final_record full_stamp" in lines and "post_read 5000" in lines and "indicator 2000" in lines
    with pytest.raises(case.CaseError):
        case.parse_testbench({"post_trigger_words": [0x20_0000]})
    with pytest.raises(case.CaseError):
        case.parse_testbench({"final_records": ["trigger"]})
    with pytest.raises(case.CaseError):
        case.parse_testbench({"capture_link": [0, 2]})
