"""pcap and pcapng files, and the Ethernet, IPv4 and UDP framing of the host port."""

import struct
import zlib
from dataclasses import dataclass

LINKTYPE_ETHERNET = 1
PCAP_MICRO = 0xA1B2C3D4
PCAP_NANO = 0xA1B23C4D
PCAPNG_SECTION = 0x0A0D0D0A
PCAPNG_INTERFACE = 0x00000001
PCAPNG_SIMPLE = 0x00000003
PCAPNG_ENHANCED = 0x00000006
BYTE_ORDER_MAGIC = 0x1A2B3C4D


class PcapError(Exception):
    """A file that is not a readable pcap or pcapng."""


@dataclass
class Packet:
    time_ns: int
    data: bytes
    original_length: int
    interface: int = 0
    comment: str = ""


# Classic pcap

class PcapWriter:
    def __init__(self, path, nanoseconds=True):
        self.file = open(path, "wb")
        self.nanoseconds = nanoseconds
        magic = PCAP_NANO if nanoseconds else PCAP_MICRO
        self.file.write(struct.pack("<IHHiIII", magic, 2, 4, 0, 0, 65535, LINKTYPE_ETHERNET))

    def write(self, time_ns, data, original_length=None):
        seconds, fraction = divmod(int(time_ns), 1_000_000_000)
        if not self.nanoseconds:
            fraction //= 1000
        self.file.write(struct.pack("<IIII", seconds, fraction, len(data), original_length or len(data)))
        self.file.write(data)

    def close(self):
        self.file.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


def _read_pcap(data):
    magic_little = struct.unpack_from("<I", data)[0]
    if magic_little in (PCAP_MICRO, PCAP_NANO):
        order = "<"
    else:
        order = ">"
    magic, major, minor, _, _, _, linktype = struct.unpack_from(order + "IHHiIII", data)
    if magic not in (PCAP_MICRO, PCAP_NANO):
        raise PcapError(f"magic 0x{magic:08X} is not pcap")
    if linktype != LINKTYPE_ETHERNET:
        raise PcapError(f"link type {linktype}, only Ethernet (1) is read")
    scale = 1 if magic == PCAP_NANO else 1000
    packets = []
    position = 24
    while position < len(data):
        if position + 16 > len(data):
            raise PcapError(f"record header cut at byte {position}")
        seconds, fraction, included, original = struct.unpack_from(order + "IIII", data, position)
        position += 16
        if position + included > len(data):
            raise PcapError(f"record of {included} bytes cut at byte {position}")
        packets.append(Packet(seconds * 1_000_000_000 + fraction * scale, data[position:position + included],
                              original))
        position += included
    return packets


# pcapng

def _option(code, value):
    return struct.pack("<HH", code, len(value)) + value + bytes(-len(value) % 4)


def _block(kind, body):
    length = 12 + len(body)
    return struct.pack("<II", kind, length) + body + struct.pack("<I", length)


class PcapngWriter:
    """One interface per link direction, nanosecond stamps, frames with their FCS."""

    def __init__(self, path, interfaces):
        self.file = open(path, "wb")
        options = _option(4, b"pcsclient") + _option(0, b"")
        self.file.write(_block(PCAPNG_SECTION, struct.pack("<IHHq", BYTE_ORDER_MAGIC, 1, 0, -1) + options))
        self.interfaces = {}
        for name in interfaces:
            options = (_option(2, name.encode()) + _option(9, bytes([9])) + _option(13, bytes([4]))
                       + _option(0, b""))
            self.file.write(_block(PCAPNG_INTERFACE, struct.pack("<HHI", LINKTYPE_ETHERNET, 0, 0) + options))
            self.interfaces[name] = len(self.interfaces)

    def write(self, interface, time_ns, data, original_length=None, comment=""):
        index = self.interfaces[interface]
        time_ns = int(time_ns)
        body = struct.pack("<IIIII", index, time_ns >> 32, time_ns & 0xFFFFFFFF, len(data),
                           original_length or len(data))
        body += data + bytes(-len(data) % 4)
        if comment:
            body += _option(1, comment.encode()) + _option(0, b"")
        self.file.write(_block(PCAPNG_ENHANCED, body))

    def close(self):
        self.file.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


def _options(data, order):
    options = {}
    position = 0
    while position + 4 <= len(data):
        code, length = struct.unpack_from(order + "HH", data, position)
        position += 4
        if code == 0:
            break
        options.setdefault(code, []).append(data[position:position + length])
        position += length + (-length % 4)
    return options


def _read_pcapng(data):
    packets = []
    interfaces = []
    order = "<"
    position = 0
    while position < len(data):
        if position + 12 > len(data):
            raise PcapError(f"block header cut at byte {position}")
        kind = struct.unpack_from("<I", data, position)[0]
        if kind == PCAPNG_SECTION:
            magic = struct.unpack_from("<I", data, position + 8)[0]
            order = "<" if magic == BYTE_ORDER_MAGIC else ">"
            if struct.unpack_from(order + "I", data, position + 8)[0] != BYTE_ORDER_MAGIC:
                raise PcapError("pcapng section without its byte-order magic")
            interfaces = []
        kind, length = struct.unpack_from(order + "II", data, position)
        if length < 12 or length % 4 or position + length > len(data):
            raise PcapError(f"block of length {length} at byte {position} is malformed")
        body = data[position + 8:position + length - 4]
        if kind == PCAPNG_INTERFACE:
            linktype = struct.unpack_from(order + "H", body)[0]
            options = _options(body[8:], order)
            resolution = options.get(9, [bytes([6])])[0][0]
            scale = 10 ** (9 - resolution) if not resolution & 0x80 else None
            if scale is None or resolution > 9:
                raise PcapError(f"interface time resolution 0x{resolution:02X} is not handled")
            name = options.get(2, [b""])[0].decode(errors="replace")
            interfaces.append((linktype, scale, name))
        elif kind == PCAPNG_ENHANCED:
            index, high, low, captured, original = struct.unpack_from(order + "IIIII", body)
            if index >= len(interfaces):
                raise PcapError(f"packet names interface {index}, which is not described")
            linktype, scale, _ = interfaces[index]
            if linktype != LINKTYPE_ETHERNET:
                raise PcapError(f"link type {linktype}, only Ethernet (1) is read")
            frame = body[20:20 + captured]
            options = _options(body[20 + captured + (-captured % 4):], order)
            comment = options.get(1, [b""])[0].decode(errors="replace")
            packets.append(Packet((high << 32 | low) * scale, frame, original, index, comment))
        elif kind == PCAPNG_SIMPLE:
            original = struct.unpack_from(order + "I", body)[0]
            packets.append(Packet(0, body[4:4 + original], original))
        position += length
    return packets


def read(path):
    """Every packet of a pcap or pcapng file."""
    with open(path, "rb") as file:
        data = file.read()
    if len(data) < 24:
        raise PcapError(f"{path} is too short for a capture file")
    if struct.unpack_from("<I", data)[0] == PCAPNG_SECTION:
        return _read_pcapng(data)
    return _read_pcap(data)


def interface_names(path):
    with open(path, "rb") as file:
        data = file.read()
    names = []
    position = 0
    while position + 12 <= len(data):
        kind, length = struct.unpack_from("<II", data, position)
        if kind == PCAPNG_INTERFACE:
            names.append(_options(data[position + 16:position + length - 4], "<").get(2, [b""])[0].decode())
        position += length
    return names


# Ethernet, IPv4 and UDP

def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def fcs_good(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def ip_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip_bytes(text):
    return bytes(int(part) for part in text.split("."))


def udp_frame(source_mac, destination_mac, source_ip, destination_ip, source_port, destination_port, payload,
              with_fcs=True):
    """An Ethernet II frame with IPv4 (TTL 64, don't fragment) and UDP (zero checksum)."""
    udp = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 0, 0x4000, 64, 17, 0, ip_bytes(source_ip),
                         ip_bytes(destination_ip))
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    frame = mac_bytes(destination_mac) + mac_bytes(source_mac) + b"\x08\x00" + header + udp
    frame += bytes(max(0, 60 - len(frame)))
    return frame + fcs(frame) if with_fcs else frame


@dataclass
class Datagram:
    source_ip: str
    destination_ip: str
    source_port: int
    destination_port: int
    payload: bytes


def parse_udp(frame):
    """The UDP datagram in an Ethernet II frame, or None for anything else (ARP, other protocols)."""
    if len(frame) < 42 or frame[12:14] != b"\x08\x00":
        return None
    header = frame[14:34]
    if header[0] != 0x45 or header[9] != 17:
        return None
    total = struct.unpack_from(">H", header, 2)[0]
    if total < 28 or 14 + total > len(frame):
        return None
    source_port, destination_port, length, _ = struct.unpack_from(">HHHH", frame, 34)
    if length < 8 or 20 + length > total:
        return None
    source = ".".join(str(b) for b in header[12:16])
    destination = ".".join(str(b) for b in header[16:20])
    return Datagram(source, destination, source_port, destination_port, bytes(frame[42:34 + length]))
