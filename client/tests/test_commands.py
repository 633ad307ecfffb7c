import pytest

from fake_monitor import log_stamp
from pcsclient import commands
from pcsclient import logrecords as log
from pcsclient import protocol as p
from pcsclient import registers as regs
from pcsclient.__main__ import main
from pcsclient.session import MonitorError


def test_register_table_matches_the_map():
    typed = {
        "HOST.IDENTITY": 0x0_0000, "HOST.REQUESTS_REJECTED": 0x0_0070, "HOST.LOG_RELEASE": 0x0_002C,
        "DIRECTION[0].STATUS": 0x1_0000, "DIRECTION[2].TAP_TARGET[7]": 0x1_203C, "DIRECTION[3].OAM_BODY[14]": 0x1_3080,
        "DIRECTION[1].COUNTER[31]": 0x1_11F8, "CORE.TRIGGER_TIME_HIGH": 0x1_803C, "CORE.GLOBAL_COUNTER[7]": 0x1_8138,
        "SRAM.READ_TIMING": 0x2_0020, "SRAM.PAGE_TABLE[2047]": 0x2_9FFC, "CLOCK.CLOCK_COUNT[4]": 0x3_0014,
        "CLOCK.RESET_COUNT[8]": 0x3_0060, "CLOCK.SPI_RECEIVE": 0x3_009C, "RECEIVE[3].TAP_APPLIED[7]": 0x4_0320,
    }
    for name, address in typed.items():
        assert regs.BY_FULL_NAME[name].address == address, name
    assert len(regs.BY_ADDRESS) == len(regs.REGISTERS)
    assert regs.lookup("ARM").full_name == "CORE.ARM"
    assert regs.lookup("0x18034").name == "CAPTURE_STATE"
    assert regs.lookup("0x10104").name == "COUNTER[0].HIGH"
    with pytest.raises(KeyError, match="ambiguous"):
        regs.lookup("STATUS")
    with pytest.raises(KeyError):
        regs.lookup("NO_SUCH")


def test_every_register_of_the_table_reads(session, monitor):
    """The fake's map is typed apart from the client's table, so this checks one against the other."""
    failing = []
    for register in regs.REGISTERS:
        response = session.request(commands_read(register.address, register.words), check=False)
        if response.status != p.OK:
            failing.append(register.full_name)
    assert failing == []


def commands_read(address, count):
    from pcsclient.session import Operation
    return Operation(p.READ, address, count)


def test_fields_are_decoded(session, monitor):
    lines = commands.read_register(session, "DIRECTION[3].STATUS")
    assert lines == ["DIRECTION[3].STATUS = 0x00000009  lock=1 (VERIFY) rx_reset=0 clock_ok=1 cw_phase=0"]
    lines = commands.read_register(session, "HOST.IDENTITY", count=3)
    assert lines[0] == "HOST.IDENTITY = 0x50434D01" and lines[2].startswith("HOST.HOST_RESETS")


def test_counters_take_a_numbered_snapshot(session, monitor):
    monitor.counters[2][11] = 77
    monitor.global_counters[3] = 5
    first = commands.counters(session)
    assert first.snapshot == 1 and first.directions[2][11] == 77 and first.globals[3] == 5
    monitor.counters[2][11] = 1 << 40
    second = commands.counters(session, clear=True)
    assert second.snapshot == 2 and second.directions[2][11] == 1 << 40
    assert monitor.cleared == 2 and monitor.counters[2][11] == 0
    text = commands.format_counters(second)
    assert "good frames" in text[13] and str(1 << 40) in text[13]


def test_resent_snapshot_is_harmless(session, monitor):
    monitor.drop("response", lambda response: response.opcode == p.WRITE)
    result = commands.counters(session)
    assert result.snapshot == 1 and monitor.snapshot == 1 and session.replays == 1
    assert commands.command(session, "CORE.SNAPSHOT", 1) == p.OK
    assert commands.command(session, "CORE.SNAPSHOT", 3) == p.REFUSED


def test_status_lines(session, monitor):
    monitor.in_reset.add(4)
    lines = commands.status(session)
    assert lines[0] == "direction 0: DOMAIN_RESET"
    monitor.in_reset.clear()
    lines = commands.status(session)
    assert lines[2].startswith("direction 2: HUNT") and lines[1].startswith("direction 1: LOCKED")
    assert lines[4].startswith("clock rx0      : ok") and "count   80 (nominal 80)" in lines[8]


def fill_log(monitor, records):
    timebase = 2_000_000
    monitor.log_append([log_stamp(7, 0, timebase * 20), timebase])
    for k in range(records):
        stamp = timebase * 20 + 1000 * (records - k)
        monitor.log_append([log_stamp(1, k % 4, stamp, 3 << 30)])
        if k % 50 == 0:
            monitor.log_append([log_stamp(7, 0, timebase * 20), timebase])


def test_log_from_stream_and_reads_sorted(session, monitor):
    monitor.plain[0x024] = 0
    fill_log(monitor, 400)
    lost = []
    monitor.plain[0x024] = 1
    monitor.drop("response", lambda response: response.is_stream and lost.append(response.count) is None, times=2)
    result = commands.read_log(session, stream_seconds=0.2, release=True)
    assert result.problem is None and result.stream_packets >= 1
    assert len(lost) == 2 and result.read_words == sum(lost)
    codewords = [record for record in result.records if record.kind == log.CODEWORD]
    assert len(codewords) == 400
    lines = commands.format_log(result)
    stamps = [record.stamp for record in log.sort_by_stamp(result.records)]
    assert stamps == sorted(stamps)
    assert lines[0].startswith("full_stamp") or lines[0].startswith("codeword")
    assert monitor.release_index == result.end == monitor.write_index
    again = commands.read_log(session)
    assert again.records == [] and again.start == result.end


def test_log_read_by_index(session, monitor):
    monitor.plain[0x024] = 0
    fill_log(monitor, 30)
    result = commands.read_log(session, start=2, count=5)
    assert [record.index for record in result.records] == [2, 3, 5, 6]
    assert [record.name for record in result.records] == ["codeword", "full_stamp", "codeword", "codeword"]
    assert monitor.release_index == 0


def test_log_generation_changes_at_a_host_reset(session, monitor):
    monitor.plain[0x024] = 0
    fill_log(monitor, 5)
    generation = session.read(regs.address_of("LOG_GENERATION"))[0]
    monitor.host_reset()
    session.open()
    result = commands.read_log(session)
    assert result.generation == generation + 1
    assert [record.name for record in result.records] == ["restart", "full_stamp"]
    assert result.records[0].fields["domains"] == "host"
    with pytest.raises(MonitorError) as error:
        session.log_read(0, 1, generation)
    assert error.value.status == p.ADDRESS


def fill_ring(monitor, timebase, capacity=16):
    """A ring of capacity words, codeword entries between two full stamps, with the stream off."""
    monitor.plain[0x024] = 0
    monitor.log_capacity = capacity
    monitor.timebase_hold = timebase
    monitor.log_append([log_stamp(7, 0, 20 * timebase), timebase])
    for k in range(capacity - 4):
        assert monitor.log_append([log_stamp(1, k % 4, 20 * timebase + 100 * k)])
    monitor.log_append([log_stamp(7, 0, 20 * (timebase + 100)), timebase + 100])


def test_trigger_record_that_waited_in_a_full_ring(session, monitor):
    fill_ring(monitor, 160_000)
    monitor.timebase_hold = 167_156
    commands.trigger(session, commands.arm(session, 0, 100))
    assert commands.read_register(session, "CORE.TRIGGER_TIME_LOW") == [f"CORE.TRIGGER_TIME_LOW = 0x{3_343_120:08X}"]
    assert monitor.trigger_time == 3_343_120 and monitor.log_waiting

    monitor.timebase_hold = 167_156 + 13_108
    assert len(commands.read_log(session, release=True).records) == 14
    result = commands.read_log(session, release=True)
    assert result.problem is None and [record.name for record in result.records] == ["full_stamp", "trigger"]
    full, trigger = result.records
    assert full.stamp - 3_343_120 >= 1 << 18
    assert trigger.stamp == 3_343_120
    line = next(line for line in commands.format_log(result) if line.startswith("trigger"))
    assert f"{3_343_120 * log.DECISION_NS:.3f} ns" in line and "cause=command event=none capture=1" in line
    assert line.endswith(f"trigger_time={3_343_120 * log.DECISION_NS:.3f}ns")


def test_overflow_record_of_drops_long_after_the_full_stamp(session, monitor):
    fill_ring(monitor, 50_000)
    monitor.timebase_hold = 70_000
    first_stamp = 20 * 70_000 - 173
    assert not monitor.log_append([log_stamp(1, 2, first_stamp)])
    assert not monitor.log_append([log_stamp(3, 1, first_stamp + 2160, 1 << 36)])
    assert not monitor.log_append([log_stamp(1, 2, first_stamp + 4320)])

    # Release only half the ring, so the overflow record is read behind the second full stamp
    monitor.timebase_hold = 70_500
    assert len(commands.read_log(session, count=8, release=True).records) == 7
    result = commands.read_log(session, release=True)
    names = [record.name for record in result.records]
    assert result.problem is None and names == ["codeword"] * 6 + ["full_stamp", "overflow", "full_stamp"]
    overflow = result.records[7]
    assert overflow.stamp == first_stamp
    assert overflow.fields == dict(dropped=3, d0="0/0/0/0", d1="0/0/1/0", d2="2/0/0/0", d3="0/0/0/0",
                                   first_drop_time=f"{20 * 70_000 * log.DECISION_NS:.3f}ns")
    assert monitor.global_counters[1:3] == [3, 1]
