from types import SimpleNamespace

import numpy as np
import pytest

from pcsmodel import blocks, case, channel, logrecords, secded
from pcsmodel.receiver import NO_PAIR
from pcsmodel.transmitter import FrameSettings, TransmitSettings

from helpers import of_kind, run_link


def replay(fmt, rs, codewords, settings=None, impairments=None, edit=None, seed=1):
    captured = {}

    def keep(decisions, first_start):
        if edit is not None:
            edit(decisions, first_start)
        captured["decisions"] = decisions

    transmission, _, records, first_start = run_link(fmt, rs, codewords, settings, impairments, edit=keep,
                                                     seed=seed)
    log = logrecords.expected_log(fmt, rs, records, captured["decisions"], first_start)
    return transmission, records, first_start, log


def of_type(log, kind):
    return [e for e in log.entries if isinstance(e, kind)]


def test_corrected_codeword_entries(fmt, rs):
    bursts = [[5, 100, 3], [9, 20, 1], [9, 300, 2]]
    _, records, first_start, log = replay(fmt, rs, 20, impairments=channel.ChannelSettings(bursts=bursts))
    entries = of_type(log, logrecords.CodewordEntry)
    assert [e.tx for e in entries] == [5, 9]
    five, nine = entries
    assert (five.fail, five.coarse, five.count, five.spoiled, five.offset) == (0, 0, 3, 0, 100 % 15)
    assert five.parts == 1 << (100 // 15)
    assert five.stamp == first_start + 5 * fmt.cw_decisions + 6 * 100
    assert nine.count == 3 and nine.offset == 5 and nine.parts == (1 << 1) | (1 << 20)
    assert not of_type(log, logrecords.BadFrameEntry) and not log.counters


def test_failed_codeword_counts_its_frames(fmt, rs):
    settings = TransmitSettings(frames=FrameSettings(64, 64, 0))
    impairments = channel.ChannelSettings(bursts=[[6, 40, 30]])
    _, records, first_start, log = replay(fmt, rs, 16, settings, impairments)
    failed = [e for e in of_type(log, logrecords.CodewordEntry) if e.fail]
    assert [e.tx for e in failed] == [6]
    # 64-byte frames take seven blocks each, so codeword 6 holds parts of five or six frames
    frames = [f for f in of_kind(records, "F") if f.status & blocks.SPOILED]
    assert failed[0].spoiled == len(frames) >= 5
    result = [c for c in of_kind(records, "C") if c.tx == 6][0]
    assert failed[0].count == 0 and failed[0].coarse == int(result.first_unused == NO_PAIR)
    assert result.first_unused != NO_PAIR and failed[0].stamp == result.start + 2 * result.first_unused
    assert failed[0].offset == (result.first_unused // 3) % 15
    # spoiled frames stay out of the bad-frame entries
    assert not of_type(log, logrecords.BadFrameEntry)


def test_bad_frame_entries_group_by_start_codeword(fmt, rs):
    settings = TransmitSettings(frames=FrameSettings(20, 40, 1))
    transmission, records, first_start, log = replay(fmt, rs, 6, settings)
    entries = of_type(log, logrecords.BadFrameEntry)
    runts = [f for f in of_kind(records, "F") if f.status == blocks.RUNT]
    assert runts and all(f.status == blocks.RUNT for f in of_kind(records, "F"))
    # the frame open at the end of the line keeps the last codeword's entry back
    assert [e.tx for e in entries] == sorted({f.tx for f in runts})[:-1]
    for entry in entries:
        mine = [f.block for f in runts if f.tx == entry.tx]
        assert entry.blocks == sum(1 << (b - 1) for b in mine)
        assert entry.stamp == first_start + entry.tx * fmt.cw_decisions + 54 * min(mine)


def test_giant_spoiled_after_it_passed_the_limit(fmt, rs):
    # 1600-byte frames pass 1522 bytes at their 153rd block, and codeword 8 fails in its parity
    # only, so the frames keep their bytes
    settings = TransmitSettings(frames=FrameSettings(1600, 1600, 1))
    _, records, _, log = replay(fmt, rs, 20, settings, channel.ChannelSettings(bursts=[[8, 328, 30]]))
    entries = {e.tx: e.blocks for e in of_type(log, logrecords.BadFrameEntry)}
    giants = [f for f in of_kind(records, "F") if f.status & blocks.GIANT]
    grown_spoiled = 0
    for frame in giants:
        passed = frame.tx + (frame.block - 1 + 152) // (fmt.blocks - 1)
        in_entry = bool(entries.get(frame.tx, 0) >> (frame.block - 1) & 1)
        assert in_entry == (not frame.tx <= 8 <= passed)
        grown_spoiled += bool(frame.status & blocks.SPOILED) and passed < 8
    # one frame was a giant before the failure spoiled it, so it is in both kinds of entry
    assert grown_spoiled == 1


def test_lock_loss_and_counters_on_dead_line(fmt, rs):
    impairments = channel.ChannelSettings(dead=[[10, 100, 5200]])
    _, records, _, log = replay(fmt, rs, 30, impairments=impairments)
    losses = of_type(log, logrecords.LockLossEntry)
    lost = [e for e in of_kind(records, "L") if e.event == "lost"]
    assert len(losses) == len(lost) == 1
    assert (losses[0].cause, losses[0].source, losses[0].stamp) == (
        logrecords.CAUSE_MISSES, logrecords.SOURCE_UNUSED, lost[0].stamp)
    counts = {}
    for counter, _ in log.counters:
        counts[counter] = counts.get(counter, 0) + 1
    assert counts[logrecords.DROPPED] == 1
    assert counts[logrecords.MISSED] == fmt.loss_misses
    assert logrecords.VERIFY_MISS not in counts and logrecords.FAIL_LIMIT not in counts


def test_verify_miss_is_counted(fmt, rs):
    def spoil_marker(decisions, first_start):
        start = first_start + 2 * fmt.cw_decisions
        decisions[start:start + 6] = fmt.code_zero

    _, records, _, log = replay(fmt, rs, 12, edit=spoil_marker)
    assert ("hunt", 2) in [(e.event, e.tx) for e in of_kind(records, "L")]
    assert sorted(log.counters) == [(logrecords.DROPPED, 2), (logrecords.MISSED, 2), (logrecords.VERIFY_MISS, 2)]
    assert not of_type(log, logrecords.LockLossEntry)


def codeword(start, markers=0, first_unused=NO_PAIR, after=NO_PAIR):
    return SimpleNamespace(start=start, marker_errors=markers, first_unused=first_unused, unused_after_marker=after)


@pytest.mark.parametrize("session, want", [
    ([codeword(0), codeword(2160)], (logrecords.SOURCE_START, 4320)),
    ([codeword(0), codeword(2160, markers=5), codeword(4320, markers=5)], (logrecords.SOURCE_MISSED, 2160)),
    ([codeword(0), codeword(2160, markers=5, first_unused=40)], (logrecords.SOURCE_UNUSED, 2240)),
    ([codeword(0, after=30), codeword(2160)], (logrecords.SOURCE_START, 4320)),
    ([codeword(0), codeword(2160, after=30), codeword(4320, markers=9)], (logrecords.SOURCE_UNUSED, 2220)),
])
def test_lock_loss_source(fmt, session, want):
    assert logrecords.lock_loss_source(fmt, session, 4320) == want


def test_clock_entries(fmt):
    clock = case.LineClock(fmt, 0, [[1000, 5000.0], [3000, 300.0]])
    entries = logrecords.clock_entries(fmt, clock, [[1000, 5000.0], [3000, 300.0]], [("rx1", 20000.0, 4000.0)], 1,
                                       1000.0)
    assert [(e.event, e.stamp) for e in entries] == [
        (logrecords.CLOCK_LOSS, 4003), (logrecords.CLOCK_RETURN, None),
        (logrecords.CLOCK_LOSS, 4 * clock.ui_at(20000.0) - 1), (logrecords.CLOCK_RETURN, None)]
    assert entries[1].return_ns == pytest.approx(clock.time(1001))
    assert entries[3].return_ns == 24000.0
    assert logrecords.clock_entries(fmt, clock, [], [("rx2", 1.0, 9000.0)], 1, 1000.0) == []


def test_captured_frame_fields():
    data = bytes(range(256)) * 7
    long_frame = logrecords.CapturedFrame(3, 4, 1700, blocks.GIANT | blocks.CRC_ERROR, 0, data[:1700])
    assert long_frame.descriptor_fields() == (1700, 0x51, 192)
    words = long_frame.words()
    assert len(words) == 192 and words[0] == 0x0001020304050607 and words[-1] == int.from_bytes(data[1528:1536], "big")
    huge = logrecords.CapturedFrame(0, 1, 2100, blocks.GIANT, 0, bytes(2100))
    assert huge.descriptor_fields()[0] == 2047
    short = logrecords.CapturedFrame(0, 1, 65, 0, 0, bytes(range(65)))
    assert short.descriptor_fields() == (65, 0, 9) and short.words()[-1] == 0x4000000000000000


def test_lines_parse_back():
    assert logrecords.entry_line(logrecords.CodewordEntry(7, 1, 0, 0, 3, 4, 0x10, 99)) == "G codeword 7 1 0 0 3 4 000010 99"
    assert logrecords.entry_line(logrecords.BadFrameEntry(2, 0x5, 400)) == "G frames 2 000000005 400"
    assert logrecords.entry_line(logrecords.LockLossEntry(9, 1, 2, 123)) == "G lock 9 1 2 123"
    assert logrecords.entry_line(logrecords.ClockEntry(1, None, 12.25)) == "G clock return 12.2"
    assert logrecords.counter_lines([(5, 3)]) == ["N 5 3"]
    frame = logrecords.CapturedFrame(1, 2, 3, 0x21, 77, b"\x01\x02\x03")
    assert logrecords.frame_line(frame) == "P 1 2 3 21 77 010203"
    with pytest.raises(TypeError):
        logrecords.entry_line(object())


def test_secded_examples():
    assert secded.COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert secded.COLUMNS[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert secded.check_bits(1) == 0x07
    assert secded.check_bits(0x0123456789ABCDEF) == 0x42
    assert secded.check_bits((1 << 64) - 1) == 0xD8


def test_secded_corrects_and_detects():
    rng = np.random.default_rng(3)
    for _ in range(50):
        data = int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2))
        word = secded.encode(data)
        assert secded.decode(word) == (data, secded.GOOD)
        first, second = rng.choice(72, 2, replace=False)
        assert secded.decode(word ^ (1 << int(first))) == (data, secded.CORRECTED)
        assert secded.decode(word ^ (1 << int(first)) ^ (1 << int(second)))[1] == secded.UNCORRECTABLE
