import pytest

from fake_monitor import ARMED, log_stamp
from pcsclient import capture as ring
from pcsclient import commands
from pcsclient import logrecords as log
from pcsclient import protocol as p
from pcsclient import registers as regs
from pcsclient import triggers
from pcsclient.__main__ import main
from test_cli import run

MATCH = 5
THRESHOLD = 6


# Readable forms

def test_hex_value_with_free_nibbles_and_a_mask():
    settings = triggers.apply_match(triggers.Settings(), value="30:0x:5a 11", mask="ff ff f0 ff")
    assert settings.values[:4] == [0x30, 0x00, 0x50, 0x11]
    assert settings.masks[:4] == [0xFF, 0xF0, 0xF0, 0xFF]
    assert settings.masks[4:] == [0] * 8


def test_field_terms_and_keep():
    first = triggers.apply_match(triggers.Settings(), terms=["type=0x30", "body6=0x5A/0xF0", "body[9]=7"])
    assert first.values[0] == 0x30 and first.masks[0] == 0xFF
    assert first.values[8] == 0x50 and first.masks[8] == 0xF0
    assert first.values[11] == 7 and first.masks[11] == 0xFF
    assert first.match_text() == "match type=0x30 body[6]=0x50/0xF0 body[9]=0x07 on ok"
    kept = triggers.apply_match(first, terms=["length=4"], keep=True)
    assert kept.masks[0] == 0xFF and kept.values[1] == 4 and kept.masks[1] == 0xFF
    replaced = triggers.apply_match(first, terms=["length=4"])
    assert replaced.masks == [0, 0xFF] + [0] * 10


@pytest.mark.parametrize("value, mask, terms, message", [
    ("123", None, (), "whole hex bytes"),
    ("00" * 13, None, (), "whole hex bytes"),
    ("1g", None, (), "not a hex digit"),
    ("1122", "ff", (), "the mask has 1 bytes"),
    (None, "ff", (), "a mask needs a value"),
    (None, None, ("body10=1",), "no head byte named body10"),
    (None, None, ("type=0x100",), "does not fit"),
    (None, None, ("type",), "FIELD=VALUE"),
], ids=["odd", "thirteen", "digit", "mask_length", "mask_alone", "body10", "wide", "no_value"])
def test_bad_forms_are_refused(value, mask, terms, message):
    with pytest.raises(ValueError, match=message):
        triggers.apply_match(triggers.Settings(), value, mask, terms)


def test_settings_words_round_trip():
    settings = triggers.apply_threshold(triggers.Settings(any_status=True), level=40, run=255, above=True)
    settings = triggers.apply_match(settings, terms=["type=0x10", "body0=0xA5/0x3C"], keep=True)
    words = settings.words()
    assert words[0] == 0xFF10 and words[2] == 0x3C24
    assert words[12] == 1 << 17 | 1 << 16 | 255 << 8 | 40
    assert triggers.Settings.from_words(words) == settings
    assert settings.threshold_text() == "threshold above 40 for 255 samples"
    assert triggers.apply_threshold(settings, run=0).threshold_text() == "threshold off"
    with pytest.raises(ValueError, match="0 to 255"):
        triggers.apply_threshold(settings, run=256)


def test_a_mask_past_an_exact_length_never_matches():
    settings = triggers.apply_match(triggers.Settings(), terms=["length=1", "body6=0x22"])
    assert "body[6]" in settings.never_matches()
    assert triggers.apply_match(triggers.Settings(), terms=["length=5", "body4=0x22"]).never_matches() is None
    assert "body[4]" in triggers.apply_match(triggers.Settings(), terms=["length=4", "body4=0x22"]).never_matches()
    assert triggers.apply_match(triggers.Settings(), terms=["length=1/0xFE", "body6=0x22"]).never_matches() is None


# Staged, active and commit

def test_staged_settings_load_at_a_commit(session, monitor):
    staged = triggers.apply_match(triggers.Settings(any_status=True), value="10xx5a")
    staged = triggers.apply_threshold(staged, level=40, run=3)
    triggers.write_settings(session, 2, staged)
    assert monitor.staged[2][0] == 0xFF10 and monitor.staged[2][12] == 1 << 17 | 3 << 8 | 40
    assert triggers.read_settings(session, 2) == staged
    lines = commands.read_register(session, "DIRECTION[2].MATCH_STAGED[11]", count=2)
    assert lines == ["DIRECTION[2].MATCH_STAGED[11] = 0x00000000  value=0x0 mask=0x0",
                     "DIRECTION[2].THRESHOLD_STAGED = 0x00020328  level=0x28 run=0x3 sense=0 (below) any_status=1"]
    assert triggers.read_settings(session, 2, active=True) == triggers.Settings()
    assert triggers.commit(session) == 1 and monitor.commit_number == 1
    assert triggers.read_settings(session, 2, active=True) == staged
    assert triggers.read_settings(session, 1, active=True) == triggers.Settings()
    assert commands.command(session, "CORE.TRIGGER_COMMIT", 1) == p.OK and monitor.commit_number == 1
    assert commands.command(session, "CORE.TRIGGER_COMMIT", 5) == p.REFUSED
    assert triggers.commit(session) == 2


def test_armed_refuses_staged_writes_and_commits(session, monitor):
    triggers.write_settings(session, 0, triggers.apply_match(triggers.Settings(), terms=["type=0x30"]))
    number = commands.arm(session, 0, 100)
    assert monitor.state == ARMED and number == 1
    assert monitor.active[0][0] == 0xFF30
    with pytest.raises(RuntimeError, match="staged settings refused, the capture is ARMED"):
        triggers.write_settings(session, 0, triggers.Settings())
    assert monitor.staged[0][0] == 0xFF30
    with pytest.raises(RuntimeError, match="TRIGGER_COMMIT 1 refused, the capture is ARMED"):
        triggers.commit(session)
    assert monitor.commit_number == 0


def test_sources_set_bits_five_and_six(session, monitor):
    assert triggers.set_sources(session, 3, enable=["oam_match", "threshold", "failed"]) == 0x62
    assert triggers.set_sources(session, 3, disable=["failed"]) == 0x60
    line = commands.read_register(session, "DIRECTION[3].TRIGGER_MASK")[0]
    assert line.endswith("bad_frame=0 oam_match=1 threshold=1")
    with pytest.raises(ValueError, match="no trigger source"):
        triggers.set_sources(session, 3, enable=["match"])


# Decoding

def test_trigger_log_record():
    full = [log.FULL_STAMP << 60 | (20 * 9000 & 0x1FFFF) << 41, 9000]
    stamp = 20 * 9000 + 4321
    word = log.TRIGGER << 60 | 2 << 58 | (stamp & 0x1FFFF) << 41 | 3 << 38 | 1 << (31 + THRESHOLD) | 0xBEEF
    records, end, problem = log.split(full + [word, 9400], 0)
    log.extend_stamps(records)
    assert problem is None and end == 4
    record = records[1]
    assert record.name == "trigger" and record.direction == 2 and record.stamp == stamp
    assert record.fields == {"cause": "event", "event": "threshold", "capture": 0xBEEF,
                             "trigger_time": f"{20 * 9400 * log.DECISION_NS:.3f}ns"}
    command = log.split([log.TRIGGER << 60 | (20 * 3 & 0x1FFFF) << 41 | 1 << 38 | 7, 3], 0)[0][0]
    assert command.fields == {"cause": "command", "event": "none", "capture": 7, "trigger_time": "32.000ns"}


def test_capture_state_and_descriptor_event_kind(session, monitor):
    monitor.state, monitor.cause, monitor.trigger_direction, monitor.event = 2, 3, 1, 1 << MATCH
    line = commands.read_register(session, "CORE.CAPTURE_STATE")[0]
    assert "cause=3 (event) direction=1 event=32 (oam_match)" in line
    record = ring.CaptureRecord(0x10, ring.Descriptor(ring.TRIGGER, 1, 3, 1 << THRESHOLD, 0), [])
    assert ring.describe(record).endswith("cause=event event=threshold")


def test_fire_counters_are_named(session, monitor):
    monitor.fire(0, MATCH, 1000)
    monitor.fire(3, THRESHOLD, 2000)
    monitor.fire(3, THRESHOLD, 3000)
    result = commands.counters(session)
    assert result.directions[0][27] == 1 and result.directions[3][28] == 2
    text = commands.format_counters(result)
    assert text[2 + 27].startswith("27 OAM matches") and text[2 + 27].split()[-4:] == ["1", "0", "0", "0"]
    assert text[2 + 28].startswith("28 threshold fires") and text[2 + 28].split()[-1] == "2"
    assert regs.DIRECTION_COUNTER_NAMES[27:29] == ["OAM matches", "threshold fires"]


# Command line

def test_trigger_commands(monitor, capsys):
    code, out, _ = run(monitor, capsys, "trigger", "match", "2", "--value", "10:xx", "body6=0x33/0x0F",
                       "--any-status")
    assert code == 0
    assert out == "direction 2 staged match type=0x10 body[6]=0x03/0x0F on any status, threshold off\n"
    code, out, _ = run(monitor, capsys, "trigger", "threshold", "2", "--level", "40", "--run", "3")
    assert code == 0 and "threshold below 40 for 3 samples" in out and "body[6]=0x03/0x0F" in out
    code, out, _ = run(monitor, capsys, "trigger", "enable", "2", "oam_match", "threshold")
    assert code == 0 and out == "direction 2 sources oam_match,threshold\n"
    code, out, _ = run(monitor, capsys, "trigger", "show", "2")
    assert code == 0
    assert out.splitlines() == [
        "direction 2 sources oam_match,threshold",
        "direction 2 staged match type=0x10 body[6]=0x03/0x0F on any status, threshold below 40 for 3 samples",
        "direction 2 active match any message, threshold off",
        "direction 2 staged differs from active until the next commit or arm",
        "last commit 0",
    ]
    code, out, _ = run(monitor, capsys, "trigger", "commit")
    assert code == 0 and out == "commit 1: staged settings of every direction loaded\n"
    code, out, _ = run(monitor, capsys, "trigger", "show", "2")
    assert "differs" not in out and out.splitlines()[-1] == "last commit 1"
    code, out, _ = run(monitor, capsys, "trigger", "match", "1", "length=1", "body8=0")
    assert code == 0 and "never matches: body[8] is masked but lies past the length 1" in out
    code, _, err = run(monitor, capsys, "trigger", "match", "1", "--value", "123")
    assert code == 4 and "whole hex bytes" in err


def test_capture_on_an_oam_match(monitor, capsys, tmp_path):
    """A fire at the arm triggers the capture, and every readout names its direction and kind."""
    assert run(monitor, capsys, "write", "CORE.TRIGGER_SOURCES", "2")[0] == 0
    assert run(monitor, capsys, "trigger", "enable", "1", "oam_match")[0] == 0
    monitor.timebase_hold = monitor.timebase_start + 900
    fire_stamp = monitor.timebase_hold * 20 - 3 * 2160
    monitor.log_append([log_stamp(log.FULL_STAMP, 0, monitor.timebase_start * 20), monitor.timebase_start])
    monitor.pre_script = [lambda m: m.fire(1, MATCH, fire_stamp)]
    code, out, _ = run(monitor, capsys, "capture", "--no-trigger", "--post", "10", "--pcap", str(tmp_path / "c.pcapng"))
    assert code == 0
    trigger_line = next(line for line in out.splitlines() if line.startswith("0x") and " trigger " in line)
    assert "dir 1" in trigger_line and trigger_line.endswith("cause=event event=oam_match")
    code, out, _ = run(monitor, capsys, "read", "CORE.CAPTURE_STATE")
    assert "cause=3 (event) direction=1 event=32 (oam_match)" in out
    code, out, _ = run(monitor, capsys, "log")
    trigger_line = next(line for line in out.splitlines() if line.startswith("trigger"))
    assert trigger_line.startswith("trigger    dir 1") and "cause=event event=oam_match capture=1" in trigger_line
    assert f"{fire_stamp * log.DECISION_NS:.3f} ns" in trigger_line
    assert trigger_line.endswith(f"trigger_time={monitor.timebase_hold * 20 * log.DECISION_NS:.3f}ns")
    monitor.fire(1, MATCH, fire_stamp + 100)
    assert monitor.counters[1][27] == 2 and monitor.global_counters[4] == 1
