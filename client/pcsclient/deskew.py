"""Lane deskew: DELAYF taps of every lane centred in its eye, judged by the codewords decoded."""

import time
from dataclasses import dataclass, field

from . import protocol as p
from . import registers as regs
from .session import MonitorError

LANES = 8
TAP_LAST = 127
CORE_HZ = 93.75e6
CODEWORD_CYCLES = 108
STEPPER_CYCLES = 64
SNAPSHOT_CYCLES = 263
GUARD_CODEWORDS = 6
LOCK_CODEWORDS = 32
LOCKED = 2

# Counters that must stay still over a clean dwell: corrected, failed, dropped at HUNT, markers
# missed, lock losses, VERIFY misses, failure limits and clock losses
QUIET_COUNTERS = (1, 2, 4, 5, 7, 8, 9, 10)
COUNTERS_READ = 11


@dataclass
class Settings:
    dwell: int = 10_000
    final_dwell: int = 100_000
    common_step: int = 4
    lane_step: int = 16
    eye_taps: int = 53
    lanes: tuple = tuple(range(LANES))


@dataclass
class Step:
    taps: list
    final: bool = False


@dataclass
class Outcome:
    clean: bool
    detail: str = ""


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

    @property
    def failed(self):
        return self.status != "done" or any(lane.status in ("below", "above", "no_edge") for lane in self.lanes)

    def lines(self):
        head = f"direction {self.direction}"
        if self.status == "never_locked":
            return [f"{head} never_locked probes {self.probes}, the taps it had are restored"]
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
    for sweep in (coarse, [tap for tap in range(TAP_LAST + 1) if tap not in coarse]):
        for tap in sweep:
            outcome = yield Step([tap] * LANES)
            probed[tap] = outcome.clean
        if any(probed.values()):
            break
    runs = _runs(probed)
    if not runs:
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
    """One probe is a write of the taps, the settle, the lock and a dwell between two snapshots."""

    def __init__(self, session, settings):
        self.session = session
        self.settings = settings
        self.snapshot = None
        self.current = {}
        self.started = self.timebase()

    def timebase(self):
        low, high = self.session.read(_address("CORE.TIMEBASE_LOW"), 2)
        return high << 32 | low

    def wait_until(self, cycles):
        while True:
            now = self.timebase()
            if now >= cycles:
                return now
            # the board's time in seconds, which a simulation only stretches
            time.sleep(min(0.05, (cycles - now) / CORE_HZ))

    def taps(self, direction):
        return [value & 0x7F for value in self.session.read(_address(f"DIRECTION[{direction}].TAP_TARGET[0]"), LANES)]

    def _settle(self, steps, travel):
        limit = self.timebase() + STEPPER_CYCLES * (travel + 4)
        waiting = set(steps)
        while waiting:
            for d in sorted(waiting):
                state, *applied = self.session.read(_address(f"RECEIVE[{d}].RX_STATE"), 1 + LANES)
                if state & 1:
                    if [tap & 0x7F for tap in applied] != steps[d].taps:
                        raise RuntimeError(f"direction {d}: the taps settled at {applied}, not at {steps[d].taps}")
                    waiting.discard(d)
            if waiting and self.timebase() > limit:
                raise RuntimeError(f"taps of direction {min(waiting)} not settled after {travel} taps of travel")
        return self.timebase()

    def _states(self, directions):
        return {d: self.session.read(_address(f"DIRECTION[{d}].STATUS"))[0] & 3 for d in directions}

    def _take_snapshot(self):
        if self.snapshot is None:
            self.snapshot = self.session.read(_address("CORE.SNAPSHOT"))[0] & 0xFFFF
        number = (self.snapshot + 1) & 0xFFFF
        try:
            self.session.command(_address("CORE.SNAPSHOT"), number)
        except MonitorError as error:
            # refused while seven operations are queued: wait a snapshot's time and write it again
            if error.status != p.REFUSED:
                raise
            self.wait_until(self.timebase() + SNAPSHOT_CYCLES)
            self.session.command(_address("CORE.SNAPSHOT"), number)
        self.snapshot = number
        return self.wait_until(self.timebase() + SNAPSHOT_CYCLES)

    def _counters(self, directions):
        counts = {}
        for d in directions:
            values = self.session.read(_address(f"DIRECTION[{d}].COUNTER[0]"), 2 * COUNTERS_READ)
            counts[d] = [values[2 * i + 1] << 32 | values[2 * i] for i in range(COUNTERS_READ)]
        return counts

    def __call__(self, steps):
        dwell = self.settings.final_dwell if any(step.final for step in steps.values()) else self.settings.dwell

        # taps, then the settle of the stepper
        travel = 0
        for d, step in steps.items():
            if d not in self.current:
                self.current[d] = self.taps(d)
            travel = max(travel, max(abs(a - b) for a, b in zip(step.taps, self.current[d])))
            self.session.write(_address(f"DIRECTION[{d}].TAP_TARGET[0]"), step.taps)
            self.current[d] = list(step.taps)
        settled = self._settle(steps, travel)

        # lock, at the earliest once the codewords sampled at the old taps are through the decoder
        outcomes = {}
        guard = settled + GUARD_CODEWORDS * CODEWORD_CYCLES
        limit = settled + LOCK_CODEWORDS * CODEWORD_CYCLES
        waiting = set(steps)
        while waiting:
            now = self.timebase()
            states = self._states(waiting)
            for d, state in states.items():
                if state == LOCKED and now >= guard:
                    waiting.discard(d)
                elif now > limit:
                    outcomes[d] = Outcome(False, f"not locked {LOCK_CODEWORDS} codewords after the settle")
                    waiting.discard(d)
        dwelling = [d for d in steps if d not in outcomes]
        if not dwelling:
            return outcomes

        # dwell between two snapshots, timed on the timebase and checked by the codewords counted
        opened = self._take_snapshot()
        before = self._counters(dwelling)
        self.wait_until(opened + dwell * CODEWORD_CYCLES)
        self._take_snapshot()
        after = self._counters(dwelling)
        states = self._states(dwelling)
        for d in dwelling:
            delta = [b - a for a, b in zip(before[d], after[d])]
            noisy = [f"{regs.DIRECTION_COUNTER_NAMES[i]} {delta[i]}" for i in QUIET_COUNTERS if delta[i]]
            if states[d] != LOCKED:
                noisy.append(f"state {regs.LOCK_STATES.get(states[d], states[d])} at the end")
            if delta[0] < dwell - 1:
                noisy.append(f"{delta[0]} codewords reported")
            outcomes[d] = Outcome(not noisy, ", ".join(noisy) if noisy else f"{delta[0]} codewords")
        return outcomes


def calibrate(session, directions, settings):
    """Every lane of the directions centred, the results and the device time it took in cycles."""
    for d in directions:
        try:
            session.read(_address(f"RECEIVE[{d}].RX_STATE"))
        except MonitorError as error:
            if error.status == p.DOMAIN_RESET:
                raise RuntimeError(f"direction {d} has no receive clock") from error
            raise
    probe = MonitorProbe(session, settings)
    start = {d: probe.taps(d) for d in directions}
    results = run(probe, start, settings)
    return results, probe.timebase() - probe.started


def format_results(results, cycles):
    lines = []
    for d in sorted(results):
        lines += results[d].lines()
    lines.append(f"# {max(r.probes for r in results.values())} probes in {cycles / CORE_HZ * 1e3:.2f} ms of device time")
    return lines
