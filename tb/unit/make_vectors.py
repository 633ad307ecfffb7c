#!/usr/bin/env python3
"""Model vectors for the unit testbenches of rs_decoder, slice_align and block_decoder."""

import argparse
import sys
import zlib
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pcsmodel import blocks, channel, oam  # noqa: E402
from pcsmodel.line import decisions_to_bits  # noqa: E402
from pcsmodel.linkformat import load  # noqa: E402
from pcsmodel.receiver import NO_PAIR, ReferenceReceiver  # noqa: E402
from pcsmodel.rs import ReedSolomon  # noqa: E402
from pcsmodel.transmitter import FrameSettings, TransmitSettings, block_stream, transmit  # noqa: E402

PAIR_DECISIONS = 32
PAIRS_PER_PART = 45


def beat_words(symbols):
    """Four 9-bit symbols to one 36-bit beat, the first symbol on top."""
    shaped = np.asarray(symbols, dtype=np.int64).reshape(-1, 4)
    return (shaped[:, 0] << 27) | (shaped[:, 1] << 18) | (shaped[:, 2] << 9) | shaped[:, 3]


def hex_list(values, digits):
    return " ".join(f"{int(v):0{digits}x}" for v in values)


def marker_symbols(fmt):
    return fmt.marker_value >> fmt.m, fmt.marker_value & ((1 << fmt.m) - 1)


# Reed-Solomon decoder

def rs_expect(fmt, rs, received):
    correction = rs.decode(received)
    parts = 0
    if not correction.fail:
        for position in correction.positions:
            parts |= 1 << (position // fmt.part_symbols)
    return correction, parts


def rs_codewords(fmt, rs, rng, count, zero=False):
    data = np.zeros((count, fmt.k), dtype=np.int64) if zero else rng.integers(0, 1 << fmt.m, (count, fmt.k))
    data[:, 0], data[:, 1] = marker_symbols(fmt)
    return rs.encode_batch(data)


def with_errors(rng, codeword, positions):
    received = codeword.copy()
    positions = np.asarray(positions, dtype=np.int64)
    received[positions] ^= rng.integers(1, 1 << 9, len(positions))
    return received


def random_positions(fmt, rng, errors):
    return rng.choice(fmt.n, errors, replace=False)


def burst_positions(fmt, rng, errors):
    first = int(rng.integers(0, fmt.n - errors + 1))
    return np.arange(first, first + errors)


def edge_positions(fmt, rng, errors):
    """Errors that always take in the marker, the first parity symbol and the last symbol."""
    forced = [0, 1, fmt.k, fmt.n - 1]
    rest = np.setdiff1d(np.arange(fmt.n), forced)
    return np.concatenate([forced[:errors], rng.choice(rest, max(0, errors - len(forced)), replace=False)])


def parity_positions(fmt, rng, errors):
    return fmt.k + rng.choice(fmt.n - fmt.k, errors, replace=False)


def rs_mix(fmt, rs, rng, count, low, high):
    codewords = rs_codewords(fmt, rs, rng, count)
    shapes = (random_positions, burst_positions, edge_positions)
    out = []
    for codeword in codewords:
        errors = int(rng.integers(low, high + 1))
        shape = shapes[int(rng.integers(0, len(shapes)))]
        out.append(with_errors(rng, codeword, shape(fmt, rng, errors)))
    return out


def write_rs(fmt, rs, rng, full, path):
    lines = []
    index = 0
    stats = {"corrected": 0, "clean": 0, "failed": 0}

    def emit(received, gap, spread):
        nonlocal index
        correction, parts = rs_expect(fmt, rs, received)
        stats["failed" if correction.fail else ("corrected" if correction.count else "clean")] += 1
        lines.append(f"C {index} {gap} {spread} {int(correction.fail)} {correction.count} {correction.first} "
                     f"{parts:06x}")
        lines.append("I " + hex_list(beat_words(received), 9))
        lines.append("O " + hex_list(beat_words(correction.symbols[:fmt.k]), 9))
        index += 1
        return correction.fail

    repeat = 8 if full else 2

    # back to back, every error count up to t
    for codeword in rs_codewords(fmt, rs, rng, 6):
        emit(codeword, 0, 0)
    for codeword in rs_codewords(fmt, rs, rng, 2, zero=True):
        emit(with_errors(rng, codeword, random_positions(fmt, rng, 5)), 0, 0)
    for errors in range(1, fmt.t + 1):
        for shape in (random_positions, burst_positions, edge_positions, parity_positions):
            for codeword in rs_codewords(fmt, rs, rng, repeat):
                emit(with_errors(rng, codeword, shape(fmt, rng, errors)), 0, 0)

    # beyond t, with random gaps between codewords
    beyond = []
    for errors in range(fmt.t + 1, 2 * fmt.t + 5):
        for shape in (random_positions, burst_positions, edge_positions):
            for codeword in rs_codewords(fmt, rs, rng, repeat):
                beyond.append(emit(with_errors(rng, codeword, shape(fmt, rng, errors)), int(rng.integers(0, 150)), 0))

    # beats at the line rate, about one idle cycle in six
    for received in rs_mix(fmt, rs, rng, 40 * repeat, 0, 24):
        emit(received, int(rng.integers(0, 20)), 17)

    # reset with several codewords in flight, then a codeword in the first cycle after it
    for received in rs_mix(fmt, rs, rng, 5, 0, 18):
        emit(received, 0, 0)
    lines.append("R 45 3")
    lines.append("I " + hex_list(beat_words(rs_mix(fmt, rs, rng, 1, 0, 18)[0]), 9))
    for received in rs_mix(fmt, rs, rng, 6, 0, 22):
        emit(received, 0, 0)

    # a reset in the middle of an output codeword
    lines.append("R 10 1")
    lines.append("I " + hex_list(beat_words(rs_mix(fmt, rs, rng, 1, 0, 18)[0]), 9))

    # long back-to-back run
    for received in rs_mix(fmt, rs, rng, 20000 if full else 600, 0, 22):
        emit(received, 0, 0)

    path.write_text("\n".join(lines) + "\n")
    return (f"{index} codewords: {stats['clean']} clean, {stats['corrected']} corrected, {stats['failed']} failed, "
            f"{sum(beyond)} of the {len(beyond)} with more than {fmt.t} errors failed")


# Slice aligner

def line_for(fmt, rs, rng, codewords, settings, impairments, start_offset, edit=None):
    transmission = transmit(fmt, rs, codewords, settings, rng)
    first_start = fmt.cw_decisions - start_offset
    decisions = transmission.line(fmt, start_offset)
    channel.impair(fmt, decisions, first_start, impairments, rng)
    if edit is not None:
        edit(decisions, first_start)
    _, decisions = channel.to_line(decisions, impairments)
    usable = len(decisions) // PAIR_DECISIONS * PAIR_DECISIONS
    return decisions[:usable], first_start


def swapped_marker(fmt):
    codes = fmt.marker_codes
    return np.where(codes == fmt.code_minus, fmt.code_plus, np.where(codes == fmt.code_plus, fmt.code_minus, codes))


def marker_slice(fmt, first_start, tx):
    start = first_start + tx * fmt.cw_decisions
    return slice(start, start + fmt.marker_decisions)


def align_scenarios(fmt, full):
    """(name, codewords, transmit settings, channel settings, start offset, edit, cuts, ppm, stall, lag).

    A cut is a dec_restart (its quiet time with rx_active low, in cycles) or a core reset (its length),
    placed at a fraction of the line. Resets go to the middle of a codeword so that the pairs
    still inside the slice when it is reset do not change what the model reports.
    """
    traffic = TransmitSettings(frames=FrameSettings(64, 600, 1, "random"), oam_messages=4)
    scale = 10 if full else 1
    loss = fmt.loss_misses
    swapped = swapped_marker(fmt)

    def tolerance_edit(decisions, first_start):
        wrong = np.flatnonzero(swapped != fmt.marker_codes)
        marker = marker_slice(fmt, first_start, 3)
        decisions[marker.start + wrong[:fmt.marker_tolerance]] = swapped[wrong[:fmt.marker_tolerance]]
        marker = marker_slice(fmt, first_start, 20)
        decisions[marker.start + wrong[:fmt.marker_tolerance + 1]] = swapped[wrong[:fmt.marker_tolerance + 1]]

    def seen_marker_edit(decisions, first_start):
        decisions[marker_slice(fmt, first_start, 20).start + 2] = fmt.code_zero
        for tx in range(21, 21 + loss):
            decisions[marker_slice(fmt, first_start, tx)] = swapped

    def planted_marker_edit(decisions, first_start):
        lost = first_start + (20 + loss) * fmt.cw_decisions
        decisions[lost + 1:lost + 1 + fmt.marker_decisions] = fmt.marker_codes

    ridden = list(range(10, 10 + loss - 1))
    missed = list(range(15 + loss, 15 + 2 * loss))
    periodic = TransmitSettings(frames=FrameSettings(1378, 1378, 1, 0x8F))
    dead = (loss + 6) * fmt.n
    return [
        ("clean", 40 * scale, traffic, channel.ChannelSettings(), None, None, [], 300, 0, 1),
        ("clean_slow", 30 * scale, traffic, channel.ChannelSettings(), None, None, [], -300, 10, 0),
        ("noise", 80 * scale, traffic,
         channel.ChannelSettings(symbol_error_rate=0.01, invalid_rate=0.0005,
                                 bursts=[[10, 0, 40], [11, 100, 25], [30, 300, 60]]),
         None, None, [], 120, 10, 1),
        ("heavy", 120 * scale, traffic, channel.ChannelSettings(decision_error_rate=0.0078), None, None, [],
         -120, 5, 1),
        ("verify_miss", 40, traffic, channel.ChannelSettings(bursts=[[1, 0, 2]]), 700, tolerance_edit, [],
         0, 0, 2),
        ("false_marker", 100, periodic, channel.ChannelSettings(), 437, None, [], 250, 10, 0),
        ("dead", 60, traffic, channel.ChannelSettings(dead=[[20, 50, dead]]), 900, planted_marker_edit, [],
         -250, 10, 1),
        ("rides", 50, traffic, channel.ChannelSettings(bursts=[[tx, 0, 2] for tx in ridden + missed]), 1200,
         None, [], 0, 10, 1),
        ("seen_marker", 50, traffic, channel.ChannelSettings(), 333, seen_marker_edit, [], 300, 0, 0),
        ("fail_limit", 110, traffic,
         channel.ChannelSettings(bursts=[[tx, 4, 60] for tx in range(12, 12 + fmt.fail_limit + 4)]), 1500,
         None, [], -300, 10, 1),
        ("restart", 60 * scale, traffic, channel.ChannelSettings(symbol_error_rate=0.002), 1800, None,
         [(0.22, 0, "restart"), (0.26, 40, "restart"), (0.40, 6, "reset"), (0.42, 1, "reset"), (0.55, 0, "restart"),
          (0.65, 3, "reset"), (0.8, 120, "restart")], 200, 10, 1),
    ]


LOSS_CAUSES = {"marker misses": "M", "failure limit": "F", "verify miss": "V", "outage": "O"}


def align_expect(fmt, rs, decisions, first_start, outages):
    """Expected lines of one scenario.

    A return to HUNT carries its cause and whether the marker at the deciding start was missed, and
    a loss from LOCKED also the source of its stamp (0 first missed marker, 1 unused pair, 2 the
    deciding start). The source is found by replaying the model's stamp rules on its codewords.
    """
    receiver = ReferenceReceiver(fmt, rs, decisions, first_start, outages)
    records = receiver.run()
    out = []
    reported = 0
    state = None
    first_missed = None
    unused_position = None
    for record in records:
        kind = record[0]
        if kind == "C":
            result = record[1]
            if result.marker_errors <= fmt.marker_tolerance:
                first_missed = None
                unused_position = None
                pair = result.unused_after_marker
            else:
                if first_missed is None:
                    first_missed = result.start
                pair = result.first_unused
            if pair != NO_PAIR and unused_position is None:
                unused_position = result.start + 2 * pair
            window = decisions[result.start:result.start + fmt.cw_decisions]
            bits, unused = decisions_to_bits(fmt, window)
            bits = (bits ^ fmt.scramble_bits).reshape(fmt.beats, -1)
            beats = bits.astype(np.int64) @ (1 << np.arange(bits.shape[1] - 1, -1, -1, dtype=np.int64))
            pairs = unused.reshape(fmt.beats, -1).astype(np.int64)
            flags = pairs @ (1 << np.arange(pairs.shape[1], dtype=np.int64))
            parts = 0
            for pair in np.flatnonzero(unused):
                parts |= 1 << (int(pair) // PAIRS_PER_PART)
            out.append(f"C {result.start} {int(result.fail)} {result.marker_errors} {result.first_unused} {parts:06x}")
            out.append("D " + hex_list(beats, 9))
            out.append("U " + hex_list(flags, 3))
            reported += 1
        elif kind == "L":
            event = record[1]
            if event.event == "verify":
                state = "verify"
                first_missed = None
                unused_position = None
                out.append(f"L V {reported}")
            elif event.event == "locked":
                state = "locked"
                out.append(f"L K {reported}")
            else:
                cause = LOSS_CAUSES[event.cause]
                marker = decisions[event.position:event.position + fmt.marker_decisions]
                missed = int(cause != "O" and np.count_nonzero(marker != fmt.marker_codes) > fmt.marker_tolerance)
                if state == "locked" and cause in "MF":
                    if unused_position is not None:
                        source = 1
                    elif first_missed is not None:
                        source = 0
                    else:
                        source = 2
                    if event.stamp != (first_missed, unused_position, event.position)[source]:
                        raise ValueError(f"stamp {event.stamp} of the loss at {event.position} not replayed")
                    out.append(f"L X {reported} {event.stamp} {cause} {source} {missed}")
                else:
                    out.append(f"L H {reported} {cause} {missed}")
                state = None
    return out, records


def write_align(fmt, rs, rng, full, folder):
    lines = []
    summary = []
    rounds = [""] + ([f"_{r}" for r in range(2, 5)] if full else [])
    plan = [(name + suffix, *rest) for suffix in rounds for name, *rest in align_scenarios(fmt, full)]
    for name, codewords, settings, impairments, start_offset, edit, restarts, ppm, stall, lag in plan:
        offset = start_offset or int(rng.integers(128, fmt.cw_decisions))
        decisions, first_start = line_for(fmt, rs, rng, codewords, settings, impairments, offset, edit)
        pairs = len(decisions) // PAIR_DECISIONS
        cuts = []
        for where, quiet, kind in restarts:
            position = int(len(decisions) * where)
            if kind == "reset":
                codeword = (position - first_start) // fmt.cw_decisions
                position = first_start + codeword * fmt.cw_decisions + fmt.cw_decisions // 2
            cuts.append((position // PAIR_DECISIONS, quiet, int(kind == "reset")))
        if [c[0] for c in cuts] != sorted(set(c[0] for c in cuts)):
            raise ValueError(f"{name}: cuts out of order")
        outages = [(PAIR_DECISIONS * pair, PAIR_DECISIONS * pair) for pair, _, _ in cuts]
        expected, records = align_expect(fmt, rs, decisions, first_start, outages)

        words = decisions.reshape(pairs, PAIR_DECISIONS).astype(np.uint64)
        packed = np.bitwise_or.reduce(words << (2 * np.arange(PAIR_DECISIONS, dtype=np.uint64)), axis=1)
        (folder / f"{name}.hex").write_text("".join(f"{int(w):016x}\n" for w in packed))

        first_restart = int(rng.integers(0, 2))
        seed = int(rng.integers(1, 1 << 31))
        lines.append(f"S {name} {pairs} {ppm} {stall} {lag} {first_restart} {seed}")
        lines += [f"G {pair} {quiet} {kind}" for pair, quiet, kind in cuts]
        lines += expected
        lines.append("E")
        reported = sum(1 for r in records if r[0] == "C")
        failed = sum(1 for r in records if r[0] == "C" and r[1].fail)
        events = " ".join(line[2] for line in expected if line.startswith("L "))
        summary.append(f"{name}: {reported} codewords, {failed} failed, events {events}")
    (folder / "align.vec").write_text("\n".join(lines) + "\n")
    return "\n".join(summary)


# Block decoder and OAM reassembly

class SpoilCounter:
    """Frames that have a block in each failed codeword, counted as the model's frame checker sees them."""

    def __init__(self, checker):
        self.checker = checker
        self.touched = set()
        self.counts = {}
        self.feed_checker = checker.feed
        checker.feed = self.feed

    def touch(self, tx):
        if tx not in self.touched:
            self.touched.add(tx)
            self.counts[tx] = self.counts.get(tx, 0) + 1

    def feed(self, tx, block, header, payload, failed):
        was_open = self.checker.active
        frame = self.feed_checker(tx, block, header, payload, failed)
        if was_open and failed:
            self.touch(tx)
        if self.checker.active and (not was_open or frame is not None):
            self.touched = set()
            if failed:
                self.touch(tx)
        return frame


def oam_schedule(fmt, rng, count, edits):
    """OAM blocks for count codewords with messages, some of them broken on purpose."""
    modulus = 1 << fmt.oam["sequence_bits"]
    result = [oam.OamBlock() for _ in range(count)]
    sequence = int(rng.integers(0, modulus))
    position = int(rng.integers(0, 3))
    while position < count:
        body = rng.integers(0, 256, int(rng.integers(0, fmt.oam_max_body + 1)), dtype=np.uint8).tobytes()
        data = bytearray(oam.message_bytes(fmt, int(rng.integers(0, 256)), body))
        fault = rng.choice(["none", "crc", "length", "long", "skip", "first", "drop", "invalid"]) if edits else "none"
        if fault == "crc":
            data[int(rng.integers(0, len(data)))] ^= 1 << int(rng.integers(0, 8))
        elif fault == "length":
            data[1] = (data[1] + int(rng.integers(7, 30))) % 256
        elif fault == "long":
            data[1] = int(rng.integers(fmt.oam_max_body + 1, 256))
        parts = oam.fragments(fmt, bytes(data))
        for j, payload in enumerate(parts):
            if position >= count:
                break
            block = oam.OamBlock(valid=1, first=int(j == 0), last=int(j == len(parts) - 1),
                                 sequence=sequence, payload=payload)
            sequence = (sequence + 1) % modulus
            if fault == "skip" and j == len(parts) // 2:
                sequence = (sequence + 1) % modulus
            if fault == "first" and j == len(parts) - 1 and j > 0:
                block.first = 1
            if fault == "drop" and j == len(parts) // 2:
                block.valid = 0
            result[position] = block
            position += 1
            # idle OAM blocks now and then, which the reassembler skips
            while rng.random() < 0.2 and position < count:
                position += 1
        if fault == "invalid" and position < count:
            result[position] = oam.OamBlock(valid=1, first=0, last=1, sequence=sequence,
                                            payload=rng.integers(0, 256, 6, dtype=np.uint8).tobytes())
            position += 1
        position += int(rng.integers(0, 3))
    start, step = int(rng.integers(0, 256)), int(rng.integers(0, 9))
    for tx, block in enumerate(result):
        block.indicator = (start + step * tx + int(rng.integers(0, 3))) % 256
    return result


def block_rows_edit(fmt, rng, rows, frames, rate):
    """Break some frames: payload bit flips, error blocks, idle or unknown control blocks, lost terminates."""
    idle = blocks.idle_block(fmt)
    for first, last, _ in frames:
        if rng.random() >= rate:
            continue
        fault = rng.choice(["crc", "error", "idle", "unknown", "terminate", "bad_terminate"])
        inner = [r for r in range(first + 1, last) if r < len(rows)]
        if fault == "crc":
            row = int(rng.integers(first, min(last, len(rows) - 1) + 1))
            data = bytearray(rows[row])
            if data[0] == fmt.header_data or data[1] == fmt.ctl_start:
                limit = 10
            else:
                limit = max(2, min(10, data[1] - fmt.ctl_terminate + 1))
            data[1 + int(rng.integers(1 if data[0] else 0, limit))] ^= 1 << int(rng.integers(0, 8))
            rows[row] = bytes(data)
        elif fault in ("error", "idle", "unknown") and inner:
            unknown = int(rng.choice([0x00, 0x4B, 0x8A, 0xFF]))
            kind = {"error": fmt.ctl_error, "idle": fmt.ctl_idle, "unknown": unknown}[fault]
            filler = rng.integers(0, 256, 9, dtype=np.uint8).tobytes()
            rows[int(rng.choice(inner))] = blocks.control_block(fmt, kind, filler)
        elif fault == "terminate" and last < len(rows):
            rows[last] = bytes([fmt.header_data]) + rows[last][1:]
        elif fault == "bad_terminate" and last < len(rows):
            rows[last] = blocks.control_block(fmt, fmt.ctl_terminate + int(rng.integers(10, 16)))
        if fault in ("idle", "unknown") and not inner and last < len(rows):
            rows[last] = idle
    return rows


def block_scenarios(full):
    """(name, codewords, min length, max length, gap blocks, frame fault rate, failed rate, breaks, OAM edits, cut).

    A cut scenario ends with a reset in the middle of one more codeword instead of a stream break.
    """
    scale = 8 if full else 1
    return [
        ("clean", 60 * scale, 64, 1522, 1, 0.0, 0.0, 0, False, False),
        ("lengths", 80 * scale, 9, 1600, 0, 0.0, 0.0, 0, False, True),
        ("short", 40 * scale, 9, 90, 0, 0.1, 0.0, 0, True, False),
        ("faults", 120 * scale, 9, 1600, 2, 0.3, 0.05, 3, True, True),
        ("failed", 100 * scale, 40, 700, 1, 0.1, 0.25, 4, True, False),
    ]


def write_blocks(fmt, rs, rng, full, path):
    lines = []
    summary = []
    for name, count, low, high, gap, fault_rate, fail_rate, breaks, oam_edits, cut in block_scenarios(full):
        total = count + int(cut)
        per_codeword = fmt.blocks - 1
        frame_settings = FrameSettings(low, high, gap, "random")
        rows, frames = block_stream(fmt, frame_settings, total * per_codeword, rng)
        rows = [bytes(r) for r in rows]
        rows = block_rows_edit(fmt, rng, rows, frames, fault_rate)
        oam_blocks = oam_schedule(fmt, rng, total, oam_edits)
        table = np.frombuffer(b"".join(rows), dtype=np.uint8).reshape(len(rows), -1)
        block_bits = blocks.rows_to_bits(table).reshape(total, per_codeword * fmt.block_bits)
        oam_bits = np.stack([oam.pack(fmt, b) for b in oam_blocks])
        data = rs.bits_to_symbols(np.concatenate([oam_bits, block_bits], axis=1))

        failed = rng.random(total) < fail_rate
        for tx in np.flatnonzero(failed):
            if rng.random() < 0.8:
                hits = rng.choice(fmt.k, int(rng.integers(1, 40)), replace=False)
                data[tx, hits] ^= rng.integers(1, 512, len(hits))
        break_at = set(int(b) for b in rng.choice(np.arange(1, count), breaks, replace=False)) if breaks else set()

        receiver = ReferenceReceiver(fmt, rs, np.zeros(0, dtype=np.uint8))
        counter = SpoilCounter(receiver.frames)
        stamp_base = int(rng.integers(0, 1 << 62))
        stamps = stamp_base + fmt.cw_decisions * np.arange(total, dtype=np.int64) + rng.integers(0, 32, total)
        context = SimpleNamespace(stamps=stamps, failed=failed, block_decisions=fmt.block_bits // 3 * 2)
        lines.append(f"N {name}")
        for tx in range(count):
            mode = 0
            if tx in break_at:
                mode = int(rng.integers(1, 3))
                before = len(receiver.records)
                receiver.flush()
                expected_records(receiver.records[before:], lines, context)
            lines.append(f"K {tx} {int(failed[tx])} {int(stamps[tx]):016x} {mode}")
            lines.append("D " + hex_list(beat_words(data[tx]), 9))
            before = len(receiver.records)
            receiver.report(SimpleNamespace(tx=tx, fail=bool(failed[tx]), data=data[tx]))
            expected_records(receiver.records[before:], lines, context)
            lines.append(f"S {tx} {int(failed[tx])} {counter.counts.get(tx, 0) if failed[tx] else 0}")
        if cut:
            # open frames and messages are lost in the reset, so the model is not flushed
            lines.append(f"X {count} {int(rng.integers(3, fmt.k // fmt.beat_symbols))}")
            lines.append("D " + hex_list(beat_words(data[count]), 9))
        else:
            before = len(receiver.records)
            receiver.flush()
            lines.append("B")
            expected_records(receiver.records[before:], lines, context)
        lines.append("R")

        frames_out = [r[1] for r in receiver.records if r[0] == "F"]
        statuses = {}
        for frame in frames_out:
            for bit, label in enumerate(("crc", "spoiled", "aborted", "runt", "giant", "sequence")):
                if frame.status >> bit & 1:
                    statuses[label] = statuses.get(label, 0) + 1
        messages = [r[1] for r in receiver.records if r[0] == "M"]
        kinds = {}
        for message in messages:
            kinds[message.status] = kinds.get(message.status, 0) + 1
        summary.append(f"{name}: {count} codewords, {len(frames_out)} frames {statuses}, messages {kinds}")
    path.write_text("\n".join(lines) + "\n")
    return "\n".join(summary)


STATUS_CODES = {"ok": 0, "crc": 1, "sequence": 2}

# Every good frame leaves the same CRC over its own FCS, so the capture check runs one more byte in.
CHECK_TAIL = b"\x5a"


def expected_records(records, lines, context):
    for record in records:
        kind = record[0]
        if kind == "F":
            frame = record[1]
            stamp = int(context.stamps[frame.tx]) + context.block_decisions * frame.block
            lines.append(f"F {frame.tx} {frame.block} {frame.length} {frame.status:02x} "
                         f"{zlib.crc32(frame.data + CHECK_TAIL):08x} {stamp:016x}")
            if frame.status & blocks.GIANT:
                lines.append(f"Z {frame.tx} {frame.block} {stamp:016x}")
        elif kind == "O":
            _, tx, block = record
            lines.append(f"O {tx} {int(context.failed[tx])} {block.indicator} {block.valid} {block.first} "
                         f"{block.last} {block.sequence} {block.payload.hex()}")
        elif kind == "M":
            message = record[1]
            lines.append(f"M {message.type} {message.length} {STATUS_CODES[message.status]} "
                         f"{len(message.body)} {message.body.hex() or '-'}")


def spoil(tag, field, path):
    """Change one expected value of the last TAG line in a copy of the vectors, for the testbench's own check."""
    lines = path.read_text().splitlines()
    for number in range(len(lines) - 1, -1, -1):
        words = lines[number].split()
        if words and words[0] == tag:
            value = words[field]
            words[field] = str(int(value) + 1) if value.isdigit() else f"{int(value, 16) ^ 1:0{len(value)}x}"
            lines[number] = " ".join(words)
            path.write_text("\n".join(lines) + "\n")
            print(f"{path}: line {number + 1} now reads '{lines[number][:60]}'")
            return 0
    print(f"{path}: no {tag} line", file=sys.stderr)
    return 1


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if argv and argv[0] == "--spoil":
        if len(argv) != 4:
            print("usage: make_vectors.py --spoil TAG FIELD FILE", file=sys.stderr)
            return 2
        return spoil(argv[1], int(argv[2]), Path(argv[3]))

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=("rs", "align", "blocks"))
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--full", action="store_true", help="release length")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args(argv)

    fmt = load()
    rs = ReedSolomon(fmt)
    rng = np.random.default_rng([args.seed, ("rs", "align", "blocks").index(args.unit)])
    args.outdir.mkdir(parents=True, exist_ok=True)
    if args.unit == "rs":
        report = write_rs(fmt, rs, rng, args.full, args.outdir / "rs.vec")
    elif args.unit == "align":
        report = write_align(fmt, rs, rng, args.full, args.outdir)
    else:
        report = write_blocks(fmt, rs, rng, args.full, args.outdir / "blocks.vec")
    (args.outdir / "summary.txt").write_text(report + "\n")
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
