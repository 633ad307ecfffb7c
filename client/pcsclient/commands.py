"""What the command line does with a session: registers, counters, status, log and capture."""

import time
from dataclasses import dataclass

from . import capture as ring
from . import logrecords
from . import protocol as p
from . import registers as regs
from .pcap import PcapngWriter
from .session import MonitorError

def address(name):
    return regs.BY_FULL_NAME[name].address


# Registers

def read_register(session, name, count=1):
    """Text lines for count registers from the one named."""
    register = regs.lookup(name)
    words = register.words * count if count > 1 or register.words == 2 else count
    values = session.read(register.address, words)
    lines = []
    position = 0
    while position < len(values):
        here = regs.lookup(hex(register.address + 4 * position))
        if here.words == 2 and position + 1 < len(values):
            lines.append(here.describe(values[position + 1] << 32 | values[position]))
            position += 2
        else:
            lines.append(here.describe(values[position]))
            position += 1
    return lines


def write_register(session, name, values):
    register = regs.lookup(name)
    session.write(register.address, values)
    return register


def command(session, name, number):
    """A command register write. Returns the response status instead of raising on REFUSED."""
    try:
        session.command(address(name), number)
        return p.OK
    except MonitorError as error:
        if error.status == p.REFUSED:
            return p.REFUSED
        raise


# Counters

@dataclass
class Counters:
    snapshot: int
    directions: list
    globals: list


def pairs(values):
    return [values[2 * i + 1] << 32 | values[2 * i] for i in range(len(values) // 2)]


def snapshot(session):
    """Take the next snapshot by its number. A resent or repeated write is answered OK."""
    latest = session.read(address("CORE.SNAPSHOT"))[0] & 0xFFFF
    number = (latest + 1) & 0xFFFF
    if command(session, "CORE.SNAPSHOT", number) == p.REFUSED:
        latest = session.read(address("CORE.SNAPSHOT"))[0] & 0xFFFF
        if latest != number:
            raise RuntimeError(f"SNAPSHOT {number} refused, the latest snapshot is {latest}")
    return number


def counters(session, clear=False):
    number = snapshot(session)
    directions = []
    for d in range(regs.DIRECTIONS):
        directions.append(pairs(session.read(address(f"DIRECTION[{d}].COUNTER[0]"), 2 * regs.DIRECTION_COUNTERS)))
    global_values = pairs(session.read(address("CORE.GLOBAL_COUNTER[0]"), 2 * regs.GLOBAL_COUNTERS))
    if clear and command(session, "CORE.CLEAR", number) == p.REFUSED:
        raise RuntimeError(f"CLEAR {number} refused")
    return Counters(number, directions, global_values)


def format_counters(result):
    lines = [f"snapshot {result.snapshot}",
             f"{'i':>2} {'counter':<28}" + "".join(f"{'direction ' + str(d):>20}" for d in range(regs.DIRECTIONS))]
    for i, name in enumerate(regs.DIRECTION_COUNTER_NAMES[:29]):
        lines.append(f"{i:>2} {name:<28}" + "".join(f"{values[i]:>20}" for values in result.directions))
    lines.append("")
    lines.append(f"{'i':>2} {'global counter':<28}{'value':>20}")
    for i, name in enumerate(regs.GLOBAL_COUNTER_NAMES):
        lines.append(f"{i:>2} {name:<28}{result.globals[i]:>20}")
    return lines


# Status

def status(session):
    lines = []
    clock = session.read(address("CLOCK.CLOCK_STATUS"), 6)
    within, held = clock[0] & 0x1F, clock[0] >> 8 & 0x1F
    names = ["rx0", "rx1", "rx2", "rx3", "rgmii_rxc"]
    for d in range(regs.DIRECTIONS):
        try:
            value, lock = session.read(address(f"DIRECTION[{d}].STATUS"), 2)
            state = regs.LOCK_STATES.get(value & 3, str(value & 3))
            text = (f"direction {d}: {state:<6} cw_phase {value >> 4 & 0x1F:>2} markers {lock & 3} misses "
                    f"{lock >> 2 & 0xF} failures {lock >> 8 & 0x7F}"
                    f"{' receive domain in reset' if value >> 2 & 1 else ''}")
        except MonitorError as error:
            text = f"direction {d}: {p.status_name(error.status)}"
        lines.append(text)
    for i, name in enumerate(names):
        nominal = 80 if i == 4 else 150
        lines.append(f"clock {name:<9}: {'ok' if within >> i & 1 else 'out of tolerance':<16} "
                     f"count {clock[1 + i]:>4} (nominal {nominal}){'  held in reset' if held >> i & 1 else ''}")
    return lines


# Log

@dataclass
class LogResult:
    generation: int
    start: int
    end: int
    records: list
    stream_packets: int
    read_words: int
    problem: str | None


def read_log(session, stream_seconds=0.0, start=None, count=None, release=False):
    """Log records from R (or start) to W from the stream and LOG_READ, sorted by extended stamp."""
    base = address("HOST.LOG_WRITE_INDEX")
    write_index, release_index, _ = session.read(base, 3)
    generation = session.read(address("HOST.LOG_GENERATION"))[0] & 0xFFFF
    assembler = logrecords.LogAssembler(generation)
    packets = 0
    if stream_seconds > 0:
        for packet in session.wait_stream(stream_seconds):
            assembler.add(packet.address, packet.values, packet.generation)
            packets += 1
        write_index = session.read(base)[0]
    for packet in list(session.stream):
        assembler.add(packet.address, packet.values, packet.generation)
        packets += 1
    session.stream.clear()

    first = release_index if start is None else start
    end = write_index if count is None else (first + count) & 0xFFFF_FFFF
    read_words = 0
    for index, missing in assembler.gaps(first, end):
        for response in session.log_read(index, missing, generation):
            assembler.add(response.address, response.values, response.generation)
            read_words += response.count
    records, after, problem = assembler.records(first)
    if release and start is None and problem is None:
        session.write(address("HOST.LOG_RELEASE_INDEX_NEW"), [after])
        if command(session, "HOST.LOG_RELEASE", generation) == p.REFUSED:
            problem = f"LOG_RELEASE to {after} in generation {generation} refused"
    return LogResult(generation, first, after, records, packets, read_words, problem)


def format_log(result):
    lines = [logrecords.format_record(record) for record in logrecords.sort_by_stamp(result.records)]
    lines.append(f"# generation {result.generation}, indices {result.start} to {result.end}, "
                 f"{len(result.records)} records, {result.stream_packets} stream packets, "
                 f"{result.read_words} words by LOG_READ")
    if result.problem:
        lines.append(f"# stopped early: {result.problem}")
    return lines


# Capture

@dataclass
class CaptureResult:
    number: int
    walk: ring.Walk
    freeze_address: int
    trigger_address: int | None
    written: int


def arm(session, link, post_words):
    if post_words > ring.POST_TRIGGER_LIMIT:
        raise ValueError(f"post-trigger amount {post_words} is above {ring.POST_TRIGGER_LIMIT}")
    session.write(address("CORE.CAPTURE_LINK"), [link & 1, post_words])
    latest = session.read(address("CORE.ARM"))[0] & 0xFFFF
    number = (latest + 1) & 0xFFFF
    if command(session, "CORE.ARM", number) == p.REFUSED:
        raise RuntimeError(f"ARM {number} refused")
    return number


def trigger(session, number):
    if command(session, "CORE.TRIGGER", number) == p.REFUSED:
        state = session.read(address("CORE.CAPTURE_STATE"))[0]
        raise RuntimeError(f"TRIGGER {number} refused, capture state 0x{state:08X}")


def wait_frozen(session, number, seconds, poll=0.05):
    deadline = time.monotonic() + seconds
    while True:
        state = session.read(address("CORE.CAPTURE_STATE"))[0]
        if state >> 16 != number:
            raise RuntimeError(f"capture {number} was replaced by capture {state >> 16}")
        if state & 3 == 0:
            raise RuntimeError(f"capture {number} ended without a freeze, a core or sram reset returned it to IDLE")
        if state & 3 == 3:
            return state
        if time.monotonic() > deadline:
            raise TimeoutError(f"capture {number} not frozen after {seconds} s, state {state & 3}")
        time.sleep(poll)


def read_capture(session, number=None):
    """Walk the frozen ring of capture number (the current one by default)."""
    state = session.read(address("CORE.CAPTURE_STATE"))[0]
    if number is None:
        number = state >> 16
    _, written_low, written_high, freeze, trigger_word = session.read(address("SRAM.RING_STATE"), 5)
    written = written_high << 32 | written_low
    if not freeze >> 31:
        raise RuntimeError("the ring has no freeze address, the capture is not frozen")
    page_table = session.read(address("SRAM.PAGE_TABLE[0]"), ring.PAGES)
    reader = ring.RingReader(session, number)
    result = ring.walk(reader, freeze & 0x1F_FFFF, written, page_table)
    trigger_address = trigger_word & 0x1F_FFFF if trigger_word >> 31 else None
    return CaptureResult(number, result, freeze & 0x1F_FFFF, trigger_address, written)


def write_frames(path, records):
    """Captured frames into pcapng, one interface per direction, the record's status as a comment."""
    directions = sorted({record.descriptor.direction for record in records if record.kind == ring.FRAME})
    names = [f"direction {d}" for d in directions]
    frames = 0
    with PcapngWriter(path, names) as writer:
        for record in records:
            if record.kind != ring.FRAME:
                continue
            stamp = record.stamp if record.stamp is not None else 0
            comment = ring.describe(record)
            writer.write(f"direction {record.descriptor.direction}", round(stamp * logrecords.DECISION_NS),
                         record.frame_bytes(), record.descriptor.length, comment)
            frames += 1
    return frames
