"""Lanes of one direction with static skews, sampled by an IDDRX2F behind the DELAYF taps."""

import math

import numpy as np

UI_PS = 1e12 / 468.75e6
TAP_PS = 25.0
LANE_BITS = 540
CODEWORD_SYMBOLS = 360
CORRECTABLE = 18
FAILURE_LIMIT = 64


def _below(x, widths):
    """P(U1 + U2 <= x) for independent U1, U2 uniform over the given widths, centred on 0."""
    wide, narrow = max(widths), min(widths)
    if wide == 0:
        return float(x >= 0)
    if narrow == 0:
        return min(1.0, max(0.0, x / wide + 0.5))

    def ramp(t):
        return max(t, 0.0) ** 2 / 2

    outer, inner = (wide + narrow) / 2, (wide - narrow) / 2
    return (ramp(x + outer) - ramp(x + inner) - ramp(x - inner) + ramp(x - outer)) / (wide * narrow)


class Lanes:
    """A lane delayed by d = skew + taps x tap_ps against the centred clock gives the bit of the UI
    round(d / UI) away. It decodes only inside the eye around that UI's centre, which is the whole UI
    when eye_ps is left at the UI.

    Jitter moves each data edge and each clock edge by its own draw, uniform over the peak-to-peak
    figures of jitter_ps (data, clock), and symbol_errors is the line's own symbol error rate. Both
    act only in dwell(), which draws the counters of a probe codeword by codeword."""

    def __init__(self, skews_ps, eye_ps=UI_PS, lock_codewords=5, jitter_ps=(0.0, 0.0), symbol_errors=0.0,
                 tap_ps=TAP_PS):
        self.skews = list(skews_ps)
        self.eye = eye_ps
        self.lock_codewords = lock_codewords
        self.jitter = tuple(jitter_ps)
        self.symbol_errors = symbol_errors
        self.tap = tap_ps

    def delay(self, lane, tap):
        return self.skews[lane] + tap * self.tap

    def bit(self, lane, tap):
        delay = self.delay(lane, tap)
        shift = math.ceil(delay / UI_PS - 0.5)
        return shift if abs(delay - shift * UI_PS) < self.eye / 2 else None

    def clean(self, taps):
        bits = {self.bit(lane, tap) for lane, tap in enumerate(taps)}
        return None not in bits and len(bits) == 1

    def alignment(self, taps):
        """The UI shift shared by every lane, or None."""
        bits = {self.bit(lane, tap) for lane, tap in enumerate(taps)}
        return bits.pop() if len(bits) == 1 else None

    def centre(self, lane, shift):
        """Tap, as a real number, that puts the lane in the middle of the UI `shift` away."""
        return (shift * UI_PS - self.skews[lane]) / self.tap

    def hit(self, lane, tap, shift):
        """Chance that the lane's sample misses the eye of the bit `shift` UIs away. The two edges of
        the eye move on their own draws."""
        offset = self.delay(lane, tap) - shift * UI_PS
        late = 1.0 - _below(self.eye / 2 - offset, self.jitter)
        early = _below(-self.eye / 2 - offset, self.jitter)
        return min(1.0, max(0.0, late) + max(0.0, early))

    def dwell(self, taps, codewords, rng):
        """Rises of counters 0 to 10 over a dwell at these taps, and whether the direction is LOCKED
        at its end. The slice locks to the bit alignment that most lanes agree on, and a sample
        outside its eye is wrong half the time, as the neighbouring bit or a setup failure is."""
        shifts = {math.ceil(self.delay(lane, tap) / UI_PS - 0.5) for lane, tap in enumerate(taps)}
        wrong = min(([0.5 * self.hit(lane, tap, shift) for lane, tap in enumerate(taps)] for shift in shifts),
                    key=sum)
        errors = rng.binomial(CODEWORD_SYMBOLS, self.symbol_errors, codewords)
        for chance in wrong:
            if chance > 0:
                errors += rng.binomial(LANE_BITS, chance, codewords)
        failed = errors > CORRECTABLE
        delta = [0] * 11
        delta[0] = codewords
        delta[1] = int(np.count_nonzero(errors[~failed]))
        delta[2] = int(np.count_nonzero(failed))
        delta[3] = int(errors[~failed].sum())
        # three decisions of every lane and two symbols of the line make the marker
        intact = (1 - self.symbol_errors) ** 2 * math.prod((1 - chance) ** 3 for chance in wrong)
        delta[5] = int(rng.binomial(codewords, 1 - intact))
        locked = delta[2] < FAILURE_LIMIT or not failed.all()
        if not locked:
            delta[9] = 1
        return delta, locked
