"""Event log records: parsing, stamp extension and one text line per record."""

from dataclasses import dataclass, field

from .registers import TRIGGER_EVENTS

DECISION_NS = 8.0 / 15.0
DECISIONS_PER_CYCLE = 20
STAMP_BITS = 17
STAMP_MODULUS = 1 << STAMP_BITS

NONE, CODEWORD, BAD_FRAME, LOCK_LOSS, CLOCK, RESTART, OVERFLOW, FULL_STAMP, TRIGGER = range(9)
TYPE_NAMES = {
    CODEWORD: "codeword",
    BAD_FRAME: "bad_frame",
    LOCK_LOSS: "lock_loss",
    CLOCK: "clock",
    RESTART: "restart",
    OVERFLOW: "overflow",
    FULL_STAMP: "full_stamp",
    TRIGGER: "trigger",
}
RECORD_WORDS = {CODEWORD: 1, BAD_FRAME: 1, LOCK_LOSS: 1, CLOCK: 1, RESTART: 1, OVERFLOW: 6, FULL_STAMP: 2, TRIGGER: 2}
DOMAIN_NAMES = ["rx0", "rx1", "rx2", "rx3", "core", "sram", "host", "rgmii_rxc", "osc"]
LOSS_CAUSES = {0: "marker_misses", 1: "failure_limit"}
LOSS_SOURCES = {0: "first_missed_marker", 1: "unused_pair", 2: "codeword_start"}
TRIGGER_CAUSES = {1: "command", 2: "external", 3: "event"}
FIRE_EVENTS = 0b110_0000


def event_text(kind):
    """Names of the bits set in a 7-bit event kind, or none."""
    return ",".join(name for bit, name in enumerate(TRIGGER_EVENTS) if kind >> bit & 1) or "none"


def bits(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


class LogFormatError(Exception):
    """Words that cannot be a record."""


@dataclass
class Record:
    index: int
    kind: int
    words: list
    low_stamp: int = 0
    stamp: int | None = None
    reference: str = ""
    fields: dict = field(default_factory=dict)

    @property
    def direction(self):
        if self.kind in (OVERFLOW, FULL_STAMP, RESTART):
            return None
        return bits(self.words[0], 59, 58)

    @property
    def name(self):
        return TYPE_NAMES.get(self.kind, f"type_{self.kind:X}")


def record_length(first_word):
    kind = bits(first_word, 63, 60)
    if kind not in RECORD_WORDS:
        raise LogFormatError(f"type 0x{kind:X} in word 0x{first_word:016X} is not a record type")
    return RECORD_WORDS[kind]


def split(words, first_index):
    """Whole records from a run of words starting at a record boundary, the index after them and
    the reason parsing stopped early, if it did."""
    records = []
    position = 0
    while position < len(words):
        try:
            length = record_length(words[position])
        except LogFormatError as error:
            return records, first_index + position, f"index {first_index + position}: {error}"
        if position + length > len(words):
            break
        chunk = list(words[position:position + length])
        records.append(_decode(first_index + position, chunk))
        position += length
    return records, first_index + position, None


def _decode(index, words):
    first = words[0]
    kind = bits(first, 63, 60)
    record = Record(index, kind, words, low_stamp=bits(first, 57, 41))
    fields = record.fields
    if kind == CODEWORD:
        fields.update(fail=bits(first, 36, 36), coarse=bits(first, 35, 35), symbols=bits(first, 34, 30),
                      spoiled=bits(first, 29, 24), offset=bits(first, 40, 37), parts=f"0x{bits(first, 23, 0):06X}")
    elif kind == BAD_FRAME:
        fields.update(blocks=f"0x{bits(first, 34, 0):09X}")
    elif kind == LOCK_LOSS:
        fields.update(cause=LOSS_CAUSES.get(bits(first, 36, 36)), source=LOSS_SOURCES.get(bits(first, 35, 34),
                                                                                        bits(first, 35, 34)))
    elif kind == CLOCK:
        fields.update(event="return" if bits(first, 36, 36) else "loss")
    elif kind == RESTART:
        mask = bits(first, 36, 28)
        fields.update(domains=",".join(name for c, name in enumerate(DOMAIN_NAMES) if mask >> c & 1) or "none",
                      generation=bits(first, 15, 0))
    elif kind == OVERFLOW:
        fields.update(dropped=bits(first, 31, 0))
        for d in range(4):
            word = words[1 + d]
            fields[f"d{d}"] = "/".join(str(bits(word, 16 * k + 15, 16 * k)) for k in (3, 2, 1, 0))
        fields.update(first_drop_time=time_text(reference_stamp(record)))
    elif kind == TRIGGER:
        cause = bits(first, 40, 38)
        event = bits(first, 37, 31)
        fields.update(cause=TRIGGER_CAUSES.get(cause, cause), event=event_text(event), capture=bits(first, 15, 0),
                      trigger_time=time_text(reference_stamp(record)))

        # Only an OAM match or threshold fire carries a stamp of its own
        if not (cause == 3 and event & FIRE_EVENTS) and not low_bits_agree(record):
            fields.update(mismatch="low_bits")
    elif kind == FULL_STAMP:
        fields.update(timebase=words[1])
        if not low_bits_agree(record):
            fields.update(mismatch="low_bits")
    return record


def reference_stamp(record):
    """The timebase a record carries for its own stamp, in decisions, or None.

    Trigger and overflow records can wait in a full ring long after their stamp was taken, so
    they hold the timebase of their event instead of relying on the full stamp before them.
    """
    if record.kind in (FULL_STAMP, TRIGGER):
        return record.words[1] * DECISIONS_PER_CYCLE
    if record.kind == OVERFLOW:
        return record.words[5] * DECISIONS_PER_CYCLE
    return None


def low_bits_agree(record):
    return reference_stamp(record) % STAMP_MODULUS == record.low_stamp


def time_text(decisions):
    return f"{decisions * DECISION_NS:.3f}ns"


def extend(low, reference):
    """The value congruent to low modulo 2^17 that lies nearest to reference."""
    return reference + ((low - reference + STAMP_MODULUS // 2) % STAMP_MODULUS) - STAMP_MODULUS // 2


def extend_stamps(records):
    """Full stamps for records in ring order. Trigger and overflow records are extended against
    the timebase they carry, every other record against the full-stamp record before it.

    Records ahead of the first full-stamp record are extended against the one after them, which
    is still less than 2^16 decisions away since full stamps come at least every 2^11 core cycles.
    """
    reference = None
    waiting = []
    for record in records:
        if record.kind == FULL_STAMP:
            reference = reference_stamp(record)
            record.stamp = reference
            for early in waiting:
                early.stamp = extend(early.low_stamp, reference)
                early.reference = "next"
            waiting = []
        elif record.kind in (TRIGGER, OVERFLOW):
            record.stamp = extend(record.low_stamp, reference_stamp(record))
        elif reference is None:
            waiting.append(record)
        else:
            record.stamp = extend(record.low_stamp, reference)
    return records


def sort_by_stamp(records):
    """Records sorted by extended stamp, unextended ones last in ring order."""
    return sorted(records, key=lambda record: (record.stamp is None, record.stamp or 0, record.index))


def format_record(record):
    direction = "-" if record.direction is None else str(record.direction)
    if record.stamp is None:
        when = f"low 0x{record.low_stamp:05X}"
    else:
        when = f"{record.stamp * DECISION_NS:.3f} ns"
    text = f"{record.name:<10} dir {direction} {when:>20}"
    extras = " ".join(f"{key}={value}" for key, value in record.fields.items())
    if record.reference:
        extras += f" extended_from={record.reference}"
    return f"{text}  index={record.index} {extras}".rstrip()


class LogAssembler:
    """Log words by absolute index for one generation, from stream packets and LOG_READ answers."""

    def __init__(self, generation=None):
        self.generation = generation
        self.words = {}
        self.stale = 0

    def add(self, index, words, generation):
        if self.generation is None:
            self.generation = generation
        if generation != self.generation:
            self.stale += 1
            return
        for offset, word in enumerate(words):
            self.words[(index + offset) & 0xFFFF_FFFF] = word

    def gaps(self, start, end):
        """Runs of missing indices from start up to end, as (index, count)."""
        runs = []
        index = start
        while index != end:
            if index not in self.words:
                first = index
                while index != end and index not in self.words:
                    index = (index + 1) & 0xFFFF_FFFF
                runs.append((first, (index - first) & 0xFFFF_FFFF))
            else:
                index = (index + 1) & 0xFFFF_FFFF
        return runs

    def run(self, start):
        """The contiguous words from start on."""
        words = []
        index = start
        while index in self.words:
            words.append(self.words[index])
            index = (index + 1) & 0xFFFF_FFFF
        return words

    def records(self, start):
        """Whole records from start with full stamps in ring order, the index after the last and
        the reason parsing stopped early."""
        records, end, problem = split(self.run(start), start)
        return extend_stamps(records), end, problem
