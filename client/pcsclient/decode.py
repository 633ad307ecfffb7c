"""Recorded port traffic: requests and responses, the log it carried and the capture it read."""

from dataclasses import dataclass, field

from . import capture as ring
from . import logrecords
from . import pcap
from . import protocol as p
from . import registers as regs

RING_STATE = regs.BY_FULL_NAME["SRAM.RING_STATE"].address
PAGE_TABLE = regs.BY_FULL_NAME["SRAM.PAGE_TABLE[0]"].address


@dataclass
class Traffic:
    lines: list = field(default_factory=list)
    logs: dict = field(default_factory=dict)
    rings: dict = field(default_factory=dict)
    registers: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)

    def log_records(self):
        """Records of every generation seen, each contiguous run parsed from its first index."""
        records = []
        for generation in sorted(self.logs):
            assembler = self.logs[generation]
            starts = sorted(index for index in assembler.words if (index - 1) & 0xFFFF_FFFF not in assembler.words)
            for start in starts:
                found, _, problem = assembler.records(start)
                records += found
                if problem:
                    self.problems.append(f"log generation {generation}: {problem}")
        return records

    def capture(self, number):
        """The walk of one capture's recorded ring words, with the freeze address and W when the
        traffic read them, and otherwise from the end of the first read, which is the freeze
        address for this client."""
        image, first_end = self.rings[number]
        freeze_word = self.registers.get(RING_STATE + 12)
        written_low = self.registers.get(RING_STATE + 4)
        written_high = self.registers.get(RING_STATE + 8)
        if freeze_word is not None and freeze_word >> 31:
            freeze = freeze_word & 0x1F_FFFF
        else:
            freeze = first_end
        if written_low is not None and written_high is not None:
            written = written_high << 32 | written_low
        else:
            written = ring.RING_WORDS + freeze + 1
        table = [self.registers.get(PAGE_TABLE + 4 * page, 0) for page in range(ring.PAGES)]
        trigger = self.registers.get(RING_STATE + 16)
        trigger_address = trigger & 0x1F_FFFF if trigger is not None and trigger >> 31 else None
        return ring.walk(image, freeze, written, table), freeze, trigger_address, written


def decode(path):
    traffic = Traffic()
    requests = {}
    start = None
    for packet in pcap.read(path):
        start = packet.time_ns if start is None else start
        when = f"{(packet.time_ns - start) / 1000:12.3f} us"
        datagram = pcap.parse_udp(packet.data)
        if datagram is None:
            kind = "ARP" if packet.data[12:14] == b"\x08\x06" else "non-UDP"
            traffic.lines.append(f"{when} {kind} frame of {len(packet.data)} bytes")
            continue
        route = (f"{datagram.source_ip}:{datagram.source_port} > "
                 f"{datagram.destination_ip}:{datagram.destination_port}")
        try:
            if datagram.destination_port == p.MONITOR_PORT:
                request = p.Request.decode(datagram.payload)
                requests[(request.session, request.sequence)] = request
                traffic.lines.append(f"{when} {route} {request.describe()}")
            elif datagram.source_port == p.MONITOR_PORT:
                response = p.Response.decode(datagram.payload)
                traffic.lines.append(f"{when} {route} {response.describe()}")
                _take(traffic, response, requests.get((response.session, response.sequence)))
            else:
                traffic.lines.append(f"{when} {route} UDP of {len(datagram.payload)} bytes, not the monitor's port")
        except p.ProtocolError as error:
            traffic.lines.append(f"{when} {route} malformed: {error}")
            traffic.problems.append(str(error))
    return traffic


def _take(traffic, response, request):
    if response.status != p.OK and not response.is_stream:
        return
    if response.opcode == p.READ:
        for offset, value in enumerate(response.values):
            traffic.registers[response.address + 4 * offset] = value
    elif response.opcode in (p.LOG_STREAM, p.LOG_READ):
        assembler = traffic.logs.setdefault(response.generation, logrecords.LogAssembler(response.generation))
        assembler.add(response.address, response.values, response.generation)
    elif response.opcode == p.CAPTURE_READ:
        if request is None or request.opcode != p.CAPTURE_READ:
            traffic.problems.append(f"CAPTURE_READ response at 0x{response.address:06X} without its request")
            return
        if request.number not in traffic.rings:
            end = (response.address + response.count - 1) % ring.RING_WORDS
            traffic.rings[request.number] = (ring.RingImage(), end)
        traffic.rings[request.number][0].add(response)
