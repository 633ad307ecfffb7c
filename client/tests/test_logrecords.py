import pytest

from pcsclient import logrecords as log


def first_word(kind, direction, stamp, rest=0):
    return kind << 60 | direction << 58 | (stamp & 0x1FFFF) << 41 | rest


def full_stamp(timebase):
    return [first_word(log.FULL_STAMP, 0, timebase * 20), timebase]


def test_extension_takes_the_nearest_value():
    reference = 20 * 1_000_000
    assert log.extend(reference % (1 << 17), reference) == reference
    assert log.extend((reference + 65_535) % (1 << 17), reference) == reference + 65_535
    assert log.extend((reference - 65_536) % (1 << 17), reference) == reference - 65_536
    assert log.extend((reference + 70_000) % (1 << 17), reference) == reference + 70_000 - (1 << 17)


def test_every_record_type_decodes():
    words = full_stamp(50_000)
    base = 50_000 * 20
    words.append(first_word(log.CODEWORD, 2, base + 600, 5 << 37 | 1 << 36 | 0 << 35 | 3 << 30 | 2 << 24 | 0x100002))
    words.append(first_word(log.BAD_FRAME, 1, base + 54, 0b101))
    words.append(first_word(log.LOCK_LOSS, 3, base - 1000, 1 << 36 | 1 << 34))
    words.append(first_word(log.CLOCK, 0, base + 7, 1 << 36))
    words.append(first_word(log.RESTART, 0, base + 9, (1 << 6 | 1 << 4) << 28 | 3))
    words += [first_word(log.OVERFLOW, 0, base + 11, 17), 1 << 48 | 2 << 32 | 3 << 16 | 4, 0, 0, 0xFFFF]
    records, end, problem = log.split(words, 100)
    assert problem is None and end == 100 + len(words)
    log.extend_stamps(records)
    names = [record.name for record in records]
    assert names == ["full_stamp", "codeword", "bad_frame", "lock_loss", "clock", "restart", "overflow"]
    codeword = records[1]
    assert codeword.direction == 2 and codeword.stamp == base + 600
    assert codeword.fields == dict(fail=1, coarse=0, symbols=3, spoiled=2, offset=5, parts="0x100002")
    assert records[3].stamp == base - 1000 and records[3].fields == dict(cause="failure_limit", source="unused_pair")
    assert records[4].fields == dict(event="return")
    assert records[5].fields == dict(domains="core,host", generation=3)
    assert records[6].fields["dropped"] == 17 and records[6].fields["d0"] == "1/2/3/4" and records[6].fields["d3"] == "0/0/0/65535"
    lines = [log.format_record(record) for record in log.sort_by_stamp(records)]
    assert lines[0].startswith("lock_loss  dir 3")
    assert f"{(base + 600) * 8 / 15:.3f} ns" in lines[-1] and "symbols=3" in lines[-1]
    assert all(len(line.splitlines()) == 1 for line in lines)


def test_records_before_the_first_full_stamp_use_the_next_one():
    base = 3_000_000 * 20
    words = [first_word(log.CODEWORD, 0, base - 5000)] + full_stamp(3_000_000)
    records, _, _ = log.split(words, 0)
    log.extend_stamps(records)
    assert records[0].stamp == base - 5000 and records[0].reference == "next"


def test_without_any_full_stamp_the_low_bits_are_shown():
    records, _, _ = log.split([first_word(log.CLOCK, 1, 0x1ABCD)], 0)
    log.extend_stamps(records)
    assert records[0].stamp is None
    assert "low 0x1ABCD" in log.format_record(records[0])


def test_full_stamp_low_bits_are_checked():
    words = [first_word(log.FULL_STAMP, 0, 12345), 1000]
    records, _, _ = log.split(words, 0)
    assert records[0].fields.get("mismatch") == "low_bits"
    records, _, _ = log.split(full_stamp(1000), 0)
    assert "mismatch" not in records[0].fields


def test_unknown_type_stops_the_parse():
    words = full_stamp(10) + [0x9 << 60, first_word(log.CLOCK, 0, 0)]
    records, end, problem = log.split(words, 40)
    assert len(records) == 1 and end == 42 and "type 0x9" in problem


def test_cut_record_waits_for_its_words():
    words = full_stamp(10) + [first_word(log.OVERFLOW, 0, 0), 0]
    records, end, problem = log.split(words, 0)
    assert len(records) == 1 and end == 2 and problem is None


def test_assembler_finds_gaps_and_ignores_other_generations():
    assembler = log.LogAssembler(4)
    assembler.add(0, [1, 2, 3], 4)
    assembler.add(5, [6], 4)
    assembler.add(3, [9, 9], 3)
    assert assembler.gaps(0, 8) == [(3, 2), (6, 2)]
    assert assembler.stale == 1
    assembler.add(0xFFFF_FFFE, [7, 8], 4)
    assert assembler.run(0xFFFF_FFFE) == [7, 8, 1, 2, 3]


@pytest.mark.parametrize("distance", [65_535, -65_536])
def test_extension_limit(distance):
    reference = 20 * 77_777
    assert log.extend((reference + distance) % (1 << 17), reference) == reference + distance
