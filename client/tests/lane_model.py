"""Lanes of one direction with static skews, sampled by an ideal IDDRX2F behind the DELAYF taps."""

import math

UI_PS = 1e12 / 468.75e6
TAP_PS = 25.0


class Lanes:
    """A lane delayed by d = skew + taps x 25 ps against the centred clock gives the bit of the UI
    round(d / UI) away. It decodes only inside the eye around that UI's centre, which is the whole UI
    when eye_ps is left at the UI."""

    def __init__(self, skews_ps, eye_ps=UI_PS, lock_codewords=5):
        self.skews = list(skews_ps)
        self.eye = eye_ps
        self.lock_codewords = lock_codewords

    def bit(self, lane, tap):
        delay = self.skews[lane] + tap * TAP_PS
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
        return (shift * UI_PS - self.skews[lane]) / TAP_PS
