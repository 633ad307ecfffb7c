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
    words += [first_word(log.OVERFLOW, 0, base + 11, 17), 1 << 48 | 2 << 32 | 3 << 16 | 4, 0, 0, 0xFFFF, 50_001]
    words += [first_word(log.TRIGGER, 0, base + 40, 2 << 38 | 9), 50_002]
    records, end, problem = log.split(words, 100)
    assert problem is None and end == 100 + len(words)
    log.extend_stamps(records)
    names = [record.name for record in records]
    assert names == ["full_stamp", "codeword", "bad_frame", "lock_loss", "clock", "restart", "overflow", "trigger"]
    codeword = records[1]
    assert codeword.direction == 2 and codeword.stamp == base + 600
    assert codeword.fields == dict(fail=1, coarse=0, symbols=3, spoiled=2, offset=5, parts="0x100002")
    assert records[3].stamp == base - 1000 and records[3].fields == dict(cause="failure_limit", source="unused_pair")
    assert records[4].fields == dict(event="return")
    assert records[5].fields == dict(domains="core,host", generation=3)
    assert records[6].fields["dropped"] == 17 and records[6].fields["d0"] == "1/2/3/4" and records[6].fields["d3"] == "0/0/0/65535"
    assert records[6].stamp == base + 11 and records[6].fields["first_drop_time"] == f"{(base + 20) * 8 / 15:.3f}ns"
    assert records[7].stamp == base + 40 and records[7].fields == dict(cause="external", event="none", capture=9,
                                                                       trigger_time=f"{(base + 40) * 8 / 15:.3f}ns")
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


@pytest.mark.parametrize("kind, words", [(log.OVERFLOW, 5), (log.TRIGGER, 1)])
def test_cut_record_waits_for_its_words(kind, words):
    records, end, problem = log.split(full_stamp(10) + [first_word(kind, 0, 0)] + [0] * (words - 1), 0)
    assert len(records) == 1 and end == 2 and problem is None


def test_trigger_written_long_after_its_accept():
    """A trigger record that waited in a full ring follows a full stamp written when space came
    back, 262,144 decisions and more after the trigger time."""
    trigger_time = 3_343_120
    accept = trigger_time // 20
    later = accept + 13_108
    words = full_stamp(accept - 1500) + full_stamp(later)
    words += [first_word(log.TRIGGER, 0, trigger_time, 1 << 38 | 4), accept]
    words.append(first_word(log.CODEWORD, 1, 20 * later + 300))
    records, _, problem = log.split(words, 0)
    log.extend_stamps(records)
    assert problem is None
    assert [record.name for record in records] == ["full_stamp", "full_stamp", "trigger", "codeword"]
    trigger = records[2]
    assert trigger.stamp == trigger_time and "mismatch" not in trigger.fields
    assert records[3].stamp == 20 * later + 300
    line = log.format_record(trigger)
    when = f"{trigger_time * log.DECISION_NS:.3f}"
    assert f"{when} ns" in line and line.endswith(f"trigger_time={when}ns")
    assert [record.index for record in log.sort_by_stamp(records)] == [0, 4, 2, 6]


def test_oam_fire_stamp_lies_before_the_trigger_time():
    accept = 400_000
    fire = 20 * accept - 5 * 2160
    words = full_stamp(accept + 9000) + [first_word(log.TRIGGER, 3, fire, 3 << 38 | 1 << 36 | 2), accept]
    records, _, _ = log.split(words, 0)
    log.extend_stamps(records)
    assert records[1].stamp == fire and "mismatch" not in records[1].fields


def test_trigger_time_must_match_the_stamp_of_a_command():
    words = [first_word(log.TRIGGER, 0, 20 * 5000 + 20, 1 << 38 | 1), 5000]
    records, _, _ = log.split(words, 0)
    assert records[0].fields.get("mismatch") == "low_bits"


def test_overflow_extends_against_its_first_drop():
    """Records were dropped 400,000 decisions after the full stamp before the overflow record."""
    base = 50_000
    first_drop = 70_000
    stamp = 20 * first_drop - 173
    counts = [0, 2 << 48, 1 << 16, 1]
    words = full_stamp(base) + [first_word(log.CODEWORD, 0, 20 * base + 900)]
    words += [first_word(log.OVERFLOW, 0, stamp, 4), *counts, first_drop] + full_stamp(first_drop + 400)
    records, _, problem = log.split(words, 0)
    log.extend_stamps(records)
    assert problem is None
    assert [record.name for record in records] == ["full_stamp", "codeword", "overflow", "full_stamp"]
    overflow = records[2]
    assert overflow.stamp == stamp and overflow.direction is None
    assert overflow.fields == dict(dropped=4, d0="0/0/0/0", d1="2/0/0/0", d2="0/0/1/0", d3="0/0/0/1",
                                   first_drop_time=f"{20 * first_drop * log.DECISION_NS:.3f}ns")
    assert records[1].stamp == 20 * base + 900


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
