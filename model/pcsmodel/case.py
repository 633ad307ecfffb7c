"""Write the line files and expected results of a test case."""

import argparse
import math
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import channel, logrecords, trigger
from .linkformat import load
from .receiver import ReferenceReceiver, decode_at
from .rs import ReedSolomon
from .transmitter import FrameSettings, PlacedMessage, TransmitSettings, transmit

DOMAINS = ("core", "sram", "host", "osc", "rx0", "rx1", "rx2", "rx3")
TOP_KEYS = {"seed", "codewords", "directions", "end_ns", "rx_settle_ns", "resets", "defaults", "direction",
            "testbench"}
DIRECTION_KEYS = {
    "ppm", "drift_ps", "drift_period_us", "symbol_error_rate", "decision_error_rate", "invalid_rate",
    "bursts", "dead", "lane_slips", "clock_stops", "frames", "oam_messages", "indicator", "start_offset",
    "lane_skew_ps", "jitter_ps", "messages", "indicator_levels",
}
FRAME_KEYS = {"min_length", "max_length", "gap_blocks", "fill", "bad_crc"}
MESSAGE_KEYS = {"codeword", "type", "body", "body_length", "spacing", "bad_crc"}
END_MARGIN_NS = 10_000

# Testbench actions and the checks a case asks for
TESTBENCH_CHECKS = {"log", "capture", "ecc", "counters", "access_after_reset", "clock_spread", "no_log_drops",
                    "page_table"}
TESTBENCH_TIMES = {"arm_ns", "trigger_ns", "counters_ns", "readout_ns", "post_read_ns", "indicator_ns", "host_ns",
                   "client_ns", "capture_ns", "settings_read_ns"}
TRIGGER_KEYS = {"trigger_masks", "trigger_sources", "trigger_settings", "commit_ns"}
TESTBENCH_KEYS = TESTBENCH_CHECKS | TESTBENCH_TIMES | TRIGGER_KEYS | {
    "checks", "capture_link", "post_trigger_words", "ecc_errors", "final_records", "host_sequences", "client",
    "client_exit", "ring_wrap"}
SETTINGS_KEYS = {"at_ns", "direction", "match", "first_byte", "threshold"}
THRESHOLD_KEYS = {"level", "run", "sense", "any_status"}
FINAL_RECORDS = ("frame", "full_stamp", "lock_loss", "clock_loss")
POST_TRIGGER_LIMIT = 0x1F_FF3F
SRAM_WORD_BITS = 72

# Where an injected error goes: a word, a descriptor, or a page's first descriptor, each counted
# back from the freeze address
ECC_TARGETS = ("word", "descriptor", "page_first")

# A clock stop shorter than this may end inside the monitor's 640 ns fault time, so it gets no record
CLOCK_RECORD_MIN_NS = 1000.0


class CaseError(Exception):
    pass


@dataclass
class Direction:
    index: int
    ppm: float
    drift_ps: float
    drift_period_us: float
    clock_stops: list
    lane_skews: list
    jitter: list
    start_offset: int | None
    transmit: TransmitSettings
    channel: channel.ChannelSettings


def _unknown(table, allowed, where):
    extra = sorted(set(table) - allowed)
    if extra:
        raise CaseError(f"{where}: unknown key {', '.join(extra)}")


def _rate(value, name):
    if not 0 <= value <= 1:
        raise CaseError(f"{name} must lie in 0..1")
    return float(value)


def _frames(table, where):
    if table is False:
        return None
    _unknown(table, FRAME_KEYS, where)
    frames = FrameSettings(**table)
    if frames.fill != "random" and not (isinstance(frames.fill, int) and 0 <= frames.fill <= 255):
        raise CaseError(f"{where}: fill is \"random\" or a byte value")
    if not 9 <= frames.min_length <= frames.max_length:
        raise CaseError(f"{where}: frame lengths need 9 <= min_length <= max_length")
    if frames.gap_blocks < 0:
        raise CaseError(f"{where}: gap_blocks must not be negative")
    if not isinstance(frames.bad_crc, bool):
        raise CaseError(f"{where}: bad_crc is true or false")
    return frames


def _placed_message(table, where, fmt):
    """A message placed at a codeword. A body given by length is 0x11 * (i + 1) for byte i."""
    _unknown(table, MESSAGE_KEYS, where + ".messages")
    if "codeword" not in table or "type" not in table:
        raise CaseError(f"{where}: a placed message needs codeword and type")
    if "body" in table:
        body = bytes(table["body"])
    else:
        body = bytes((0x11 * (i + 1)) & 0xFF for i in range(int(table.get("body_length", 0))))
    if len(body) > fmt.oam_max_body:
        raise CaseError(f"{where}: a placed message body holds at most {fmt.oam_max_body} bytes")
    spacing = int(table.get("spacing", 1))
    if spacing < 1 or int(table["codeword"]) < 0 or not 0 <= int(table["type"]) <= 255:
        raise CaseError(f"{where}: a placed message needs codeword >= 0, type 0..255 and spacing >= 1")
    return PlacedMessage(int(table["codeword"]), int(table["type"]), body, spacing, bool(table.get("bad_crc", False)))


def parse_direction(index, defaults, own, fmt):
    where = f"direction.{index}"
    _unknown(own, DIRECTION_KEYS, where)
    merged = dict(defaults)
    merged.update(own)
    frames = defaults.get("frames", {})
    if "frames" in own:
        frames = own["frames"] if own["frames"] is False else {**(frames or {}), **own["frames"]}
    for ui, lane, step in merged.get("lane_slips", []):
        if not 0 <= lane < fmt.lanes or step not in (1, -1) or ui < 0:
            raise CaseError(f"{where}: a lane slip is [ui, lane 0..{fmt.lanes - 1}, +1 or -1]")
    for name in ("bursts", "dead"):
        for entry in merged.get(name, []):
            if len(entry) != 3 or min(entry) < 0:
                raise CaseError(f"{where}: {name} entries are [codeword, first_symbol, length_symbols]")
    skews = merged.get("lane_skew_ps", [0] * fmt.lanes)
    if len(skews) != fmt.lanes or not all(isinstance(s, (int, float)) for s in skews):
        raise CaseError(f"{where}: lane_skew_ps gives {fmt.lanes} numbers, the data delay of each lane in ps")
    jitter = merged.get("jitter_ps", [0, 0])
    if len(jitter) != 2 or not all(isinstance(j, (int, float)) and 0 <= j < 1000 for j in jitter):
        raise CaseError(f"{where}: jitter_ps gives the peak-to-peak data and clock jitter in ps, each below 1000")
    start_value, step = merged.get("indicator", [0, 1])
    levels = merged.get("indicator_levels", [])
    if not all(isinstance(e, list) and len(e) == 2 and e[0] >= 0 and 0 <= e[1] <= 255 for e in levels):
        raise CaseError(f"{where}: indicator_levels entries are [codeword, value 0..255]")
    start_offset = merged.get("start_offset")
    if start_offset is not None and not 0 < start_offset < fmt.cw_decisions:
        raise CaseError(f"{where}: start_offset must lie in 1..{fmt.cw_decisions - 1}")
    return Direction(
        index=index,
        ppm=float(merged.get("ppm", 0)),
        drift_ps=float(merged.get("drift_ps", 0)),
        drift_period_us=float(merged.get("drift_period_us", 10)),
        clock_stops=sorted([int(ui), float(ns)] for ui, ns in merged.get("clock_stops", [])),
        lane_skews=[float(s) for s in skews],
        jitter=[float(j) for j in jitter],
        start_offset=start_offset,
        transmit=TransmitSettings(
            frames=_frames(frames, where + ".frames"),
            oam_messages=int(merged.get("oam_messages", 0)),
            indicator=(int(start_value), int(step)),
            messages=[_placed_message(m, where, fmt) for m in merged.get("messages", [])],
            indicator_levels=[(int(c), int(v)) for c, v in levels],
        ),
        channel=channel.ChannelSettings(
            symbol_error_rate=_rate(merged.get("symbol_error_rate", 0), "symbol_error_rate"),
            decision_error_rate=_rate(merged.get("decision_error_rate", 0), "decision_error_rate"),
            invalid_rate=_rate(merged.get("invalid_rate", 0), "invalid_rate"),
            bursts=[list(map(int, b)) for b in merged.get("bursts", [])],
            dead=[list(map(int, d)) for d in merged.get("dead", [])],
            lane_slips=[list(map(int, s)) for s in merged.get("lane_slips", [])],
        ),
    )


def parse_testbench(table):
    """Lines of case.txt that tell the testbench what to do and check."""
    _unknown(table, TESTBENCH_KEYS - TESTBENCH_CHECKS, "testbench")
    lines = []
    checks = table.get("checks", [])
    unknown = sorted(set(checks) - TESTBENCH_CHECKS)
    if unknown:
        raise CaseError(f"testbench: unknown check {', '.join(unknown)}")
    lines += [f"check {name}" for name in sorted(set(checks))]
    # the link, and the post-trigger amount below, are one value for every arm or a list taken one
    # per arm
    links = table.get("capture_link", 0)
    for link in links if isinstance(links, list) else [links]:
        if link not in (0, 1):
            raise CaseError("testbench: capture_link is 0 or 1")
        if "capture_link" in table:
            lines.append(f"capture_link {link}")
    if "post_trigger_words" in table:
        amounts = table["post_trigger_words"]
        for words in amounts if isinstance(amounts, list) else [amounts]:
            if not isinstance(words, int) or not 0 <= words <= POST_TRIGGER_LIMIT:
                raise CaseError(f"testbench: post_trigger_words must lie in 0..{POST_TRIGGER_LIMIT}")
            lines.append(f"post_trigger_words {words}")
    if not isinstance(table.get("ring_wrap", False), bool):
        raise CaseError("testbench: ring_wrap is true or false")
    if table.get("ring_wrap", False):
        lines.append("ring_wrap")
    for name in table.get("host_sequences", []):
        if not isinstance(name, str) or not name.isidentifier():
            raise CaseError("testbench: host_sequences entries are sequence names")
        lines.append(f"host_sequence {name}")
    for kind in table.get("final_records", []):
        if kind not in FINAL_RECORDS:
            raise CaseError(f"testbench: final_records entries are one of {', '.join(FINAL_RECORDS)}")
        lines.append(f"final_record {kind}")
    for key in sorted(TESTBENCH_TIMES & set(table)):
        times = table[key] if isinstance(table[key], list) else [table[key]]
        for value in times:
            if not isinstance(value, (int, float)) or value < 0:
                raise CaseError(f"testbench: {key} is a time in ns from the line start")
            lines.append(f"{key.removesuffix('_ns')} {number(value)}")
    for entry in table.get("ecc_errors", []):
        shape = ("testbench: ecc_errors entries are [target, index, bit, optional second bit], the target "
                 "one of " + ", ".join(ECC_TARGETS))
        if not 3 <= len(entry) <= 4 or entry[0] not in ECC_TARGETS or not isinstance(entry[1], int) or entry[1] < 0:
            raise CaseError(shape)
        if not all(isinstance(b, int) and 0 <= b < SRAM_WORD_BITS for b in entry[2:]):
            raise CaseError(f"testbench: error bits lie in 0..{SRAM_WORD_BITS - 1}")
        if len(entry) == 4 and entry[2] == entry[3]:
            raise CaseError("testbench: the two bits of a double error must differ")
        lines.append("ecc_error " + " ".join(str(v) for v in entry))
    # the PC client runs beside the simulation from client_ns on, see tools/run_tb.py
    client = table.get("client", [])
    if not isinstance(client, list) or not all(isinstance(word, str) and word and " " not in word for word in client):
        raise CaseError("testbench: client is a list of command-line words")
    if bool(client) != ("client_ns" in table):
        raise CaseError("testbench: client and client_ns go together")
    if client:
        lines.append("client_command " + " ".join(client))
        exit_status = table.get("client_exit", 0)
        if not isinstance(exit_status, int) or exit_status < 0:
            raise CaseError("testbench: client_exit is the exit status the client must give")
        lines.append(f"client_exit {exit_status}")
    return lines


def _times(table, key):
    value = table.get(key, [])
    return [float(v) for v in (value if isinstance(value, list) else [value])]


def trigger_actions(table):
    """Host actions that load or use the trigger settings, from the [testbench] table."""
    actions = [trigger.Action(at, "arm") for at in _times(table, "arm_ns")]
    actions += [trigger.Action(at, "trigger") for at in _times(table, "trigger_ns") + _times(table, "post_read_ns")]
    actions += [trigger.Action(at, "capture") for at in _times(table, "capture_ns")]
    actions += [trigger.Action(at, "commit") for at in _times(table, "commit_ns")]
    for entry in table.get("trigger_settings", []):
        where = "testbench.trigger_settings"
        _unknown(entry, SETTINGS_KEYS, where)
        if "at_ns" not in entry or "direction" not in entry:
            raise CaseError(f"{where}: each entry needs at_ns and direction")
        directions = entry["direction"] if isinstance(entry["direction"], list) else [entry["direction"]]
        first = int(entry.get("first_byte", 0))
        pairs = entry.get("match", [])
        if first < 0 or first + len(pairs) > trigger.MATCH_BYTES or not all(len(pair) == 2 for pair in pairs):
            raise CaseError(f"{where}: match is a list of [value, mask] from first_byte, at most head byte 11")
        words = [(first + k, trigger.match_word(value, mask)) for k, (value, mask) in enumerate(pairs)]
        if "threshold" in entry:
            limit = entry["threshold"]
            _unknown(limit, THRESHOLD_KEYS, where + ".threshold")
            if limit.get("sense", "below") not in ("below", "above") or not 0 <= limit.get("run", 0) <= 255:
                raise CaseError(f"{where}.threshold: sense is below or above, run 0..255")
            words.append((trigger.THRESHOLD_WORD, trigger.threshold_word(
                int(limit.get("level", 0)), int(limit.get("run", 0)), limit.get("sense", "below") == "above",
                bool(limit.get("any_status", False)))))
        for d in directions:
            actions += [trigger.Action(float(entry["at_ns"]), "stage", int(d), word, value) for word, value in words]
    return actions


def trigger_expectations(fmt, table, directions, results, resets, settle_ns):
    """Case lines for the testbench and the fire lines of each direction, from the trigger model."""
    streams = []
    for direction, result in zip(directions, results):
        _, clock = outages(fmt, direction, resets, settle_ns)
        core = [(domain, t, ns) for domain, t, ns in resets if domain == "core"]
        core_cuts, _ = outages(fmt, Direction(**{**direction.__dict__, "clock_stops": []}), core, 0.0)
        per_ui = fmt.decisions_per_ui
        streams.append(trigger.DirectionStream(
            steps=trigger.stream_steps(result.records),
            time_of=lambda decision, clock=clock: clock.time(decision // per_ui),
            position_at=lambda time_ns, clock=clock: per_ui * clock.ui_at(time_ns),
            core_cuts=core_cuts))
    masks = table.get("trigger_masks", [0] * len(directions))
    if len(masks) != len(directions) or not all(isinstance(m, int) and 0 <= m < 128 for m in masks):
        raise CaseError(f"testbench: trigger_masks gives {len(directions)} masks of bits 0 to 6")
    sources = int(table.get("trigger_sources", trigger.SOURCE_EVENTS if "trigger_masks" in table else 0))
    model = trigger.CaptureModel(fmt, streams, masks, sources)
    try:
        actions = model.play(trigger_actions(table))
    except trigger.NotDecided as error:
        raise CaseError(f"trigger outcome not decided: {error}") from None

    for d, (result, (_, closed)) in enumerate(zip(results, model.fires)):
        received = [(r[1].type, r[1].length, r[1].status) for r in result.records if r[0] == "M"]
        if received != closed:
            raise AssertionError(f"direction {d}: the trigger unit closed other messages than the receiver")

    ignored = model.ignored()
    last_action = max((a.at for a in actions if a.kind in ("stage", "commit", "arm")), default=0.0)
    reads = _times(table, "settings_read_ns")
    if any(at <= last_action + trigger.LOAD_LATE_NS for at in reads):
        raise CaseError("testbench: settings_read_ns must follow every settings write, commit and arm")

    lines = []
    if ignored is not None:
        lines.append(f"expect_ignored {ignored}")
    if "trigger_masks" in table:
        lines += [f"trigger_mask {d} {mask}" for d, mask in enumerate(masks)]
        lines.append(f"trigger_sources {sources}")
    for action in actions:
        if action.kind == "stage":
            lines.append(f"stage {number(action.at)} {action.direction} {action.word} {action.value:05x} {action.status}")
        elif action.kind == "commit":
            lines.append(f"commit {number(action.at)} {action.status}")
        elif action.kind == "capture":
            taken = action.taken
            fire = taken.fire
            lines.append(f"expect_trigger {taken.cause} {taken.direction} {taken.event} {fire.tx} {fire.stamp}")
    if "trigger_settings" in table:
        for d in range(len(directions)):
            for copy, settings in (("staged", model.staged[d]), ("active", model.active[d])):
                lines += [f"settings {d} {copy} {word} {value:05x}" for word, value in enumerate(settings.words)]
    fire_lines = [[trigger.fire_line(fire, optional) for fire, optional in fires] for fires, _ in model.fires]
    return lines, fire_lines


def parse_case(case, fmt):
    _unknown(case, TOP_KEYS, "case")
    defaults = case.get("defaults", {})
    _unknown(defaults, DIRECTION_KEYS, "defaults")
    count = int(case.get("directions", 4))
    own = case.get("direction", {})
    for key in own:
        if not key.isdigit() or int(key) >= count:
            raise CaseError(f"direction.{key}: no such direction")
    directions = [parse_direction(d, defaults, own.get(str(d), {}), fmt) for d in range(count)]
    resets = []
    for domain, time_ns, duration_ns in case.get("resets", []):
        if domain not in DOMAINS:
            raise CaseError(f"reset domain {domain} is not one of {', '.join(DOMAINS)}")
        resets.append((domain, float(time_ns), float(duration_ns)))
    return directions, resets


class LineClock:
    """Time of each UI of one direction, with its ppm offset and clock stops."""

    def __init__(self, fmt, ppm, clock_stops):
        self.ui_ns = 1e9 / (fmt.lane_rate_bps * (1 + ppm * 1e-6))
        self.stops = clock_stops

    def time(self, ui):
        return ui * self.ui_ns + sum(ns for stop_ui, ns in self.stops if stop_ui < ui)

    def ui_at(self, time_ns):
        """First UI that starts at or after time_ns."""
        low, high = 0, 1
        while self.time(high) < time_ns:
            high *= 2
        while low < high:
            middle = (low + high) // 2
            if self.time(middle) < time_ns:
                low = middle + 1
            else:
                high = middle
        return low


def outages(fmt, direction, resets, settle_ns):
    """Stretches of decisions that the reference receiver never sees, as (stop, resume)."""
    clock = LineClock(fmt, direction.ppm, direction.clock_stops)
    per_ui = fmt.decisions_per_ui
    settle_ui = math.ceil(settle_ns / clock.ui_ns)
    cuts = [(per_ui * (ui + 1), per_ui * (ui + 1 + settle_ui)) for ui, _ in direction.clock_stops]
    for domain, time_ns, duration_ns in resets:
        if domain in ("core", f"rx{direction.index}"):
            cuts.append((per_ui * clock.ui_at(time_ns), per_ui * clock.ui_at(time_ns + duration_ns)))
    merged = []
    for stop, resume in sorted(cuts):
        if merged and stop <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], resume))
        else:
            merged.append((stop, resume))
    return merged, clock


def number(value):
    value = float(value)
    return str(int(value)) if value.is_integer() else format(value, ".9g")


def codeword_fields(result):
    tx, fail, count, first, parts, marker_errors, first_unused, data_crc = result.fields()
    return f"{tx} {fail} {count} {first} {parts:06x} {marker_errors} {first_unused} {data_crc:08x}"


def record_lines(records):
    lines = []
    for record in records:
        kind = record[0]
        if kind == "C":
            lines.append("C " + codeword_fields(record[1]))
        elif kind == "O":
            _, tx, block = record
            lines.append(f"O {tx} {block.indicator} {block.valid} {block.first} {block.last} "
                         f"{block.sequence} {block.payload.hex()}")
        elif kind == "F":
            frame = record[1]
            lines.append(f"F {frame.tx} {frame.block} {frame.length} {frame.status:02x}")
        elif kind == "M":
            message = record[1]
            lines.append(f"M {message.tx} {message.type} {message.length} "
                         f"{message.body.hex() or '-'} {message.status}")
        elif kind == "L":
            event = record[1]
            lines.append(f"L {event.event} {event.tx}")
            if event.stamp is not None:
                lines.append(f"# stamp at line decision {event.stamp}")
    return lines


@dataclass
class DirectionResult:
    lane_bytes: np.ndarray
    decisions: np.ndarray
    first_start: int
    start_offset: int
    transmission: object
    expected: list
    records: list
    outages: list


def run_direction(fmt, rs, seed, codewords, direction, resets, settle_ns):
    rng = np.random.default_rng([seed, direction.index])
    transmission = transmit(fmt, rs, codewords, direction.transmit, rng)
    start_offset = direction.start_offset or int(rng.integers(1, fmt.cw_decisions))
    first_start = fmt.cw_decisions - start_offset
    line = transmission.line(fmt, start_offset)
    channel.impair(fmt, line, first_start, direction.channel, rng)
    lane_bytes, decisions = channel.to_line(line, direction.channel)

    starts = first_start + fmt.cw_decisions * np.arange(codewords)
    expected = decode_at(fmt, rs, decisions, starts, first_start)
    cuts, _ = outages(fmt, direction, resets, settle_ns)
    receiver = ReferenceReceiver(fmt, rs, decisions, first_start, cuts, {r.start: r for r in expected})
    records = receiver.run()
    return DirectionResult(lane_bytes, decisions, first_start, start_offset, transmission, expected, records, cuts)


def generate(case_path, outdir, fmt=None):
    fmt = fmt or load()
    with open(case_path, "rb") as handle:
        case = tomllib.load(handle)
    directions, resets = parse_case(case, fmt)
    testbench = parse_testbench(case.get("testbench", {}))
    codewords = int(case.get("codewords", 0))
    if codewords < 1:
        raise CaseError("codewords must be set to a positive count")
    seed = int(case.get("seed", 1))
    settle_ns = float(case.get("rx_settle_ns", 0))
    rs = ReedSolomon(fmt)
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    decisions = (codewords + 1) * fmt.cw_decisions
    summary = [f"directions {len(directions)}", f"decisions {decisions}"]
    last_ns = 0.0
    results = []
    expected = []
    for direction in directions:
        result = run_direction(fmt, rs, seed, codewords, direction, resets, settle_ns)
        results.append(result)
        d = direction.index
        (outdir / f"d{d}.line").write_bytes(result.lane_bytes.tobytes())
        lines = [
            f"# direction {d}: the line starts at decision {result.start_offset} of codeword -1, "
            f"codeword 0 starts at line decision {result.first_start}",
        ]
        lines += [f"# outage from line decision {stop} to {resume}" for stop, resume in result.outages]
        lines += record_lines(result.records)
        lines += ["X " + codeword_fields(r) for r in result.expected]
        log = logrecords.expected_log(fmt, rs, result.records, result.decisions, result.first_start)
        clock = LineClock(fmt, direction.ppm, direction.clock_stops)
        clocks = logrecords.clock_entries(fmt, clock, direction.clock_stops, resets, d, CLOCK_RECORD_MIN_NS)
        lines += [logrecords.entry_line(entry) for entry in log.entries + clocks]
        lines += [logrecords.oversize_line(notice) for notice in log.oversize]
        lines += [logrecords.indicator_line(sample) for sample in logrecords.indicator_samples(result.records)]
        lines += logrecords.counter_lines(log.counters)
        expected.append(lines)
        frames = [logrecords.frame_line(frame) for frame in log.frames]
        (outdir / f"d{d}.frames").write_text("".join(line + "\n" for line in frames))

        summary += [f"ppm.{d} {number(direction.ppm)}", f"drift_ps.{d} {number(direction.drift_ps)}",
                    f"drift_period_us.{d} {number(direction.drift_period_us)}"]
        summary += [f"clock_stop.{d} {ui} {number(ns)}" for ui, ns in direction.clock_stops]
        if any(direction.lane_skews):
            summary.append(f"lane_skew_ps.{d} " + " ".join(number(s) for s in direction.lane_skews))
        if any(direction.jitter):
            summary.append(f"jitter_ps.{d} " + " ".join(number(j) for j in direction.jitter))
        if direction.channel.symbol_error_rate:
            summary.append(f"symbol_error_rate.{d} {number(direction.channel.symbol_error_rate)}")
        last_ns = max(last_ns, clock.time(decisions // fmt.decisions_per_ui))

    trigger_lines, fire_lines = trigger_expectations(fmt, case.get("testbench", {}), directions, results, resets,
                                                     settle_ns)
    for d, lines in enumerate(expected):
        (outdir / f"d{d}.expect").write_text("\n".join(lines + fire_lines[d]) + "\n")

    summary += [f"reset {domain} {number(t)} {number(ns)}" for domain, t, ns in resets]
    summary += testbench + trigger_lines
    summary.append(f"end_ns {number(case.get('end_ns', math.ceil(last_ns) + END_MARGIN_NS))}")
    (outdir / "case.txt").write_text("\n".join(summary) + "\n")
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m pcsmodel.case", description=__doc__)
    parser.add_argument("case", type=Path)
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args(argv)
    try:
        generate(args.case, args.outdir)
    except (CaseError, KeyError, TypeError, ValueError) as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
