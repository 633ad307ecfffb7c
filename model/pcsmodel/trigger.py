"""OAM match and indicator threshold fires, and the trigger that the capture takes from them.

The host actions of a case reach the monitor some time after the case gives them, and a codeword
reaches the OAM unit some time after it is on the line. We do not model either delay. Instead every
load is tried at each codeword boundary that those delays allow, and a case whose fires depend on
the choice is refused as not decided.
"""

from dataclasses import dataclass, field

from .crc import crc16

MATCH_BYTES = 12
THRESHOLD_WORD = 12
SETTINGS_WORDS = 13
SENSE_ABOVE = 1
MATCH, THRESHOLD = "match", "threshold"
EVENT_BITS = {MATCH: 5, THRESHOLD: 6}
SOURCE_EVENTS = 0x2
CAUSE_COMMAND, CAUSE_EVENT = 1, 3

# A host action lands at most LOAD_LATE_NS after its case time, which the testbench checks. A
# codeword's OAM block reaches the OAM unit PIPE_MIN_NS to PIPE_MAX_NS after the codeword starts on
# the line, and a fire follows within a few core cycles.
LOAD_LATE_NS = 50_000.0
PIPE_MIN_NS = 1_000.0
PIPE_MAX_NS = 10_000.0


class NotDecided(Exception):
    pass


@dataclass(frozen=True)
class Fire:
    kind: str
    tx: int
    stamp: int
    decided_at: int


@dataclass
class Settings:
    """The 13 register words of one direction: MATCH_STAGED[0..11], then THRESHOLD_STAGED."""

    words: list = field(default_factory=lambda: [0] * SETTINGS_WORDS)

    def value(self, k):
        return self.words[k] & 0xFF

    def mask(self, k):
        return (self.words[k] >> 8) & 0xFF

    @property
    def level(self):
        return self.words[THRESHOLD_WORD] & 0xFF

    @property
    def run(self):
        return (self.words[THRESHOLD_WORD] >> 8) & 0xFF

    @property
    def above(self):
        return (self.words[THRESHOLD_WORD] >> 16) & 1 == SENSE_ABOVE

    @property
    def any_status(self):
        return bool((self.words[THRESHOLD_WORD] >> 17) & 1)


def match_word(value, mask):
    return (value & 0xFF) | (mask & 0xFF) << 8


def threshold_word(level, run, above=False, any_status=False):
    return (level & 0xFF) | (run & 0xFF) << 8 | int(above) << 16 | int(any_status) << 17


class TriggerUnit:
    """Reassembles messages as the OAM unit does and keeps the taken bits and the threshold run."""

    def __init__(self, fmt, settings=None):
        self.fmt = fmt
        self.size = fmt.oam["payload_bytes"]
        self.modulus = 1 << fmt.oam["sequence_bits"]
        self.settings = settings or Settings()
        self.fires = []
        self.closed = []
        self.open = False
        self.data = b""
        self.taken = [False, False]
        self.expected = 0
        self.void = False
        self.last_tx = 0
        self.last_stamp = 0
        self.run = 0
        self.fired = False

    def load(self, settings):
        self.settings = Settings(list(settings.words))
        self.void = self.open
        self.run = 0
        self.fired = False

    def _status(self):
        length = self.data[1]
        needed = -(-(length + 4) // self.size) * self.size
        if length > self.fmt.oam_max_body or len(self.data) != needed:
            return "crc"
        crc = crc16(self.data[:length + 2], self.fmt.oam_crc_poly, self.fmt.oam_crc_init)
        return "ok" if crc == int.from_bytes(self.data[length + 2:length + 4], "big") else "crc"

    def matches(self, status):
        settings = self.settings
        if self.void or not (status == "ok" or settings.any_status):
            return False
        length = self.data[1]
        for k in range(MATCH_BYTES):
            mask = settings.mask(k)
            if not mask:
                continue
            if not self.taken[k // self.size] or k >= length + 2:
                return False
            if (self.data[k] ^ settings.value(k)) & mask:
                return False
        return True

    def _close(self, status, decided_at, core_reset=False):
        self.open = False
        if status is None:
            status = self._status()
        self.closed.append((self.data[0], self.data[1], status))
        if core_reset and status != "ok" and self.settings.any_status and not self.void:
            raise NotDecided("a core reset cuts a message under the any-status bit")
        if self.matches(status):
            self.fires.append(Fire(MATCH, self.last_tx, self.last_stamp, decided_at))

    def _take(self, tx, start, block):
        self.data += block.payload
        count = len(self.data) // self.size
        if count <= len(self.taken):
            self.taken[count - 1] = True
        self.expected = (block.sequence + 1) % self.modulus
        self.last_tx = tx
        self.last_stamp = start

    def fragment(self, tx, start, block):
        if not block.valid:
            return
        if block.first:
            if self.open:
                self._close("sequence", start)
            self.open = True
            self.void = False
            self.data = b""
            self.taken = [False, False]
            self._take(tx, start, block)
        elif not self.open:
            return
        elif block.sequence != self.expected:
            self._close("sequence", start)
            return
        else:
            self._take(tx, start, block)
        if block.last:
            self._close(None, start)

    def sample(self, tx, start, indicator):
        settings = self.settings
        if settings.run == 0:
            return
        beyond = indicator > settings.level if settings.above else indicator < settings.level
        if not beyond:
            self.run = 0
            self.fired = False
        elif not self.fired:
            self.run += 1
            if self.run >= settings.run:
                self.fires.append(Fire(THRESHOLD, tx, start, start))
                self.fired = True

    def codeword(self, tx, start, failed, block):
        if failed:
            return
        self.fragment(tx, start, block)
        self.sample(tx, start, block.indicator)

    def stream_break(self, position, core_reset=False):
        if self.open:
            self._close("sequence", position, core_reset)
        self.run = 0
        self.fired = False


def stream_steps(records):
    """Codewords (with their OAM blocks) and breaks of the receiver's records, in order."""
    steps = []
    pending = None
    for kind, *rest in records:
        if kind == "C":
            pending = rest[0]
        elif kind == "O":
            result = pending
            steps.append(("codeword", result.start, result.tx, result.fail, rest[1]))
            pending = None
        elif kind == "L" and rest[0].event in ("lost", "hunt", "outage"):
            steps.append(("break", rest[0].position))
    return steps


def run_unit(fmt, steps, loads, core_cuts=()):
    """Fires of one direction. loads are (position, Settings): a load acts before every step at or past it."""
    unit = TriggerUnit(fmt)
    pending = sorted(loads, key=lambda load: load[0])
    at = 0
    for step in steps:
        position = step[1]
        while at < len(pending) and pending[at][0] <= position:
            unit.load(pending[at][1])
            at += 1
        if step[0] == "codeword":
            _, start, tx, failed, block = step
            unit.codeword(tx, start, failed, block)
        else:
            cut = any(stop <= position <= resume for stop, resume in core_cuts)
            unit.stream_break(position, cut)
    return unit


@dataclass
class DirectionStream:
    """What the trigger needs of one direction: its steps and the line time of a decision."""

    steps: list
    time_of: object
    position_at: object
    core_cuts: list = field(default_factory=list)


def load_candidates(stream, time_ns):
    """Positions at which a load requested at time_ns may act, one per codeword boundary it may fall on."""
    low = stream.position_at(time_ns - PIPE_MAX_NS)
    high = stream.position_at(time_ns + LOAD_LATE_NS - PIPE_MIN_NS)
    inside = sorted({step[1] for step in stream.steps if low < step[1] <= high})
    return [low] + inside + [high + 1]


def fires_of(fmt, stream, loads):
    """Fires of one direction for loads given as (time_ns, Settings), each with a flag that is set
    when the fire depends on where a load acts, and the messages as the unit closed them."""
    def run(positions):
        unit = run_unit(fmt, stream.steps, [(p, s) for p, (_, s) in zip(positions, loads)], stream.core_cuts)
        return unit.fires, unit.closed

    choices = [load_candidates(stream, time_ns) for time_ns, _ in loads]
    nominal = [candidates[0] for candidates in choices]
    fires, closed = run(nominal)
    seen = set(fires)
    common = set(fires)
    for index, candidates in enumerate(choices):
        for position in candidates[1:]:
            shifted = list(nominal)
            shifted[index] = position
            other = set(run(shifted)[0])
            seen |= other
            common &= other
    ordered = sorted(seen, key=lambda fire: (fire.decided_at, fire.kind))
    return [(fire, fire not in common) for fire in ordered], closed


@dataclass
class Action:
    at: float
    kind: str
    direction: int = 0
    word: int = 0
    value: int = 0
    status: str = "ok"
    taken: object = None


@dataclass
class Accepted:
    cause: int
    direction: int
    event: int
    fire: Fire | None
    arm: int


class CaptureModel:
    """Settings, loads and the capture state through the host actions of a case."""

    def __init__(self, fmt, streams, masks, sources):
        self.fmt = fmt
        self.streams = streams
        self.masks = masks
        self.sources = sources
        self.staged = [Settings() for _ in streams]
        self.active = [Settings() for _ in streams]
        self.loads = []
        self.state = "idle"
        self.armed_at = None
        self.arms = 0
        self.accepted = []
        self.commands = 0
        self.fires = None

    def window(self, stream, fire):
        at = stream.time_of(fire.decided_at)
        return at + PIPE_MIN_NS, at + PIPE_MAX_NS

    def all_fires(self):
        loads = [(time_ns, settings) for time_ns, settings in self.loads]
        result = []
        for d, stream in enumerate(self.streams):
            per_load = [(time_ns, settings[d]) for time_ns, settings in loads]
            result.append(fires_of(self.fmt, stream, per_load))
        return result

    def resolve(self, until):
        """The trigger taken in ARMED before an action at time until, if any."""
        armed_from = self.armed_at
        armed_to = self.armed_at + LOAD_LATE_NS
        taken = []
        for d, (direction_fires, _) in enumerate(self.all_fires()):
            if not self.sources & SOURCE_EVENTS:
                break
            for fire, optional in direction_fires:
                if not self.masks[d] >> EVENT_BITS[fire.kind] & 1:
                    continue
                low, high = self.window(self.streams[d], fire)
                if high < armed_from:
                    continue
                if low <= armed_to or optional:
                    raise NotDecided(f"a {fire.kind} fire of direction {d} at tx {fire.tx} may come before or after "
                                     f"the arm at {armed_from:.0f} ns, or depends on where a load acts")
                taken.append((low, high, d, fire))
                break
        if not taken:
            return
        taken.sort(key=lambda item: item[0])
        low, high, d, fire = taken[0]
        for other in taken[1:]:
            if other[0] <= high:
                raise NotDecided(f"{fire.kind} fire of direction {d} and {other[3].kind} fire of direction {other[2]} "
                                 "are too close to order")
        if high < until:
            self.state = "post"
            self.accepted.append(Accepted(CAUSE_EVENT, d, 1 << EVENT_BITS[fire.kind], fire, self.arms))
        elif low <= until + LOAD_LATE_NS:
            raise NotDecided(f"the {fire.kind} fire of direction {d} at tx {fire.tx} may come before or after the "
                             f"action at {until:.0f} ns")

    def play(self, actions):
        for action in sorted(actions, key=lambda a: a.at):
            if self.state == "armed":
                self.resolve(action.at)
            if action.kind == "stage":
                if self.state == "armed":
                    action.status = "refused"
                else:
                    self.staged[action.direction].words[action.word] = action.value
            elif action.kind == "commit":
                if self.state == "armed":
                    action.status = "refused"
                else:
                    self.load(action.at)
            elif action.kind == "arm":
                self.load(action.at)
                self.state = "armed"
                self.armed_at = action.at
                self.arms += 1
            elif action.kind == "trigger":
                self.commands += 1
                if self.state == "armed":
                    self.state = "post"
                    self.accepted.append(Accepted(CAUSE_COMMAND, 0, 0, None, self.arms))
            elif action.kind == "capture":
                found = [a for a in self.accepted if a.arm == self.arms]
                if not found:
                    raise NotDecided(f"no trigger is taken before the capture check at {action.at:.0f} ns")
                action.taken = found[0]
        if self.state == "armed":
            self.resolve(float("inf"))
        self.fires = self.all_fires()
        return actions

    def ignored(self):
        """Enabled fires that the capture does not take, or None when a command trigger or a fire
        that depends on a load makes the count uncertain."""
        if self.commands or not self.sources & SOURCE_EVENTS:
            return None
        taken = {(a.direction, a.fire) for a in self.accepted}
        count = 0
        for d, (fires, _) in enumerate(self.fires):
            for fire, optional in fires:
                if not self.masks[d] >> EVENT_BITS[fire.kind] & 1:
                    continue
                if optional:
                    return None
                count += (d, fire) not in taken
        return count

    def load(self, at):
        snapshot = [Settings(list(s.words)) for s in self.staged]
        self.loads.append((at, snapshot))
        self.active = snapshot


def fire_line(fire, optional):
    return f"T {fire.kind} {fire.tx} {fire.stamp} {'optional' if optional else 'firm'}"
