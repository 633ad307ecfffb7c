"""Port traffic recorded by the top-level testbench, decoded by the PC client.

Run by `make client-traffic` after `make tb`, since it reads the pcap that a testbench case wrote.
"""

import functools
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "client"))

from pcsclient import capture, decode, logrecords, pcap  # noqa: E402
from pcsclient import protocol as p  # noqa: E402

CASE = os.environ.get("TRAFFIC_CASE", "capture_back_to_back")
CASES = Path(os.environ.get("TRAFFIC_CASES", ROOT / "build" / "tb" / "cases"))
MIN_FRAMES = 10


@pytest.fixture(scope="module")
def folder():
    path = CASES / CASE
    assert (path / "port.pcap").is_file(), f"{path / 'port.pcap'} is missing, the testbench case must run first"
    return path


@pytest.fixture(scope="module")
def traffic(folder):
    return decode.decode(folder / "port.pcap")


def datagrams(folder):
    for packet in pcap.read(folder / "port.pcap"):
        datagram = pcap.parse_udp(packet.data)
        if datagram is not None:
            yield datagram


def test_every_request_answered(folder, traffic):
    requests = set()
    answered = set()
    for datagram in datagrams(folder):
        if datagram.destination_port == p.MONITOR_PORT:
            request = p.Request.decode(datagram.payload)
            requests.add((request.session, request.sequence, request.opcode))
        elif datagram.source_port == p.MONITOR_PORT:
            response = p.Response.decode(datagram.payload)
            if not response.is_stream:
                answered.add((response.session, response.sequence, response.opcode))
    assert len(requests) > 20
    assert sorted(requests - answered) == []
    assert traffic.problems == []


def test_log_lines_decode(traffic):
    records = traffic.log_records()
    assert traffic.problems == []
    assert len(records) > 50
    lines = [logrecords.format_record(record) for record in logrecords.sort_by_stamp(records)]
    assert all(line.strip() for line in lines)
    assert {record.name for record in records} >= {"codeword", "full_stamp"}


@functools.cache
def model_frames(folder, direction):
    frames = []
    for line in (folder / f"d{direction}.frames").read_text().splitlines():
        _, _, _, length, status, _, data = line.split()
        frames.append((int(length), int(status, 16), bytes.fromhex(data) if data != "-" else b""))
    return frames


def test_captured_frames_match_the_model(folder, traffic):
    assert len(traffic.rings) == 1
    number = next(iter(traffic.rings))
    walk, _, _, _ = traffic.capture(number)
    frames = [record for record in walk.records if record.kind == capture.FRAME]
    assert len(frames) >= MIN_FRAMES, walk.stop

    # each direction's frames follow its model frames in order
    cursor = {}
    for record in frames:
        direction = record.descriptor.direction
        expected = model_frames(folder, direction)
        start = cursor.get(direction, 0)
        found = None
        for index in range(start, len(expected)):
            length, status, data = expected[index]
            if (record.descriptor.length == min(length, 2047) and record.descriptor.status & 0x3F == status
                    and record.frame_bytes() == data[:capture.STORED_BYTES]):
                found = index
                break
        assert found is not None, f"frame at 0x{record.address:06X} of direction {direction} matches no model frame"
        assert direction not in cursor or found == start, f"model frames {start} to {found - 1} missing"
        cursor[direction] = found + 1
