"""Transmitter: frames, OAM messages and indicator to codewords and line decisions."""

from dataclasses import dataclass, field

import numpy as np

from . import blocks, oam
from .crc import ethernet_fcs
from .line import bits_to_decisions, scramble


@dataclass
class FrameSettings:
    min_length: int = 64
    max_length: int = 1522
    gap_blocks: int = 1
    fill: object = "random"
    bad_crc: bool = False


@dataclass
class PlacedMessage:
    """A message sent from a given codeword, its fragments spacing codewords apart."""

    codeword: int
    type: int
    body: bytes
    spacing: int = 1
    bad_crc: bool = False


@dataclass
class TransmitSettings:
    frames: FrameSettings | None = field(default_factory=FrameSettings)
    oam_messages: int = 0
    indicator: tuple = (0, 1)
    messages: list = field(default_factory=list)
    indicator_levels: list = field(default_factory=list)


@dataclass
class SentFrame:
    tx: int
    block: int
    data: bytes
    last_tx: int


@dataclass
class SentMessage:
    tx: int
    type: int
    body: bytes
    fragments: int


@dataclass
class Transmission:
    """Codewords -1 .. codewords, so that a line can start inside codeword -1."""

    codewords: int
    decisions: np.ndarray
    data_symbols: np.ndarray
    frames: list
    messages: list
    oam_blocks: list

    def line(self, fmt, start_offset):
        if not 0 < start_offset < fmt.cw_decisions:
            raise ValueError("start offset must fall inside a codeword")
        length = (self.codewords + 1) * fmt.cw_decisions
        return self.decisions[start_offset:start_offset + length].copy()


def _frame_bytes(settings, length, rng):
    if settings.fill == "random":
        content = rng.integers(0, 256, length - 4, dtype=np.uint8).tobytes()
    else:
        content = bytes([settings.fill]) * (length - 4)
    fcs = ethernet_fcs(content)

    # every bit of the FCS inverted, so the frame fails its CRC and nothing else
    if settings.bad_crc:
        fcs = bytes(byte ^ 0xFF for byte in fcs)
    return content + fcs


def block_stream(fmt, settings, count, rng):
    """Rows for count blocks and the frames that start in them."""
    rows = []
    frames = []
    idle = blocks.idle_block(fmt)
    if settings is None:
        return np.frombuffer(idle * count, dtype=np.uint8).reshape(count, -1), frames
    while len(rows) < count:
        length = int(rng.integers(settings.min_length, settings.max_length + 1))
        data = _frame_bytes(settings, length, rng)
        first = len(rows)
        rows += blocks.frame_blocks(fmt, data)
        frames.append((first, len(rows) - 1, data))
        rows += [idle] * settings.gap_blocks
    joined = b"".join(rows[:count])
    return np.frombuffer(joined, dtype=np.uint8).reshape(count, -1), frames


def _placed_fragments(fmt, placed, count):
    """Slots of the placed messages, as (index, message number, fragment, fragments, payload)."""
    slots = []
    for number, message in enumerate(placed):
        data = oam.message_bytes(fmt, message.type, message.body)
        if message.bad_crc:
            data = data[:-2] + bytes(byte ^ 0xFF for byte in data[-2:])
        parts = oam.fragments(fmt, data)
        for j, payload in enumerate(parts):
            index = message.codeword + 1 + j * message.spacing
            if not 0 <= index < count:
                raise ValueError(f"placed OAM message at codeword {message.codeword} runs past the line")
            slots.append((index, number, j, len(parts), payload))
    return slots


def _schedule_messages(fmt, settings, codewords, rng):
    """OAM blocks for codewords -1 .. codewords, random messages spread evenly around placed ones."""
    count = codewords + 2
    oam_blocks = [None] * count
    messages = []
    placed = _placed_fragments(fmt, settings.messages, count)
    spans = {}
    for index, number, _, _, _ in placed:
        first, last = spans.get(number, (index, index))
        spans[number] = (min(first, index), max(last, index))
    taken = sorted(spans.values())
    for (_, last), (first, _) in zip(taken, taken[1:]):
        if first <= last:
            raise ValueError("placed OAM messages overlap")

    def clear_of_placed(start, length):
        for first, last in taken:
            if start <= last and start + length > first:
                return last + 1
        return None

    # sequence numbers are given in order of sending once everything is placed
    slots = [(index, 1, number, j, parts, payload) for index, number, j, parts, payload in placed]
    next_free = 1
    total = settings.oam_messages
    for i in range(total):
        start = max(1 + (i * codewords) // total, next_free)
        body = rng.integers(0, 256, int(rng.integers(0, fmt.oam_max_body + 1)), dtype=np.uint8).tobytes()
        msg_type = int(rng.integers(0, 256))
        parts = oam.fragments(fmt, oam.message_bytes(fmt, msg_type, body))
        while (moved := clear_of_placed(start, len(parts))) is not None:
            start = moved
        if start + len(parts) <= count:
            messages.append(SentMessage(start - 1, msg_type, body, len(parts)))
        slots += [(start + j, 0, i, j, len(parts), payload) for j, payload in enumerate(parts)]
        next_free = start + len(parts)
    for message in settings.messages:
        data = oam.message_bytes(fmt, message.type, message.body)
        messages.append(SentMessage(message.codeword, message.type, message.body, len(oam.fragments(fmt, data))))

    sequence = 0
    for index, _, _, j, parts, payload in sorted(slots, key=lambda slot: slot[0]):
        if index < count:
            oam_blocks[index] = oam.OamBlock(valid=1, first=int(j == 0), last=int(j == parts - 1), sequence=sequence,
                                             payload=payload)
        sequence = (sequence + 1) % (1 << fmt.oam["sequence_bits"])
    start_value, step = settings.indicator
    levels = sorted(settings.indicator_levels)
    for index in range(count):
        if oam_blocks[index] is None:
            oam_blocks[index] = oam.OamBlock()
        value = start_value + step * (index - 1)
        for codeword, level in levels:
            if index - 1 >= codeword:
                value = level
        oam_blocks[index].indicator = value % (1 << fmt.oam["indicator_bits"])
    return oam_blocks, messages


def transmit(fmt, rs, codewords, settings, rng):
    count = codewords + 2
    per_codeword = fmt.blocks - 1
    rows, frame_spans = block_stream(fmt, settings.frames, count * per_codeword, rng)
    oam_blocks, messages = _schedule_messages(fmt, settings, codewords, rng)

    frames = []
    for first, last, data in frame_spans:
        if last < count * per_codeword:
            frames.append(SentFrame(first // per_codeword - 1, first % per_codeword + 1, data,
                                    last // per_codeword - 1))

    # data part: OAM block then the 80b/81b blocks
    block_bits = blocks.rows_to_bits(rows).reshape(count, per_codeword * fmt.block_bits)
    oam_bits = np.stack([oam.pack(fmt, block) for block in oam_blocks])
    data_bits = np.concatenate([oam_bits, block_bits], axis=1)

    data_symbols = rs.bits_to_symbols(data_bits)
    codeword_bits = rs.symbols_to_bits(rs.encode_batch(data_symbols))
    decisions = bits_to_decisions(fmt, scramble(fmt, codeword_bits)).reshape(-1)
    return Transmission(codewords, decisions, data_symbols, frames, messages, oam_blocks)
