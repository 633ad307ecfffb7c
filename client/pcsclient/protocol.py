"""Request, response and stream packet layouts of the host port."""

import struct
from dataclasses import dataclass, field

VERSION = 1
MONITOR_PORT = 5040
MONITOR_ADDRESS = "192.168.10.2"
WINDOW = 8

# Opcodes
OPEN = 0x01
READ = 0x02
WRITE = 0x03
LOG_READ = 0x04
CAPTURE_READ = 0x05
LOG_STREAM = 0x80

OPCODE_NAMES = {
    OPEN: "OPEN",
    READ: "READ",
    WRITE: "WRITE",
    LOG_READ: "LOG_READ",
    CAPTURE_READ: "CAPTURE_READ",
    LOG_STREAM: "LOG_STREAM",
}

COUNT_LIMITS = {OPEN: (0, 0), READ: (1, 256), WRITE: (1, 256), LOG_READ: (1, 181), CAPTURE_READ: (1, 168)}

# Statuses
OK = 0
STALE = 1
SESSION = 2
BAD_REQUEST = 3
ADDRESS = 4
DOMAIN_RESET = 5
REFUSED = 6

STATUS_NAMES = {
    OK: "OK",
    STALE: "STALE",
    SESSION: "SESSION",
    BAD_REQUEST: "BAD_REQUEST",
    ADDRESS: "ADDRESS",
    DOMAIN_RESET: "DOMAIN_RESET",
    REFUSED: "REFUSED",
}

# Capture word statuses
GOOD = 0
CORRECTED = 1
UNCORRECTABLE = 2
INVALID = 3

WORD_STATUS_NAMES = {GOOD: "good", CORRECTED: "corrected", UNCORRECTABLE: "uncorrectable", INVALID: "invalid"}

REPLAYED = 0x01

REQUEST_HEADER = struct.Struct(">BBHIIHH")
RESPONSE_HEADER = struct.Struct(">BBHIIHBBIHH")


class ProtocolError(Exception):
    """A packet that breaks the layouts or the rules of the protocol."""


def opcode_name(opcode):
    return OPCODE_NAMES.get(opcode, f"opcode 0x{opcode:02X}")


def status_name(status):
    return STATUS_NAMES.get(status, f"status {status}")


@dataclass
class Request:
    opcode: int
    session: int
    sequence: int
    address: int = 0
    count: int = 0
    number: int = 0
    data: bytes = b""
    version: int = VERSION

    def encode(self):
        header = REQUEST_HEADER.pack(self.version, self.opcode, self.session, self.sequence, self.address,
                                     self.count, self.number)
        return header + self.data

    @classmethod
    def decode(cls, payload):
        if len(payload) < REQUEST_HEADER.size:
            raise ProtocolError(f"request of {len(payload)} bytes is shorter than its header")
        version, opcode, session, sequence, address, count, number = REQUEST_HEADER.unpack_from(payload)
        return cls(opcode, session, sequence, address, count, number, bytes(payload[REQUEST_HEADER.size:]),
                   version)

    def words(self):
        """Write data as 32-bit values."""
        return list(struct.unpack(f">{len(self.data) // 4}I", self.data[:len(self.data) // 4 * 4]))

    def describe(self):
        text = (f"request {opcode_name(self.opcode)} session 0x{self.session:04X} sequence {self.sequence} "
                f"address 0x{self.address:08X} count {self.count} number {self.number}")
        if self.opcode == WRITE:
            text += " data " + " ".join(f"0x{value:08X}" for value in self.words())
        return text


@dataclass
class Response:
    opcode: int
    session: int
    sequence: int
    epoch: int
    open_number: int
    status: int
    flags: int
    address: int
    count: int
    generation: int
    data: bytes = b""
    version: int = VERSION
    values: list = field(default_factory=list)
    statuses: list = field(default_factory=list)

    @property
    def replayed(self):
        return bool(self.flags & REPLAYED)

    @property
    def is_stream(self):
        return self.opcode == LOG_STREAM

    def encode(self):
        header = RESPONSE_HEADER.pack(self.version, self.opcode, self.session, self.sequence, self.epoch,
                                      self.open_number, self.status, self.flags, self.address, self.count,
                                      self.generation)
        return header + self.data

    @classmethod
    def decode(cls, payload):
        """Header and data, with the data checked against opcode, status and count."""
        if len(payload) < RESPONSE_HEADER.size:
            raise ProtocolError(f"response of {len(payload)} bytes is shorter than its header")
        fields = RESPONSE_HEADER.unpack_from(payload)
        version = fields[0]
        response = cls(*fields[1:], data=bytes(payload[RESPONSE_HEADER.size:]), version=version)
        if version != VERSION:
            raise ProtocolError(f"response version {version}, expected {VERSION}")
        response._unpack()
        return response

    def _unpack(self):
        data = self.data
        carries = self.status == OK or self.opcode == LOG_STREAM
        if self.opcode == READ and carries:
            expected = 4 * self.count
        elif self.opcode in (LOG_READ, LOG_STREAM) and carries:
            expected = 8 * self.count
        elif self.opcode == CAPTURE_READ and carries:
            expected = 8 * self.count + (self.count + 3) // 4
        else:
            expected = 0
        if len(data) != expected:
            raise ProtocolError(f"{opcode_name(self.opcode)} response with status {status_name(self.status)} "
                                f"and count {self.count} carries {len(data)} data bytes, expected {expected}")
        if self.opcode == READ:
            self.values = list(struct.unpack(f">{self.count if carries else 0}I", data))
        elif self.opcode in (LOG_READ, LOG_STREAM):
            self.values = list(struct.unpack(f">{self.count if carries else 0}Q", data))
        elif self.opcode == CAPTURE_READ and carries:
            self.values = list(struct.unpack_from(f">{self.count}Q", data))
            self.statuses = unpack_statuses(data[8 * self.count:], self.count)

    def describe(self):
        kind = "stream" if self.is_stream else "response"
        text = (f"{kind} {opcode_name(self.opcode)} session 0x{self.session:04X} sequence {self.sequence} "
                f"epoch 0x{self.epoch:08X} open {self.open_number} {status_name(self.status)}"
                f"{' replayed' if self.replayed else ''} address 0x{self.address:08X} count {self.count} "
                f"generation {self.generation}")
        if self.opcode == READ and self.values:
            text += " data " + " ".join(f"0x{value:08X}" for value in self.values)
        return text


def pack_statuses(statuses):
    """Two bits per capture word, word j in bits [2(j mod 4)+1 : 2(j mod 4)] of byte j // 4."""
    packed = bytearray((len(statuses) + 3) // 4)
    for j, status in enumerate(statuses):
        packed[j // 4] |= (status & 3) << (2 * (j % 4))
    return bytes(packed)


def unpack_statuses(packed, count):
    return [(packed[j // 4] >> (2 * (j % 4))) & 3 for j in range(count)]


def words32(values):
    return b"".join(struct.pack(">I", value & 0xFFFFFFFF) for value in values)


def words64(values):
    return b"".join(struct.pack(">Q", value & 0xFFFFFFFFFFFFFFFF) for value in values)
