"""Capture ring readout: the backward walk from the freeze address and the records it finds."""

from dataclasses import dataclass, field

from . import protocol as p
from .logrecords import DECISION_NS, DECISIONS_PER_CYCLE, event_text

RING_WORDS = 1 << 21
PAGE_WORDS = 1024
PAGES = RING_WORDS // PAGE_WORDS
STORED_BYTES = 1536
LONGEST_RECORD = 193
POST_TRIGGER_LIMIT = RING_WORDS - LONGEST_RECORD

FRAME, FULL_STAMP, LOCK_LOSS, CLOCK_LOSS, TRIGGER = range(5)
KIND_NAMES = {FRAME: "frame", FULL_STAMP: "full_stamp", LOCK_LOSS: "lock_loss", CLOCK_LOSS: "clock_loss",
              TRIGGER: "trigger"}
TRIGGER_CAUSES = {1: "command", 2: "external", 3: "event"}
FRAME_STATUS_BITS = ["crc_error", "spoiled", "aborted", "runt", "giant", "sequence", "truncated"]


def bits(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


@dataclass
class Descriptor:
    kind: int
    direction: int
    length: int
    status: int
    delta: int

    @classmethod
    def decode(cls, word):
        delta = bits(word, 39, 0)
        if delta >> 39:
            delta -= 1 << 40
        return cls(bits(word, 63, 61), bits(word, 60, 59), bits(word, 58, 48), bits(word, 47, 40), delta)

    def encode(self):
        return (self.kind << 61 | self.direction << 59 | (self.length & 0x7FF) << 48 | (self.status & 0xFF) << 40
                | (self.delta & ((1 << 40) - 1)))

    @property
    def payload_words(self):
        if self.kind == FRAME:
            return -(-min(self.length, STORED_BYTES) // 8)
        if self.kind == FULL_STAMP:
            return 1
        return 0


@dataclass
class CaptureRecord:
    address: int
    descriptor: Descriptor
    payload: list
    damaged_payload: bool = False
    corrected: int = 0
    stamp: int | None = None
    uncertain: bool = False

    @property
    def kind(self):
        return self.descriptor.kind

    @property
    def name(self):
        return KIND_NAMES.get(self.kind, f"kind_{self.kind}")

    def frame_bytes(self):
        data = b"".join(word.to_bytes(8, "big") for word in self.payload)
        return data[:min(self.descriptor.length, STORED_BYTES)]

    @property
    def timebase(self):
        return self.payload[0] if self.kind == FULL_STAMP else None


@dataclass
class Walk:
    records: list = field(default_factory=list)
    damaged: list = field(default_factory=list)
    lost_words: int = 0
    stop: str = ""


def distance(last, address):
    return (last - address) % RING_WORDS


def walk(fetch, freeze_address, written, page_table=None):
    """Records from the oldest readable word up to the freeze address, found walking backwards.

    fetch(address) gives (word, status). At a damaged descriptor the walk restarts from the entry
    of the nearest older page whose entry is valid and lies inside this capture.
    """
    span = min(written, RING_WORDS)
    last = (written - 1) % RING_WORDS
    result = Walk()
    found = []
    position = freeze_address % RING_WORDS
    back = distance(last, position)
    while True:
        if back >= span:
            result.stop = "oldest word of the capture"
            break
        word, status = fetch(position)
        if status == p.INVALID:
            result.stop = f"invalid word 0x{position:06X}"
            break
        descriptor = Descriptor.decode(word)
        if status == p.UNCORRECTABLE or descriptor.kind not in KIND_NAMES:
            restart = _restart(position, last, span, page_table)
            result.damaged.append(position)
            if restart is None:
                result.stop = f"damaged descriptor 0x{position:06X}, no older page entry"
                break
            result.lost_words += distance(position, restart)
            position = restart
            back = distance(last, position)
            if found:
                found[-1].uncertain = True
            continue
        if back + descriptor.payload_words >= span:
            result.stop = f"record 0x{position:06X}, which starts before the oldest word"
            break
        first = (position - descriptor.payload_words) % RING_WORDS
        record = CaptureRecord(position, descriptor, [])
        incomplete = False
        for offset in range(descriptor.payload_words):
            value, word_status = fetch((first + offset) % RING_WORDS)
            if word_status == p.INVALID:
                incomplete = True
                break
            record.damaged_payload |= word_status == p.UNCORRECTABLE
            record.corrected += word_status == p.CORRECTED
            record.payload.append(value)
        if incomplete:
            result.stop = f"invalid payload of the record 0x{position:06X}"
            break
        record.corrected += status == p.CORRECTED
        found.append(record)
        position = (first - 1) % RING_WORDS
        back += descriptor.payload_words + 1
    found.reverse()
    result.records = _stamp(found)
    return result


def _restart(position, last, span, page_table):
    if not page_table:
        return None
    page = position // PAGE_WORDS
    for step in range(1, PAGES):
        older = (page - step) % PAGES
        entry = page_table[older]
        if not entry >> 15 & 1:
            continue
        address = older * PAGE_WORDS + (entry & 0x3FF)
        if distance(last, address) < span and distance(last, address) > distance(last, position):
            return address
        if distance(last, older * PAGE_WORDS + PAGE_WORDS - 1) >= span:
            return None
    return None


def _stamp(records):
    """Stamps in decisions from each full-stamp record forward. Records after a damaged
    descriptor stay uncertain until the next full stamp, since the lost words may have held one."""
    base = None
    uncertain = False
    for record in records:
        if record.uncertain:
            uncertain = True
        if record.kind == FULL_STAMP and record.payload:
            base = record.payload[0] * DECISIONS_PER_CYCLE
            uncertain = False
        if base is not None:
            record.stamp = base + record.descriptor.delta
        record.uncertain = uncertain or base is None
    return records


def describe(record):
    descriptor = record.descriptor
    when = "no base" if record.stamp is None else f"{record.stamp * DECISION_NS:.3f} ns"
    if record.uncertain and record.stamp is not None:
        when += " (uncertain)"
    text = f"0x{record.address:06X} {record.name:<10} dir {descriptor.direction} {when}"
    if record.kind == FRAME:
        status = ",".join(name for bit, name in enumerate(FRAME_STATUS_BITS) if descriptor.status >> bit & 1)
        text += f" length={descriptor.length} status=0x{descriptor.status:02X}{' ' + status if status else ''}"
    elif record.kind == TRIGGER:
        text += f" cause={TRIGGER_CAUSES.get(descriptor.length, descriptor.length)}"
        if descriptor.length == 3:
            text += f" event={event_text(descriptor.status)}"
    elif record.kind == FULL_STAMP:
        text += f" timebase={record.timebase}"
    if record.damaged_payload:
        text += " payload_uncorrectable"
    if record.corrected:
        text += f" corrected_words={record.corrected}"
    return text


def summary(result, freeze_address, trigger_address, written, number):
    """Text summary of the capture: every record but the frames, then the totals."""
    lines = [f"capture {number}: {written} words written, freeze at 0x{freeze_address:06X}, "
             f"trigger record at {'0x%06X' % trigger_address if trigger_address is not None else 'unknown'}"]
    frames = [record for record in result.records if record.kind == FRAME]
    for record in result.records:
        if record.kind != FRAME:
            lines.append(describe(record))
    for address in result.damaged:
        lines.append(f"0x{address:06X} damaged descriptor, walk restarted from an older page entry")
    bad = sum(1 for record in frames if record.descriptor.status)
    lines.append(f"{len(frames)} frames ({bad} with a status bit set) in {len(result.records)} records, "
                 f"{result.lost_words} words lost to damage, walk stopped at the {result.stop}")
    return "\n".join(lines) + "\n"


class RingReader:
    """Ring words fetched from the monitor in backward blocks, a window of CAPTURE_READs at a time."""

    def __init__(self, session, number, block_words=168 * 8):
        self.session = session
        self.number = number
        self.block_words = block_words
        self.words = {}
        self.reads = 0

    def __call__(self, address):
        if address not in self.words:
            first = (address - self.block_words + 1) % RING_WORDS
            for response in self.session.capture_read(first, self.block_words, self.number):
                self.reads += 1
                for offset, (value, status) in enumerate(zip(response.values, response.statuses)):
                    self.words[(response.address + offset) % RING_WORDS] = (value, status)
        return self.words[address]


class RingImage:
    """Ring words taken from recorded CAPTURE_READ answers. Words never read are invalid."""

    def __init__(self):
        self.words = {}

    def add(self, response):
        for offset, (value, status) in enumerate(zip(response.values, response.statuses)):
            self.words[(response.address + offset) % RING_WORDS] = (value, status)

    def __call__(self, address):
        return self.words.get(address, (0, p.INVALID))
