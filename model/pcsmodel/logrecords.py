"""Expected event-log records, lock counters and captured frames of one direction.

We replay the receiver's own records (codewords, frames, lock events) and derive what the event
log must hold for them. Every stamp is given as a line decision, so that a testbench can turn it
into line time.
"""

from dataclasses import dataclass, field

import numpy as np

from . import blocks
from .receiver import NO_PAIR

CAUSE_MISSES, CAUSE_FAIL_LIMIT = 0, 1
SOURCE_MISSED, SOURCE_UNUSED, SOURCE_START = 0, 1, 2
CLOCK_LOSS, CLOCK_RETURN = 0, 1
FRAME_STORED_BYTES = 1536
FRAME_LENGTH_LIMIT = 2047
TRUNCATED = 0x40

# Counter indices of the direction counters
DROPPED, MISSED, VERIFY_MISS, FAIL_LIMIT = 4, 5, 8, 9


@dataclass
class CodewordEntry:
    tx: int
    fail: int
    coarse: int
    count: int
    spoiled: int
    offset: int
    parts: int
    stamp: int


@dataclass
class BadFrameEntry:
    tx: int
    blocks: int
    stamp: int


@dataclass
class LockLossEntry:
    tx: int
    cause: int
    source: int
    stamp: int


@dataclass
class OversizeNotice:
    tx: int
    block: int
    spoiled: int
    stamp: int


@dataclass
class ClockEntry:
    event: int
    stamp: int | None
    return_ns: float | None = None


@dataclass
class CapturedFrame:
    tx: int
    block: int
    length: int
    status: int
    stamp: int
    data: bytes

    def descriptor_fields(self):
        """Length, status with the truncated bit, and the payload words, as the descriptor gives them."""
        stored = min(self.length, FRAME_STORED_BYTES)
        status = self.status | (TRUNCATED if self.length > FRAME_STORED_BYTES else 0)
        return min(self.length, FRAME_LENGTH_LIMIT), status, -(-stored // 8)

    def words(self):
        stored = self.data[:FRAME_STORED_BYTES]
        padded = stored + bytes(-len(stored) % 8)
        return [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]


@dataclass
class LogExpectation:
    entries: list = field(default_factory=list)
    counters: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    oversize: list = field(default_factory=list)


class SpoilTracker(blocks.FrameChecker):
    """Frame checker that also tells which frames took blocks of a codeword and when a frame became a giant."""

    def __init__(self, fmt):
        super().__init__(fmt)
        self.frame_id = 0
        self.giant_spoiled = None

    def _start(self, tx, block, payload, failed):
        super()._start(tx, block, payload, failed)
        self.frame_id += 1
        self.giant_spoiled = None

    def feed_tracked(self, tx, block, header, payload, failed, touched, notices=None):
        """Feed one block, noting the frames it touched and any frame it took past the largest size.

        A notice is (start tx, start block, spoiled so far). It comes once per frame, at the block
        whose bytes take it past the size, the terminate block included.
        """
        before = len(self.buffer) if self.active else None
        if self.active:
            touched.add(self.frame_id)
        frame = self.feed(tx, block, header, payload, failed)
        if header == self.fmt.header_control and payload[0] == self.fmt.ctl_start:
            touched.add(self.frame_id)
        limit = self.fmt.max_frame
        if self.active and self.giant_spoiled is None and len(self.buffer) > limit:
            self.giant_spoiled = self.spoiled
            if notices is not None:
                notices.append((self.tx, self.block, int(self.spoiled)))
        elif frame is not None and before is not None and before <= limit < frame.length and notices is not None:
            notices.append((frame.tx, frame.block, int(bool(frame.status & blocks.SPOILED))))
        return frame


def _codeword_rows(fmt, rs, result):
    bits = rs.symbols_to_bits(result.data).reshape(fmt.blocks, fmt.block_bits)
    rows = blocks.bits_to_rows(np.delete(bits, fmt.oam_block, axis=0))
    width = rows.shape[1]
    raw = rows.tobytes()
    return [raw[i * width:(i + 1) * width] for i in range(len(rows))]


def _offset(result):
    if result.coarse or result.stamp is None:
        return 0
    return (result.stamp // 6) % 15


def _marker_seen(fmt, decisions, position):
    window = decisions[position:position + fmt.marker_decisions]
    if len(window) < fmt.marker_decisions:
        return False
    return int(np.count_nonzero(window != fmt.marker_codes)) <= fmt.marker_tolerance


def expected_log(fmt, rs, records, decisions, first_start):
    """Codeword, bad-frame and lock-loss entries in production order, and the counter events.

    Counter events are (counter, tx) pairs, one per increment. A bad-frame entry is placed where
    the last frame that started in its codeword was decided, so entries of one type keep their
    order.
    """
    result = LogExpectation()
    tracker = SpoilTracker(fmt)
    open_frames = {}
    bad_frames = {}
    model_frames = iter([r[1] for r in records if r[0] == "F"])
    feeding = None

    def close_codeword(tx):
        if open_frames.get(tx, 0) == 0 and tx != feeding:
            open_frames.pop(tx, None)
            found = sorted(bad_frames.pop(tx, []))
            if found:
                mask = sum(1 << (b - 1) for b, _ in found)
                result.entries.append(BadFrameEntry(tx, mask, found[0][1]))

    def frame_done(frame, giant_spoiled):
        checked = next(model_frames, None)
        if checked is None or (checked.tx, checked.block, checked.length, checked.status) != (
                frame.tx, frame.block, frame.length, frame.status):
            raise AssertionError(f"frame replay differs from the receiver at tx {frame.tx} block {frame.block}")
        if giant_spoiled is not None:
            bad = not giant_spoiled
        else:
            bad = frame.status != 0 and not frame.status & blocks.SPOILED
        start = first_start + frame.tx * fmt.cw_decisions + 54 * frame.block
        result.frames.append(CapturedFrame(frame.tx, frame.block, frame.length, frame.status, start, frame.data))
        open_frames[frame.tx] -= 1
        if bad:
            bad_frames.setdefault(frame.tx, []).append((frame.block, start))
        close_codeword(frame.tx)

    def count_misses(session):
        for codeword in session[1:]:
            if codeword.marker_errors > fmt.marker_tolerance:
                result.counters.append((MISSED, codeword.tx))

    session = []
    for kind, *rest in records:
        if kind == "C":
            codeword = rest[0]
            session.append(codeword)
            touched = set()
            feeding = codeword.tx
            for index, row in enumerate(_codeword_rows(fmt, rs, codeword)):
                giant = tracker.giant_spoiled
                opened = tracker.frame_id
                notices = []
                frame = tracker.feed_tracked(codeword.tx, index + 1, row[0], row[1:], codeword.fail, touched, notices)
                for tx, block, spoiled in notices:
                    stamp = first_start + tx * fmt.cw_decisions + 54 * block
                    result.oversize.append(OversizeNotice(tx, block, spoiled, stamp))
                if tracker.frame_id != opened:
                    open_frames[codeword.tx] = open_frames.get(codeword.tx, 0) + 1
                if frame is not None:
                    frame_done(frame, giant)
            feeding = None
            close_codeword(codeword.tx)
            if codeword.fail or codeword.count:
                if codeword.fail and codeword.count:
                    raise AssertionError(f"failed codeword tx {codeword.tx} with corrections")
                result.entries.append(CodewordEntry(
                    tx=codeword.tx, fail=int(codeword.fail), coarse=int(codeword.coarse), count=codeword.count,
                    spoiled=len(touched) if codeword.fail else 0, offset=_offset(codeword), parts=codeword.parts,
                    stamp=codeword.start + (codeword.stamp or 0)))
            continue

        event = rest[0]
        if kind != "L":
            continue
        if event.event == "verify":
            session = []
            continue
        if event.event == "locked":
            continue
        count_misses(session)
        if event.event in ("lost", "hunt"):
            result.counters.append((DROPPED, event.tx))
            if event.cause == "failure limit":
                result.counters.append((FAIL_LIMIT, event.tx))
            elif event.cause == "verify miss":
                result.counters.append((VERIFY_MISS, event.tx))
            if not _marker_seen(fmt, decisions, event.position):
                result.counters.append((MISSED, event.tx))
        if event.event == "lost":
            cause = CAUSE_FAIL_LIMIT if event.cause == "failure limit" else CAUSE_MISSES
            source, stamp = lock_loss_source(fmt, session, event.position)
            if stamp != event.stamp:
                raise AssertionError(f"lock-loss stamp replay differs at tx {event.tx}")
            result.entries.append(LockLossEntry(event.tx, cause, source, stamp))
        session = []
        giant = tracker.giant_spoiled
        frame = tracker.flush()
        if frame is not None:
            frame_done(frame, giant)

    # a session still open at the end of the line
    count_misses(session)
    result.counters.sort(key=lambda item: item[1])
    return result


def lock_loss_source(fmt, session, position):
    """Stamp source and line decision of a lock loss decided at position after the codewords of its session."""
    first_missed = None
    unused_position = None
    for index, codeword in enumerate(session):
        seen = index == 0 or codeword.marker_errors <= fmt.marker_tolerance
        if seen:
            first_missed = None
            unused_position = None
            pair = codeword.unused_after_marker
        else:
            if first_missed is None:
                first_missed = codeword.start
            pair = codeword.first_unused
        if pair != NO_PAIR and unused_position is None:
            unused_position = codeword.start + 2 * pair
    if unused_position is not None:
        return SOURCE_UNUSED, unused_position
    if first_missed is not None:
        return SOURCE_MISSED, first_missed
    return SOURCE_START, position


def clock_entries(fmt, clock, clock_stops, resets, direction, min_stop_ns):
    """Loss and return records for the clock stops and rx resets of one direction.

    The loss is stamped at the last decision before the clock stopped. The return is stamped when
    the domain leaves reset, which only the testbench sees, so we give the time the clock ran again.
    """
    per_ui = fmt.decisions_per_ui
    stops = []
    for ui, ns in clock_stops:
        if ns >= min_stop_ns:
            stops.append((per_ui * (ui + 1) - 1, clock.time(ui + 1)))
    for domain, time_ns, duration_ns in resets:
        if domain == f"rx{direction}" and duration_ns >= min_stop_ns:
            ui = clock.ui_at(time_ns)
            stops.append((per_ui * ui - 1, time_ns + duration_ns))
    entries = []
    for decision, return_ns in sorted(stops):
        entries.append(ClockEntry(CLOCK_LOSS, decision))
        entries.append(ClockEntry(CLOCK_RETURN, None, return_ns))
    return entries


def entry_line(entry):
    if isinstance(entry, CodewordEntry):
        return (f"G codeword {entry.tx} {entry.fail} {entry.coarse} {entry.count} {entry.spoiled} {entry.offset} "
                f"{entry.parts:06x} {entry.stamp}")
    if isinstance(entry, BadFrameEntry):
        return f"G frames {entry.tx} {entry.blocks:09x} {entry.stamp}"
    if isinstance(entry, LockLossEntry):
        return f"G lock {entry.tx} {entry.cause} {entry.source} {entry.stamp}"
    if isinstance(entry, ClockEntry):
        if entry.event == CLOCK_LOSS:
            return f"G clock loss {entry.stamp}"
        return f"G clock return {entry.return_ns:.1f}"
    raise TypeError(f"no log line for {entry!r}")


def oversize_line(notice):
    return f"G oversize {notice.tx} {notice.block} {notice.spoiled} {notice.stamp}"


def indicator_samples(records):
    """(tx, indicator) of every reported codeword that did not fail, in order.

    These are the samples the indicator statistics take. The O record of a codeword follows its
    C record.
    """
    samples = []
    failed = None
    for kind, *rest in records:
        if kind == "C":
            failed = rest[0].fail
        elif kind == "O":
            tx, block = rest
            if failed is None:
                raise AssertionError(f"OAM block of tx {tx} without its codeword")
            if not failed:
                samples.append((tx, block.indicator))
            failed = None
    return samples


def indicator_register(samples, first, end):
    """INDICATOR as read after samples[first:end] came since the last snapshot.

    Bits [7:0] hold the last sample since the last reset, [15:8] and [23:16] the minimum and
    maximum of the interval and [24] whether it had a sample. With no sample in the interval the
    minimum and maximum are those of the interval before, so they are returned as None.
    """
    last = samples[end - 1][1] if end > 0 else 0
    values = [value for _, value in samples[first:end]]
    if not values:
        return last, None, None, 0
    return last, min(values), max(values), 1


def indicator_line(sample):
    return f"I {sample[0]} {sample[1]}"


def counter_lines(counters):
    return [f"N {counter} {tx}" for counter, tx in counters]


def frame_line(frame):
    return f"P {frame.tx} {frame.block} {frame.length} {frame.status:02x} {frame.stamp} {frame.data.hex() or '-'}"
