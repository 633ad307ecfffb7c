"""Lane deskew: DELAYF taps of every lane centred in its eye, judged by the codewords decoded."""

import math
import time
from dataclasses import dataclass, field

from . import protocol as p
from . import registers as regs
from .session import MonitorError, Operation

LANES = 8
TAP_LAST = 127
CORE_HZ = 93.75e6
CODEWORD_CYCLES = 108
STEPPER_CYCLES = 64
SNAPSHOT_CYCLES = 263
GUARD_CODEWORDS = 6
LOCK_CODEWORDS = 16
LOCKED = 2
CODEWORD_SYMBOLS = 360

# Counters that must stay still over a clean dwell: failed, dropped at HUNT, lock losses, VERIFY
# misses, failure limits and clock losses. Corrected symbols are held to the line's own rate, and a
# missed marker is a corrected symbol too, because the marker symbols are RS data symbols 0 and 1.
QUIET_COUNTERS = (2, 4, 7, 8, 9, 10)
CORRECTED_SYMBOLS = 3
COUNTERS_READ = 11


@dataclass
class Settings:
    dwell: int = 10_000
    final_dwell: int = 100_000
    common_step: int = 4
    lane_step: int = 16
    eye_taps: int = 53
    lanes: tuple = tuple(range(LANES))
    line_errors: float = 1e-3


@dataclass
class Step:
    taps: list
    final: bool = False


@dataclass
class Outcome:
    clean: bool
    detail: str = ""
    # locked throughout with no failure or lock event, so only the corrections can make it unclean
    quiet: bool = None
    rate: float = None


def corrected_bound(codewords, line_errors):
    """Corrected symbols that the line's own errors can give over a dwell. Five standard deviations
    above the mean, plus five symbols, keep a false verdict below about 1e-6 per probe."""
    mean = codewords * CODEWORD_SYMBOLS * line_errors
    return mean + 5 * (math.sqrt(mean) + 1)


def judge(delta, locked, dwell, line_errors):
    """Verdict of a dwell from the rises of counters 0 to 10 and the lock state at its end."""
    noisy = [f"{regs.DIRECTION_COUNTER_NAMES[i]} {delta[i]}" for i in QUIET_COUNTERS if delta[i]]
    if not locked:
        noisy.append("not LOCKED at the end")
    if delta[0] < dwell - 1:
        noisy.append(f"{delta[0]} codewords reported")
    quiet = not noisy
    corrected = delta[CORRECTED_SYMBOLS]
    bound = corrected_bound(max(delta[0], dwell), line_errors)
    rate = corrected / max(delta[0], 1)
    if corrected > bound:
        noisy.append(f"{corrected} symbols corrected, {bound:.0f} allowed")
    if noisy:
        return Outcome(False, ", ".join(noisy), quiet, rate)
    return Outcome(True, f"{delta[0]} codewords, {corrected} symbols corrected", quiet, rate)


@dataclass
class Lane:
    lane: int
    tap: int = 0
    low: int = 0
    high: int = 0
    status: str = ""
    beyond: int = 0

    @property
    def line(self):
        text = f"lane {self.lane} tap {self.tap} clean {self.low} {self.high} {self.status}"
        return text + (f" {self.beyond}" if self.status in ("below", "above") else "")


@dataclass
class Direction:
    direction: int
    status: str = "running"
    reference: int = None
    eye: int = None
    eye_lanes: int = 0
    probes: int = 0
    final: str = ""
    lanes: list = field(default_factory=list)
    best_rate: float = None
    line_errors: float = None

    @property
    def failed(self):
        return self.status != "done" or any(lane.status in ("below", "above", "no_edge") for lane in self.lanes)

    def lines(self):
        head = f"direction {self.direction}"
        if self.status == "never_locked":
            return [f"{head} never_locked probes {self.probes}, the taps it had are restored"]
        if self.status == "noisy":
            return [f"{head} noisy probes {self.probes}, decoded without a failure but at best "
                    f"{self.best_rate:.3f} symbols corrected per codeword against "
                    f"{CODEWORD_SYMBOLS * self.line_errors:.3f} from the line, the taps it had are restored"]
        lines = [f"{head} reference {self.reference} eye {self.eye} from {self.eye_lanes} lanes probes {self.probes}"]
        lines += [f"{head} {lane.line}" for lane in self.lanes]
        lines.append(f"{head} final {self.final}")
        return lines


# Procedure of one direction: a generator that yields the taps to probe and is sent each outcome

def _with_lane(taps, lane, tap):
    moved = list(taps)
    moved[lane] = tap
    return moved


def _edge(taps, lane, start, step, sign):
    """Farthest clean tap from start in one direction, and whether an edge lies in the range."""
    clean = start
    bad = None
    while bad is None:
        tap = min(TAP_LAST, max(0, clean + sign * step))
        if tap == clean:
            return clean, False
        outcome = yield Step(_with_lane(taps, lane, tap))
        if outcome.clean:
            clean = tap
        else:
            bad = tap

    # the clean taps of a lane form one interval, so bisection finds its end
    while abs(bad - clean) > 1:
        middle = (clean + bad) // 2
        outcome = yield Step(_with_lane(taps, lane, middle))
        if outcome.clean:
            clean = middle
        else:
            bad = middle
    return clean, True


def _centre(lane, eye):
    if lane.status == "centred":
        return (lane.low + lane.high) // 2
    half = (eye - 1) // 2
    return lane.high - half if lane.status == "from_upper" else lane.low + half


def _runs(probed):
    """Runs of clean taps with no unclean probe between them, in tap order."""
    runs = []
    following = False
    for tap in sorted(probed):
        if probed[tap]:
            if following:
                runs[-1].append(tap)
            else:
                runs.append([tap])
        following = probed[tap]
    return runs


def procedure(result, start_taps, settings):
    # common sweep over the whole range, coarse first and then the taps it skipped if nothing was clean
    coarse = list(range(0, TAP_LAST + 1, settings.common_step))
    probed = {}
    quiet_rates = []
    for sweep in (coarse, [tap for tap in range(TAP_LAST + 1) if tap not in coarse]):
        for tap in sweep:
            outcome = yield Step([tap] * LANES)
            probed[tap] = outcome.clean
            if outcome.quiet:
                quiet_rates.append(outcome.rate)
        if any(probed.values()):
            break
    runs = _runs(probed)
    if not runs:
        # Decoding without failures somewhere, but never within the line's rate. Either the line is
        # noisier than stated or the skews leave almost no eye, and the counts cannot tell which.
        if quiet_rates:
            result.status = "noisy"
            result.best_rate = min(quiet_rates)
            result.line_errors = settings.line_errors
        else:
            result.status = "never_locked"
        yield Step(list(start_taps))
        return result

    # the run whose middle lies nearest the middle of the range leaves the lanes the most room
    run = min(runs, key=lambda run: abs(run[0] + run[-1] - TAP_LAST))
    result.reference = (run[0] + run[-1]) // 2

    # each lane alone, the others at the reference
    reference = [result.reference] * LANES
    for lane in settings.lanes:
        high, upper = yield from _edge(reference, lane, result.reference, settings.lane_step, +1)
        low, lower = yield from _edge(reference, lane, result.reference, settings.lane_step, -1)
        status = {(True, True): "centred", (True, False): "from_upper", (False, True): "from_lower",
                  (False, False): "no_edge"}[(upper, lower)]
        result.lanes.append(Lane(lane, low=low, high=high, status=status))

    # eye width from the lanes with both edges, the nominal one without
    widths = sorted(lane.high - lane.low + 1 for lane in result.lanes if lane.status == "centred")
    result.eye_lanes = len(widths)
    result.eye = widths[(len(widths) - 1) // 2] if widths else settings.eye_taps

    final = list(reference)
    for lane in result.lanes:
        if lane.status == "no_edge":
            lane.tap = result.reference
            continue
        centre = _centre(lane, result.eye)
        lane.tap = min(TAP_LAST, max(0, centre))
        if centre < 0:
            lane.status, lane.beyond = "below", -centre
        elif centre > TAP_LAST:
            lane.status, lane.beyond = "above", centre - TAP_LAST
        final[lane.lane] = lane.tap

    outcome = yield Step(final, final=True)
    if outcome.clean:
        result.final = f"clean, {outcome.detail}"
    else:
        result.final = f"not clean ({outcome.detail}), the reference taps are restored"
        yield Step(reference)
        for lane in result.lanes:
            lane.tap = result.reference
        result.status = "final_not_clean"
        return result
    result.status = "done"
    return result


def run(probe, start_taps, settings):
    """Procedures of several directions side by side, every probe shared by all of them.

    probe(steps) takes {direction: Step} and gives {direction: Outcome}. start_taps gives each
    direction's taps before the run.
    """
    results = {d: Direction(d) for d in start_taps}
    running = {d: procedure(results[d], taps, settings) for d, taps in start_taps.items()}
    steps = {d: next(generator) for d, generator in running.items()}
    while steps:
        outcomes = probe(steps)
        following = {}
        for d, step in steps.items():
            results[d].probes += 1
            try:
                following[d] = running[d].send(outcomes[d])
            except StopIteration:
                pass
        steps = following
    return results


# Probes through the registers

def _address(name):
    return regs.BY_FULL_NAME[name].address


class MonitorProbe:
    """One probe is a write of the taps, the settle, the lock and a dwell between two snapshots.
    Reads that belong together go out in one window, so a probe waits for few round trips."""

    def __init__(self, session, settings, start):
        self.session = session
        self.settings = settings
        self.snapshot = None
        self.current = {d: list(taps) for d, taps in start.items()}
        self.started = self.timebase()

    def _reads(self, reads):
        """Values of several READs (address, count), the timebase always last."""
        operations = [Operation(p.READ, address, count) for address, count in reads]
        operations.append(Operation(p.READ, _address("CORE.TIMEBASE_LOW"), 2))
        responses = self.session.transact(operations)
        low, high = responses[-1].values
        return [response.values for response in responses[:-1]], high << 32 | low

    def timebase(self):
        return self._reads([])[1]

    def wait_until(self, cycles):
        while True:
            now = self.timebase()
            if now >= cycles:
                return now
            # the board's time in seconds, which a simulation only stretches
            time.sleep(min(0.05, (cycles - now) / CORE_HZ))

    def _take_snapshot(self):
        """A snapshot, and the time from which its counters may be read."""
        if self.snapshot is None:
            self.snapshot = self.session.read(_address("CORE.SNAPSHOT"))[0] & 0xFFFF
        number = (self.snapshot + 1) & 0xFFFF
        write = Operation(p.WRITE, _address("CORE.SNAPSHOT"), 1, data=p.words32([number]))
        clock = Operation(p.READ, _address("CORE.TIMEBASE_LOW"), 2)
        while True:
            answer, timebase = self.session.transact([write, clock], check=False)
            if answer.status == p.OK:
                break
            # refused while seven operations are queued: write it again a snapshot's time later
            if answer.status != p.REFUSED:
                raise MonitorError(write, answer)
            self.wait_until((timebase.values[1] << 32 | timebase.values[0]) + SNAPSHOT_CYCLES)
        self.snapshot = number
        return (timebase.values[1] << 32 | timebase.values[0]) + SNAPSHOT_CYCLES

    def __call__(self, steps):
        dwell = self.settings.final_dwell if any(step.final for step in steps.values()) else self.settings.dwell

        # taps, then the settle of the stepper
        travel = max(abs(a - b) for d, step in steps.items() for a, b in zip(step.taps, self.current[d]))
        writes = [Operation(p.WRITE, _address(f"DIRECTION[{d}].TAP_TARGET[0]"), LANES, data=p.words32(step.taps))
                  for d, step in steps.items()]
        self.session.transact(writes)
        for d, step in steps.items():
            self.current[d] = list(step.taps)
        limit = None
        waiting = sorted(steps)
        while waiting:
            values, now = self._reads([(_address(f"RECEIVE[{d}].RX_STATE"), 1 + LANES) for d in waiting])
            limit = limit or now + STEPPER_CYCLES * (travel + 4)
            for d, (state, *applied) in zip(list(waiting), values):
                if state & 1:
                    if [tap & 0x7F for tap in applied] != steps[d].taps:
                        raise RuntimeError(f"direction {d}: the taps settled at {applied}, not at {steps[d].taps}")
                    waiting.remove(d)
            if waiting and now > limit:
                raise RuntimeError(f"taps of direction {waiting[0]} not settled after {travel} taps of travel")
        settled = now

        # lock, at the earliest once the codewords sampled at the old taps are through the decoder
        outcomes = {}
        guard = settled + GUARD_CODEWORDS * CODEWORD_CYCLES
        limit = settled + LOCK_CODEWORDS * CODEWORD_CYCLES
        waiting = sorted(steps)
        while waiting:
            values, now = self._reads([(_address(f"DIRECTION[{d}].STATUS"), 1) for d in waiting])
            for d, (state,) in zip(list(waiting), values):
                if state & 3 == LOCKED and now >= guard:
                    waiting.remove(d)
                elif now > limit:
                    outcomes[d] = Outcome(False, f"not locked {LOCK_CODEWORDS} codewords after the settle")
                    waiting.remove(d)
        dwelling = [d for d in sorted(steps) if d not in outcomes]
        if not dwelling:
            return outcomes

        # dwell between two snapshots, timed on the timebase and checked by the codewords counted
        counters = [(_address(f"DIRECTION[{d}].COUNTER[0]"), 2 * COUNTERS_READ) for d in dwelling]
        readable = self._take_snapshot()
        self.wait_until(readable)
        before, _ = self._reads(counters)
        self.wait_until(readable - SNAPSHOT_CYCLES + dwell * CODEWORD_CYCLES)
        readable = self._take_snapshot()
        self.wait_until(readable)
        after, _ = self._reads(counters + [(_address(f"DIRECTION[{d}].STATUS"), 1) for d in dwelling])
        for d, first, last, (state,) in zip(dwelling, before, after, after[len(dwelling):]):
            delta = [(last[2 * i + 1] << 32 | last[2 * i]) - (first[2 * i + 1] << 32 | first[2 * i])
                     for i in range(COUNTERS_READ)]
            outcomes[d] = judge(delta, state & 3 == LOCKED, dwell, self.settings.line_errors)
            if state & 3 != LOCKED:
                outcomes[d].detail += f" ({regs.LOCK_STATES.get(state & 3, state & 3)})"
        return outcomes


def calibrate(session, directions, settings):
    """Every lane of the directions centred, the results and the device time it took in cycles."""
    start = {}
    for d in directions:
        try:
            session.read(_address(f"RECEIVE[{d}].RX_STATE"))
        except MonitorError as error:
            if error.status == p.DOMAIN_RESET:
                raise RuntimeError(f"direction {d} has no receive clock") from error
            raise
        start[d] = [value & 0x7F for value in session.read(_address(f"DIRECTION[{d}].TAP_TARGET[0]"), LANES)]
    probe = MonitorProbe(session, settings, start)
    try:
        results = run(probe, start, settings)
    except Exception:
        # A stop part way leaves the taps of the last probe, which need not decode, so the starting
        # taps go back when the session still allows it
        try:
            session.transact([Operation(p.WRITE, _address(f"DIRECTION[{d}].TAP_TARGET[0]"), LANES,
                                        data=p.words32(taps)) for d, taps in start.items()])
        except Exception:
            pass
        raise
    return results, probe.timebase() - probe.started


def format_results(results, cycles):
    lines = []
    for d in sorted(results):
        lines += results[d].lines()
    lines.append(f"# {max(r.probes for r in results.values())} probes in {cycles / CORE_HZ * 1e3:.2f} ms of device time")
    return lines
