import pytest

from pcsclient import pcap
from pcsclient import protocol as p


def test_request_layout():
    request = p.Request(p.WRITE, 0xBEEF, 0x01020304, 0x0001_802C, 2, 0, p.words32([1, 0xFFFF_FFFF]))
    data = request.encode()
    assert data[:16] == bytes([1, 3, 0xBE, 0xEF, 1, 2, 3, 4, 0, 1, 0x80, 0x2C, 0, 2, 0, 0])
    assert p.Request.decode(data) == request and request.words() == [1, 0xFFFF_FFFF]


def test_response_layout_and_capture_statuses():
    statuses = [p.GOOD, p.CORRECTED, p.UNCORRECTABLE, p.INVALID, p.CORRECTED]
    data = p.words64([1, 2, 3, 4, 5]) + p.pack_statuses(statuses)
    assert p.pack_statuses(statuses) == bytes([0b11100100, 0b01])
    response = p.Response(p.CAPTURE_READ, 7, 9, 0x11223344, 5, p.OK, 1, 0x1F_FFFE, 5, 2, data)
    encoded = response.encode()
    assert encoded[8:24] == bytes([0x11, 0x22, 0x33, 0x44, 0, 5, 0, 1, 0, 0x1F, 0xFF, 0xFE, 0, 5, 0, 2])
    decoded = p.Response.decode(encoded)
    assert decoded.values == [1, 2, 3, 4, 5] and decoded.statuses == statuses and decoded.replayed


@pytest.mark.parametrize("opcode,status,count,length", [
    (p.READ, p.OK, 2, 4),
    (p.READ, p.ADDRESS, 0, 4),
    (p.LOG_READ, p.OK, 1, 4),
    (p.CAPTURE_READ, p.OK, 5, 40),
    (p.LOG_STREAM, p.OK, 1, 0),
])
def test_wrong_data_length_is_refused(opcode, status, count, length):
    response = p.Response(opcode, 1, 1, 0, 0, status, 0, 0, count, 0, bytes(length))
    with pytest.raises(p.ProtocolError):
        p.Response.decode(response.encode())


def test_short_packets_and_versions():
    with pytest.raises(p.ProtocolError):
        p.Response.decode(bytes(23))
    with pytest.raises(p.ProtocolError):
        p.Request.decode(bytes(15))
    response = p.Response(p.OPEN, 1, 0, 0, 0, p.OK, 0, 0, 0, 0, version=2)
    with pytest.raises(p.ProtocolError, match="version"):
        p.Response.decode(response.encode())


def test_udp_framing_round_trip():
    frame = pcap.udp_frame("02:00:00:00:00:01", "02:00:00:50:43:4d", "192.168.10.1", "192.168.10.2", 40000, 5040,
                           b"abc")
    assert len(frame) == 64 and pcap.fcs_good(frame)
    assert pcap.ip_checksum(frame[14:34]) == 0
    assert frame[20:22] == b"\x40\x00" and frame[22] == 64
    datagram = pcap.parse_udp(frame)
    assert datagram.payload == b"abc" and datagram.destination_port == 5040
    assert datagram.source_ip == "192.168.10.1"
    assert pcap.parse_udp(frame[:12] + b"\x08\x06" + frame[14:]) is None


def test_pcapng_round_trip(tmp_path):
    path = tmp_path / "two.pcapng"
    with pcap.PcapngWriter(path, ["direction 2", "direction 3"]) as writer:
        writer.write("direction 3", 5_000_000_123, b"\x01" * 61, 61, "first")
        writer.write("direction 2", 7, b"\x02" * 1536, 2047)
    packets = pcap.read(path)
    assert [(packet.interface, packet.time_ns, len(packet.data), packet.original_length, packet.comment)
            for packet in packets] == [(1, 5_000_000_123, 61, 61, "first"), (0, 7, 1536, 2047, "")]
    assert pcap.interface_names(path) == ["direction 2", "direction 3"]


def test_microsecond_pcap_is_read(tmp_path):
    path = tmp_path / "micro.pcap"
    with pcap.PcapWriter(path, nanoseconds=False) as writer:
        writer.write(3_000_004_000, b"\x00" * 60)
    assert pcap.read(path)[0].time_ns == 3_000_004_000


def test_other_link_type_is_an_error(tmp_path):
    path = tmp_path / "raw.pcap"
    with pcap.PcapWriter(path) as writer:
        writer.write(0, bytes(60))
    data = bytearray(path.read_bytes())
    data[20] = 101
    path.write_bytes(bytes(data))
    with pytest.raises(pcap.PcapError, match="link type 101"):
        pcap.read(path)
