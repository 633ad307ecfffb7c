import numpy as np
import pytest

from pcsclient import capture as ring
from pcsclient import commands, pcap
from pcsclient import protocol as p
from pcsclient.logrecords import DECISION_NS


def frame(direction, number, length):
    body = bytes([0x02, 0, 0, 0, direction, number]) + bytes((number + i) & 0xFF for i in range(length - 10))
    return body + pcap.fcs(body)


def script(frames):
    return [lambda m, d=d, data=data, stamp=stamp: m.capture_frame(d, data, stamp) for d, data, stamp in frames]


def scripted(monitor, count, length=1500, start=None):
    """Frames alternating between the two directions of link 0, one every 12 us."""
    start = start if start is not None else monitor.timebase_start * 20 + 1_000_000
    return [(k % 2, frame(k % 2, k, length), start + 22_500 * k) for k in range(count)]


def test_descriptor_round_trip():
    descriptor = ring.Descriptor(ring.FRAME, 3, 1522, 0x41, -12345)
    assert ring.Descriptor.decode(descriptor.encode()) == descriptor
    assert descriptor.payload_words == 191
    assert ring.Descriptor(ring.FRAME, 0, 2047, 0x40, 0).payload_words == 192
    assert ring.Descriptor(ring.FULL_STAMP, 0, 0, 0, 0).payload_words == 1


def test_capture_of_both_directions(session, monitor, tmp_path):
    frames = scripted(monitor, 12, length=300)
    monitor.pre_script = script(frames[:6])
    monitor.post_script = script(frames[6:]) + [lambda m: m.capture_marker(ring.LOCK_LOSS, 1, frames[-1][2] + 900)]
    number = commands.arm(session, 0, 200)
    commands.trigger(session, number)
    commands.wait_frozen(session, number, 2.0)
    result = commands.read_capture(session)
    assert result.number == number == 1
    records = result.walk.records
    found = [(record.descriptor.direction, record.frame_bytes(), record.stamp)
             for record in records if record.kind == ring.FRAME]
    kinds = [record.name for record in records]
    assert kinds[0] == "full_stamp" and "trigger" in kinds
    # The freeze falls on the first descriptor once 200 words follow the trigger
    post = kinds[kinds.index("trigger") + 1:]
    assert post == ["frame"] * 6
    assert found == frames
    assert result.walk.stop == "oldest word of the capture" and not result.walk.damaged

    path = tmp_path / "capture.pcapng"
    assert commands.write_frames(path, records) == 12
    packets = pcap.read(path)
    assert pcap.interface_names(path) == ["direction 0", "direction 1"]
    assert [packet.data for packet in packets] == [data for _, data, _ in frames]
    assert [packet.interface for packet in packets] == [d for d, _, _ in frames]
    assert [packet.time_ns for packet in packets] == [round(stamp * DECISION_NS) for _, _, stamp in frames]
    assert all(pcap.fcs_good(packet.data) for packet in packets)
    assert "dir 1" in packets[1].comment and "length=300" in packets[1].comment

    summary = ring.summary(result.walk, result.freeze_address, result.trigger_address, result.written, number)
    assert "trigger    dir 0" in summary and "cause=command" in summary and "full_stamp" in summary
    assert "12 frames" in summary


def test_damaged_descriptor_uses_the_page_table(session, monitor):
    frames = scripted(monitor, 24)
    monitor.pre_script = script(frames[:4])
    monitor.post_script = script(frames[4:])
    number = commands.arm(session, 0, 3700)
    commands.trigger(session, number)
    commands.wait_frozen(session, number, 2.0)
    clean = commands.read_capture(session).walk.records
    addresses = [record.address for record in clean if record.kind == ring.FRAME]
    assert len(addresses) == 24

    # The second frame descriptor of page 2 is hit, so it and the one before it in that page are lost
    in_page = [address for address in addresses if address // ring.PAGE_WORDS == 2]
    assert len(in_page) >= 3
    damaged = in_page[1]
    monitor.corrupt[damaged] = p.UNCORRECTABLE
    result = commands.read_capture(session).walk
    lost = {address for address in addresses if address // ring.PAGE_WORDS == 2 and address <= damaged}
    kept = [record.address for record in result.records if record.kind == ring.FRAME]
    assert result.damaged == [damaged]
    assert kept == [address for address in addresses if address not in lost]
    after = [record for record in result.records if record.address > damaged]
    assert after[0].uncertain and after[0].stamp is not None

    # A corrected word only counts
    monitor.corrupt = {addresses[3] - 5: p.CORRECTED}
    result = commands.read_capture(session).walk
    assert [record.address for record in result.records if record.kind == ring.FRAME] == addresses
    assert sum(record.corrected for record in result.records) == 1


def test_wait_covers_post_trigger_writing(session, monitor):
    monitor.post_script = []
    number = commands.arm(session, 1, 40)
    commands.trigger(session, number)
    state = commands.wait_frozen(session, number, 2.0)
    assert state & 3 == 3 and state >> 16 == number
    result = commands.read_capture(session)
    assert all(record.kind in (ring.FULL_STAMP, ring.TRIGGER) for record in result.walk.records)


def test_post_trigger_limit_and_refusals(session, monitor):
    with pytest.raises(ValueError):
        commands.arm(session, 0, ring.POST_TRIGGER_LIMIT + 1)
    response = session.request(commands_write("CORE.POST_TRIGGER_WORDS", ring.POST_TRIGGER_LIMIT + 1), check=False)
    assert response.status == p.REFUSED
    number = commands.arm(session, 0, 100)
    assert commands.command(session, "CORE.ARM", number) == p.OK
    assert commands.command(session, "CORE.ARM", number + 5) == p.REFUSED
    assert commands.command(session, "CORE.TRIGGER", number + 1) == p.REFUSED


def commands_write(name, value):
    from pcsclient.registers import address_of
    from pcsclient.session import Operation
    return Operation(p.WRITE, address_of(name), 1, data=p.words32([value]))


def test_reads_outside_the_capture_are_invalid(session, monitor):
    monitor.pre_script = script(scripted(monitor, 2, length=100))
    number = commands.arm(session, 0, 10)
    commands.trigger(session, number)
    commands.wait_frozen(session, number, 2.0)
    response = session.capture_read(0, 168, number)[0]
    written = monitor.written
    assert response.statuses[:written] == [p.GOOD] * written
    assert set(response.statuses[written:]) == {p.INVALID}
    stale = session.capture_read(0, 4, number - 1)[0]
    assert stale.statuses == [p.INVALID] * 4


class RingBuilder:
    """A ring written as the formatter would, in numpy arrays, for walks that wrap."""

    def __init__(self):
        self.words = np.zeros(ring.RING_WORDS, dtype=np.uint64)
        self.status = np.zeros(ring.RING_WORDS, dtype=np.uint8)
        self.table = [0] * ring.PAGES
        self.written = 0
        self.base = 0

    def word(self, value):
        address = self.written % ring.RING_WORDS
        if address % ring.PAGE_WORDS == 0:
            self.table[address // ring.PAGE_WORDS] = 0
        self.words[address] = value
        self.written += 1
        return address

    def record(self, payload, descriptor):
        for value in payload:
            self.word(value)
        address = self.word(descriptor.encode())
        self.table[address // ring.PAGE_WORDS] = 0x8000 | address % ring.PAGE_WORDS
        return address

    def fetch(self, address):
        return int(self.words[address]), int(self.status[address])


def test_walk_after_the_ring_wrapped():
    builder = RingBuilder()
    timebase = 10_000
    addresses = []
    k = 0
    while builder.written < ring.RING_WORDS + 50_000:
        if k % 40 == 0:
            timebase += 5_000
            builder.base = timebase
            builder.record([timebase], ring.Descriptor(ring.FULL_STAMP, 0, 0, 0, 0))
        length = 1536 + (k % 3) * 200
        payload = [k] * (-(-min(length, 1536) // 8))
        addresses.append((builder.written, k))
        builder.record(payload, ring.Descriptor(ring.FRAME, k % 2, length, 0x40, 7 * k % 1000))
        k += 1
    freeze = (builder.written - 1) % ring.RING_WORDS
    result = ring.walk(builder.fetch, freeze, builder.written, builder.table)
    frames = [record for record in result.records if record.kind == ring.FRAME]
    assert frames[-1].payload[0] == k - 1
    oldest = builder.written - ring.RING_WORDS
    expected = [number for first, number in addresses if first >= oldest]
    assert [record.payload[0] for record in frames] == expected
    assert result.stop.startswith(("oldest", "record")) and oldest > 0
    assert len(expected) > 10_000
    assert frames[-1].stamp == 20 * timebase + 7 * (k - 1) % 1000


def test_reset_during_the_wait_is_reported(session, monitor):
    number = commands.arm(session, 0, 100)
    with monitor.lock:
        monitor._capture_reset()
    with pytest.raises(RuntimeError, match="IDLE"):
        commands.wait_frozen(session, number, 1.0)
