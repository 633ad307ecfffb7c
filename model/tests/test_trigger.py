import pytest

from pcsmodel import case, oam, trigger
from pcsmodel.trigger import Settings, TriggerUnit, match_word, threshold_word

CW = 2160


def message_blocks(fmt, msg_type, body, sequence=0, bad_crc=False):
    data = oam.message_bytes(fmt, msg_type, bytes(body))
    if bad_crc:
        data = data[:-2] + bytes(b ^ 0xFF for b in data[-2:])
    parts = oam.fragments(fmt, data)
    return [oam.OamBlock(indicator=100, valid=1, first=int(j == 0), last=int(j == len(parts) - 1),
                         sequence=(sequence + j) % 16, payload=payload) for j, payload in enumerate(parts)]


def settings(match=(), level=0, run=0, above=False, any_status=False):
    words = [0] * trigger.SETTINGS_WORDS
    for k, (value, mask) in match:
        words[k] = match_word(value, mask)
    words[trigger.THRESHOLD_WORD] = threshold_word(level, run, above, any_status)
    return Settings(words)


def feed(fmt, unit_settings, blocks, failed=(), first_tx=10):
    """Blocks one per codeword from first_tx, the codewords in failed giving nothing."""
    unit = TriggerUnit(fmt, unit_settings)
    for i, block in enumerate(blocks):
        tx = first_tx + i
        unit.codeword(tx, tx * CW, tx in failed, block)
    return unit


def matches(unit):
    return [(f.tx, f.stamp) for f in unit.fires if f.kind == trigger.MATCH]


def samples(fmt, unit_settings, values, breaks=()):
    unit = TriggerUnit(fmt, unit_settings)
    for i, value in enumerate(values):
        if i in breaks:
            unit.stream_break(i * CW)
        unit.codeword(i, i * CW, False, oam.OamBlock(indicator=value))
    return [f.tx for f in unit.fires if f.kind == trigger.THRESHOLD]


def test_masked_bytes_and_unmasked_bytes(fmt):
    blocks = message_blocks(fmt, 0x30, range(1, 9))
    assert matches(feed(fmt, settings([(0, (0x30, 0xFF)), (5, (0x04, 0x0F))]), blocks)) == [(11, 11 * CW)]
    assert matches(feed(fmt, settings([(0, (0x31, 0xFF))]), blocks)) == []
    # bits outside the mask never count
    assert matches(feed(fmt, settings([(0, (0x3F, 0xF0))]), blocks)) == [(11, 11 * CW)]


def test_all_zero_masks_match_every_ok_message(fmt):
    assert len(matches(feed(fmt, settings(), message_blocks(fmt, 0x77, [1])))) == 1
    assert matches(feed(fmt, settings(), message_blocks(fmt, 0x77, [1], bad_crc=True))) == []


def test_length_rule_for_bytes_past_length(fmt):
    # L = 3 takes two fragments, and head byte 8 is padding that equals the value
    blocks = message_blocks(fmt, 0x30, [5, 6, 7])
    assert len(blocks) == 2
    assert matches(feed(fmt, settings([(8, (0x00, 0xFF))]), blocks)) == []
    assert matches(feed(fmt, settings([(4, (0x07, 0xFF))]), blocks)) == [(11, 11 * CW)]


def test_taken_bits_one_fragment_message(fmt):
    blocks = message_blocks(fmt, 0x30, [1])
    assert len(blocks) == 1
    assert matches(feed(fmt, settings([(0, (0x30, 0xFF)), (8, (0x00, 0xFF))]), blocks)) == []
    assert matches(feed(fmt, settings([(0, (0x30, 0xFF))]), blocks)) == [(10, 10 * CW)]


def test_any_status_and_a_lost_fragment(fmt):
    blocks = message_blocks(fmt, 0x30, range(20))
    mask_head = [(0, (0x30, 0xFF))]
    mask_fragment_1 = mask_head + [(7, (0x05, 0xFF))]
    # fragment 1 in a failed codeword, so fragment 2 ends the message on a sequence error
    lost = feed(fmt, settings(mask_head, any_status=True), blocks, failed={11})
    assert matches(lost) == [(10, 10 * CW)]
    assert lost.fires[0].decided_at == 12 * CW
    assert matches(feed(fmt, settings(mask_fragment_1, any_status=True), blocks, failed={11})) == []
    assert matches(feed(fmt, settings(mask_head), blocks, failed={11})) == []
    assert matches(feed(fmt, settings(mask_fragment_1, any_status=True), blocks)) == [(13, 13 * CW)]


def test_bad_crc_matches_only_under_any_status(fmt):
    blocks = message_blocks(fmt, 0x42, [9, 9, 9], bad_crc=True)
    assert matches(feed(fmt, settings([(0, (0x42, 0xFF))]), blocks)) == []
    assert matches(feed(fmt, settings([(0, (0x42, 0xFF))], any_status=True), blocks)) == [(11, 11 * CW)]


def test_load_voids_the_open_message(fmt):
    blocks = message_blocks(fmt, 0x10, range(30))
    unit = TriggerUnit(fmt, settings([(0, (0x10, 0xFF))]))
    for i, block in enumerate(blocks):
        if i == 3:
            unit.load(settings([(0, (0x10, 0xFF))]))
        unit.codeword(i, i * CW, False, block)
    assert matches(unit) == []
    assert unit.closed == [(0x10, 30, "ok")]


def test_threshold_example_of_the_specification(fmt):
    assert samples(fmt, settings(level=40, run=3), [50, 39, 38, 37, 36, 41, 39]) == [3]


def test_threshold_once_per_excursion(fmt):
    values = [10] * 5 + [50] * 3 + [10] * 4
    assert samples(fmt, settings(level=40, run=2), values) == [1, 9]
    assert samples(fmt, settings(level=40, run=2, above=True), values) == [6]
    values = [50] * 10 + [40] + [50] * 3
    assert samples(fmt, settings(level=40, run=2, above=True), values) == [1, 12]


def test_threshold_run_lengths_one_and_255(fmt):
    assert samples(fmt, settings(level=40, run=1), [50, 30, 30, 50, 30]) == [1, 4]
    assert samples(fmt, settings(level=40, run=255), [30] * 254 + [50] + [30] * 255) == [509]
    assert samples(fmt, settings(level=40, run=255), [30] * 254) == []
    assert samples(fmt, settings(level=40, run=0), [0] * 300) == []


def test_threshold_break_ends_run_and_excursion(fmt):
    assert samples(fmt, settings(level=40, run=3), [30] * 5, breaks={2}) == [4]
    assert samples(fmt, settings(level=40, run=3), [30] * 8, breaks={5}) == [2, 7]


def test_failed_codeword_neither_extends_nor_ends_the_run(fmt):
    unit = TriggerUnit(fmt, settings(level=40, run=3))
    for i, (value, failed) in enumerate([(30, False), (30, False), (50, True), (30, False)]):
        unit.codeword(i, i * CW, failed, oam.OamBlock(indicator=value))
    assert [f.tx for f in unit.fires] == [3]


def test_load_restarts_run_and_excursion(fmt):
    unit = TriggerUnit(fmt, settings(level=40, run=2))
    for i in range(10):
        if i == 5:
            unit.load(settings(level=40, run=2))
        unit.codeword(i, i * CW, False, oam.OamBlock(indicator=10))
    assert [f.tx for f in unit.fires] == [1, 6]


CASE = """
seed = 4
codewords = 180

[testbench]
trigger_masks = [32, 0, 0, 0]
arm_ns = [{arm}]
capture_ns = [200000]
trigger_settings = [{{ at_ns = 5000, direction = 0, match = [[0x30, 0xFF]] }}]

[defaults]
frames = false

[direction.0]
messages = [{{ codeword = 60, type = 0x30, body_length = 60, spacing = {spacing} }},
            {{ codeword = 150, type = 0x30, body_length = 2 }}]
"""


def generate(tmp_path, arm, spacing=1):
    (tmp_path / "case.toml").write_text(CASE.format(arm=arm, spacing=spacing))
    case.generate(tmp_path / "case.toml", tmp_path / "out")
    return (tmp_path / "out" / "case.txt").read_text().splitlines()


def test_capture_takes_the_first_match_after_the_arm(tmp_path):
    lines = generate(tmp_path, 10000)
    taken = [line for line in lines if line.startswith("expect_trigger")]
    # the eleven-fragment message at codeword 60 closes at codeword 70, well after the arm
    assert taken and taken[0].split()[1:5] == ["3", "0", "32", "70"]
    assert "stage 5000 0 0 0ff30 ok" in lines


def test_load_inside_a_message_voids_it(tmp_path):
    # fragments six codewords apart, so the arm's load falls well inside the message
    lines = generate(tmp_path, 80000, spacing=6)
    taken = [line for line in lines if line.startswith("expect_trigger")]
    assert taken[0].split()[1:5] == ["3", "0", "32", "150"]


def test_a_load_near_a_message_is_not_decided(tmp_path):
    with pytest.raises(case.CaseError, match="not decided"):
        generate(tmp_path, 60000)


ARMED_CASE = """
seed = 6
codewords = 250

[testbench]
trigger_masks = [0, 96, 0, 0]
arm_ns = 80000
capture_ns = 230000
trigger_settings = [
  { at_ns = 1000, direction = 1, match = [[0x55, 0xFF]], threshold = { level = 180, run = 1, sense = "above" } },
  { at_ns = 100000, direction = 1, match = [[0x56, 0xFF]] },
  { at_ns = 200000, direction = 2, match = [[0x77, 0xFF]] },
]
commit_ns = [3000, 110000, 210000]

[defaults]
frames = false
indicator = [100, 0]

[direction.1]
messages = [{ codeword = 47, type = 0x55, body = [1] }, { codeword = 140, type = 0x55, body = [2] },
            { codeword = 200, type = 0x55, body = [3] }]
indicator_levels = [[52, 200], [53, 100], [235, 190], [237, 100]]
"""


def test_settings_refused_in_armed_and_fires_ignored_outside(tmp_path):
    (tmp_path / "case.toml").write_text(ARMED_CASE)
    case.generate(tmp_path / "case.toml", tmp_path / "out")
    lines = (tmp_path / "out" / "case.txt").read_text().splitlines()
    assert "stage 100000 1 0 0ff56 refused" in lines
    assert "commit 110000 refused" in lines
    assert "stage 200000 2 0 0ff77 ok" in lines and "commit 210000 ok" in lines
    assert [line.split()[1:5] for line in lines if line.startswith("expect_trigger")] == [["3", "1", "32", "140"]]
    # the match before the arm, the threshold fire before it, and both fires after the trigger
    assert "expect_ignored 4" in lines
    assert "settings 1 active 0 0ff55" in lines and "settings 2 active 0 0ff77" in lines
