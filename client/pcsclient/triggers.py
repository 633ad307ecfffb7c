"""OAM match and indicator threshold settings: readable forms, staged and active copies, commit."""

import re
from dataclasses import dataclass, field, replace

from . import protocol as p
from . import registers as regs
from .session import MonitorError

MATCH_BYTES = regs.MATCH_BYTES
SETTINGS_WORDS = MATCH_BYTES + 1
STAGED_OFFSET = 0x200
ACTIVE_OFFSET = 0x240
SOURCES = {name: bit for bit, name in enumerate(regs.TRIGGER_EVENTS)}


def head_name(k):
    if k == 0:
        return "type"
    if k == 1:
        return "length"
    return f"body[{k - 2}]"


def head_index(name):
    """Head byte number of a field name: type, length, bodyN or body[N] (N = 0 to 9)."""
    key = name.strip().lower()
    if key == "type":
        return 0
    if key == "length":
        return 1
    found = re.fullmatch(r"body\[?(\d+)\]?", key)
    if found and int(found.group(1)) < MATCH_BYTES - 2:
        return int(found.group(1)) + 2
    raise ValueError(f"no head byte named {name}, use type, length or body0 to body{MATCH_BYTES - 3}")


@dataclass
class Settings:
    """The thirteen settings words of one direction, as MATCH_*[0..11] and THRESHOLD_*."""

    values: list = field(default_factory=lambda: [0] * MATCH_BYTES)
    masks: list = field(default_factory=lambda: [0] * MATCH_BYTES)
    level: int = 0
    run: int = 0
    above: bool = False
    any_status: bool = False

    @classmethod
    def from_words(cls, words):
        threshold = words[MATCH_BYTES]
        return cls([word & 0xFF for word in words[:MATCH_BYTES]], [word >> 8 & 0xFF for word in words[:MATCH_BYTES]],
                   threshold & 0xFF, threshold >> 8 & 0xFF, bool(threshold >> 16 & 1), bool(threshold >> 17 & 1))

    def words(self):
        match = [mask << 8 | value for value, mask in zip(self.values, self.masks)]
        return match + [self.any_status << 17 | self.above << 16 | self.run << 8 | self.level]

    def match_text(self):
        terms = []
        for k, (value, mask) in enumerate(zip(self.values, self.masks)):
            if mask == 0xFF:
                terms.append(f"{head_name(k)}=0x{value:02X}")
            elif mask:
                terms.append(f"{head_name(k)}=0x{value & mask:02X}/0x{mask:02X}")
        if not terms:
            return "match any message" + (" (any status)" if self.any_status else "")
        return "match " + " ".join(terms) + (" on any status" if self.any_status else " on ok")

    def threshold_text(self):
        if self.run == 0:
            return "threshold off"
        sense = "above" if self.above else "below"
        return f"threshold {sense} {self.level} for {self.run} samples"

    def pattern(self):
        """Value and mask as hex strings, head byte 0 first."""
        return " ".join(f"{v:02X}" for v in self.values), " ".join(f"{m:02X}" for m in self.masks)

    def never_matches(self):
        """Why no message can match, when the mask alone decides it."""
        if self.masks[1] != 0xFF:
            return None
        length = self.values[1]
        beyond = [k for k in range(2, MATCH_BYTES) if self.masks[k] and k >= length + 2]
        if beyond:
            return f"{head_name(beyond[0])} is masked but lies past the length {length}"
        return None


def parse_hex_bytes(text, wildcards):
    """Bytes of a hex string with optional separators. With wildcards, an x nibble is a don't-care,
    and the mask of each byte comes back beside its value."""
    digits = re.sub(r"[\s:._-]", "", text)
    if len(digits) % 2 or len(digits) > 2 * MATCH_BYTES:
        raise ValueError(f"'{text}' is not 1 to {MATCH_BYTES} whole hex bytes")
    values, masks = [], []
    for i in range(0, len(digits), 2):
        value = mask = 0
        for nibble in digits[i:i + 2]:
            value <<= 4
            mask <<= 4
            if wildcards and nibble in "xX?":
                continue
            if nibble not in "0123456789abcdefABCDEF":
                raise ValueError(f"'{nibble}' in '{text}' is not a hex digit")
            value |= int(nibble, 16)
            mask |= 0xF
        values.append(value)
        masks.append(mask)
    return values, masks


def apply_match(settings, value=None, mask=None, terms=(), keep=False):
    """New settings with the match taken from a hex value (x nibbles free), an optional hex mask over
    the same bytes, and FIELD=VALUE[/MASK] terms. Head bytes that none of them names are not compared
    unless keep is set, which starts from the settings given."""
    result = replace(settings, values=list(settings.values), masks=list(settings.masks))
    if not keep:
        result.values = [0] * MATCH_BYTES
        result.masks = [0] * MATCH_BYTES
    if mask is not None and value is None:
        raise ValueError("a mask needs a value")
    if value is not None:
        values, masks = parse_hex_bytes(value, wildcards=True)
        if mask is not None:
            given, _ = parse_hex_bytes(mask, wildcards=False)
            if len(given) != len(values):
                raise ValueError(f"the mask has {len(given)} bytes and the value {len(values)}")
            masks = [m & g for m, g in zip(masks, given)]
        for k, (v, m) in enumerate(zip(values, masks)):
            result.values[k], result.masks[k] = v & m, m
    for term in terms:
        name, sign, text = term.partition("=")
        if not sign:
            raise ValueError(f"'{term}' is not FIELD=VALUE or FIELD=VALUE/MASK")
        k = head_index(name)
        value_text, slash, mask_text = text.partition("/")
        byte = int(value_text, 0)
        byte_mask = int(mask_text, 0) if slash else 0xFF
        if not (0 <= byte <= 0xFF and 0 <= byte_mask <= 0xFF):
            raise ValueError(f"'{term}' does not fit in a byte")
        result.values[k], result.masks[k] = byte & byte_mask, byte_mask
    return result


def apply_threshold(settings, level=None, run=None, above=None):
    result = replace(settings, values=list(settings.values), masks=list(settings.masks))
    if level is not None:
        if not 0 <= level <= 0xFF:
            raise ValueError(f"level {level} is not 0 to 255")
        result.level = level
    if run is not None:
        if not 0 <= run <= 0xFF:
            raise ValueError(f"run length {run} is not 0 to 255 (0 stops the threshold)")
        result.run = run
    if above is not None:
        result.above = above
    return result


# Monitor access

def settings_address(direction, active=False):
    return regs.DIRECTION_BASE + regs.DIRECTION_STRIDE * direction + (ACTIVE_OFFSET if active else STAGED_OFFSET)


def read_settings(session, direction, active=False):
    return Settings.from_words(session.read(settings_address(direction, active), SETTINGS_WORDS))


def write_settings(session, direction, settings):
    """All thirteen staged words in one WRITE. REFUSED while the capture is ARMED."""
    try:
        session.write(settings_address(direction), settings.words())
    except MonitorError as error:
        if error.status == p.REFUSED:
            raise RuntimeError(f"direction {direction}: staged settings refused, the capture is ARMED") from None
        raise


def commit(session):
    """TRIGGER_COMMIT with the last commit + 1. Returns the number that acted."""
    address = regs.BY_FULL_NAME["CORE.TRIGGER_COMMIT"].address
    number = (session.read(address)[0] + 1) & 0xFFFF
    try:
        session.command(address, number)
    except MonitorError as error:
        if error.status != p.REFUSED:
            raise
        state = session.read(regs.BY_FULL_NAME["CORE.CAPTURE_STATE"].address)[0]
        latest = session.read(address)[0] & 0xFFFF
        if state & 3 == 1:
            raise RuntimeError(f"TRIGGER_COMMIT {number} refused, the capture is ARMED") from None
        raise RuntimeError(f"TRIGGER_COMMIT {number} refused, the last commit is now {latest}") from None
    return number


def set_sources(session, direction, enable=(), disable=()):
    """Read, change and write TRIGGER_MASK of one direction. Returns the new mask."""
    unknown = [name for name in (*enable, *disable) if name not in SOURCES]
    if unknown:
        raise ValueError(f"no trigger source {unknown[0]}, use {', '.join(SOURCES)}")
    address = regs.direction_register(direction, "TRIGGER_MASK")
    mask = session.read(address)[0] & 0x7F
    for name in enable:
        mask |= 1 << SOURCES[name]
    for name in disable:
        mask &= ~(1 << SOURCES[name])
    session.write(address, [mask])
    return mask


def source_text(mask):
    names = [name for name, bit in SOURCES.items() if mask >> bit & 1]
    return ",".join(names) or "none"


def show(session, directions):
    lines = []
    for d in directions:
        staged = read_settings(session, d)
        active = read_settings(session, d, active=True)
        mask = session.read(regs.direction_register(d, "TRIGGER_MASK"))[0]
        lines.append(f"direction {d} sources {source_text(mask)}")
        for name, settings in (("staged", staged), ("active", active)):
            lines.append(f"direction {d} {name} {settings.match_text()}, {settings.threshold_text()}")
            warning = settings.never_matches()
            if warning:
                lines.append(f"direction {d} {name} never matches: {warning}")
        if staged != active:
            lines.append(f"direction {d} staged differs from active until the next commit or arm")
    commit_number = session.read(regs.BY_FULL_NAME["CORE.TRIGGER_COMMIT"].address)[0] & 0xFFFF
    lines.append(f"last commit {commit_number}")
    return lines
