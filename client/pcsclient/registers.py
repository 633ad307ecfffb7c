"""Register map of the monitor, with the fields of every register."""

from dataclasses import dataclass, field

HOST_BASE = 0x0000_0000
DIRECTION_BASE = 0x0001_0000
DIRECTION_STRIDE = 0x1000
CORE_BASE = 0x0001_8000
SRAM_BASE = 0x0002_0000
CLOCK_BASE = 0x0003_0000
RECEIVE_BASE = 0x0004_0000
RECEIVE_STRIDE = 0x100

DIRECTIONS = 4
DIRECTION_COUNTERS = 32
GLOBAL_COUNTERS = 8
PAGES = 2048

LOCK_STATES = {0: "HUNT", 1: "VERIFY", 2: "LOCKED"}
CAPTURE_STATES = {0: "IDLE", 1: "ARMED", 2: "POST", 3: "FROZEN"}
TRIGGER_CAUSES = {0: "none", 1: "command", 2: "external", 3: "event"}
OAM_STATUSES = {0: "ok", 1: "crc", 2: "sequence"}
TRIGGER_EVENTS = ["corrected", "failed", "lock_loss", "clock_loss", "bad_frame", "oam_match", "threshold"]
EVENT_KINDS = {1 << bit: name for bit, name in enumerate(TRIGGER_EVENTS)}
THRESHOLD_SENSES = {0: "below", 1: "above"}
MATCH_BYTES = 12
DOMAIN_NAMES = ["rx0", "rx1", "rx2", "rx3", "core", "sram", "host", "rgmii_rxc", "osc"]

DIRECTION_COUNTER_NAMES = [
    "codewords reported",
    "codewords corrected",
    "codewords failed",
    "symbols corrected",
    "codewords dropped at HUNT",
    "markers missed",
    "lock acquisitions",
    "lock losses",
    "VERIFY to HUNT on a miss",
    "HUNT on the failure limit",
    "clock losses",
    "good frames",
    "bytes in good frames",
    "bad frames",
    "frames crc_error",
    "frames spoiled",
    "frames aborted",
    "frames runt",
    "frames giant",
    "frames sequence",
    "OAM messages ok",
    "OAM messages crc",
    "OAM messages sequence",
    "indicator sum",
    "indicator samples",
    "log records dropped",
    "frames captured",
    "OAM matches",
    "threshold fires",
    "reserved 29",
    "reserved 30",
    "reserved 31",
]

GLOBAL_COUNTER_NAMES = [
    "log words written",
    "log records dropped",
    "overflow records written",
    "triggers accepted",
    "triggers ignored",
    "capture words written",
    "frames lost for capture",
    "trigger_in rising edges",
]


@dataclass(frozen=True)
class Field:
    name: str
    msb: int
    lsb: int
    values: dict = field(default_factory=dict, hash=False, compare=False)

    def extract(self, value):
        return (value >> self.lsb) & ((1 << (self.msb - self.lsb + 1)) - 1)

    def text(self, value):
        part = self.extract(value)
        if part in self.values:
            return f"{self.name}={part} ({self.values[part]})"
        if self.msb - self.lsb >= 7:
            return f"{self.name}=0x{part:X}"
        return f"{self.name}={part}"


@dataclass(frozen=True)
class Register:
    name: str
    region: str
    address: int
    access: str
    cleared: str
    fields: tuple = ()
    words: int = 1

    @property
    def full_name(self):
        return f"{self.region}.{self.name}"

    @property
    def writable(self):
        return self.access in ("RW", "CMD", "RO, W1C")

    def describe(self, value):
        if self.words == 2:
            return f"{self.full_name} = 0x{value:016X} ({value})"
        text = f"{self.full_name} = 0x{value:08X}"
        if self.fields:
            text += "  " + " ".join(item.text(value) for item in self.fields)
        return text


def _f(name, msb, lsb=None, values=None):
    return Field(name, msb, msb if lsb is None else lsb, values or {})


def _host():
    rows = [
        ("IDENTITY", 0x000, "RO", "", ()),
        ("EPOCH", 0x004, "RO", "P", ()),
        ("HOST_RESETS", 0x008, "RO", "P", (_f("resets", 15, 0),)),
        ("SESSION", 0x00C, "RO", "D", (_f("session", 15, 0), _f("open", 16))),
        ("SEQUENCE_NEXT", 0x010, "RO", "D", ()),
        ("LOG_WRITE_INDEX", 0x014, "RO", "D", ()),
        ("LOG_RELEASE_INDEX", 0x018, "RO", "D", ()),
        ("LOG_STREAM_INDEX", 0x01C, "RO", "D", ()),
        ("LOG_GENERATION", 0x020, "RO", "P", (_f("generation", 15, 0),)),
        ("LOG_STREAM_ENABLE", 0x024, "RW", "P", (_f("enable", 0),)),
        ("LOG_RELEASE_INDEX_NEW", 0x028, "RW", "P", ()),
        ("LOG_RELEASE", 0x02C, "CMD", "", (_f("generation", 15, 0),)),
        ("MDIO_COMMAND", 0x030, "RW", "P",
         (_f("data", 15, 0), _f("register", 20, 16), _f("phy", 25, 21), _f("write", 26))),
        ("MDIO_START", 0x034, "CMD", "P", (_f("number", 15, 0), _f("busy", 16))),
        ("MDIO_DATA", 0x038, "RO", "D", (_f("data", 15, 0),)),
        ("IP_ADDRESS", 0x040, "RO", "", ()),
        ("MAC_HIGH", 0x044, "RO", "", (_f("bytes01", 15, 0),)),
        ("MAC_LOW", 0x048, "RO", "", ()),
        ("PC_ADDRESS", 0x04C, "RO", "D", ()),
        ("PC_PORT", 0x050, "RO", "D", (_f("port", 15, 0),)),
        ("FRAMES_RECEIVED", 0x060, "RO", "D", ()),
        ("FRAMES_DROPPED", 0x064, "RO", "D", ()),
        ("REQUESTS_EXECUTED", 0x068, "RO", "D", ()),
        ("REQUESTS_REPLAYED", 0x06C, "RO", "D", ()),
        ("REQUESTS_REJECTED", 0x070, "RO", "D", ()),
    ]
    return [Register(name, "HOST", HOST_BASE + offset, access, cleared, fields)
            for name, offset, access, cleared, fields in rows]


MATCH_FIELDS = (_f("value", 7, 0), _f("mask", 15, 8))
THRESHOLD_FIELDS = (_f("level", 7, 0), _f("run", 15, 8), _f("sense", 16, 16, THRESHOLD_SENSES), _f("any_status", 17))


def _direction(d):
    region = f"DIRECTION[{d}]"
    base = DIRECTION_BASE + DIRECTION_STRIDE * d
    rows = [
        ("STATUS", 0x000, "RO", "D",
         (_f("lock", 1, 0, LOCK_STATES), _f("rx_reset", 2), _f("clock_ok", 3), _f("cw_phase", 8, 4))),
        ("LOCK", 0x004, "RO", "D", (_f("markers", 1, 0), _f("misses", 5, 2), _f("failures", 14, 8))),
        ("LATENCY", 0x008, "RW", "P", (_f("decisions", 15, 0),)),
        ("TRIGGER_MASK", 0x00C, "RW", "P", tuple(_f(name, bit) for bit, name in enumerate(TRIGGER_EVENTS))),
        ("INDICATOR", 0x010, "RO", "D",
         (_f("last", 7, 0), _f("minimum", 15, 8), _f("maximum", 23, 16), _f("sampled", 24))),
        ("OAM_MESSAGES", 0x040, "RO", "P", ()),
        ("OAM_HEADER", 0x044, "RO", "D", (_f("type", 7, 0), _f("length", 15, 8), _f("status", 17, 16, OAM_STATUSES))),
        ("THRESHOLD_STAGED", 0x230, "RW", "P", THRESHOLD_FIELDS),
        ("THRESHOLD_ACTIVE", 0x270, "RO", "P", THRESHOLD_FIELDS),
    ]
    registers = [Register(name, region, base + offset, access, cleared, fields)
                 for name, offset, access, cleared, fields in rows]
    registers += [Register(f"TAP_TARGET[{i}]", region, base + 0x020 + 4 * i, "RW", "P", (_f("target", 6, 0),))
                  for i in range(8)]
    registers += [Register(f"OAM_BODY[{j}]", region, base + 0x048 + 4 * j, "RO", "D") for j in range(15)]
    registers += [Register(f"MATCH_STAGED[{k}]", region, base + 0x200 + 4 * k, "RW", "P", MATCH_FIELDS)
                  for k in range(MATCH_BYTES)]
    registers += [Register(f"MATCH_ACTIVE[{k}]", region, base + 0x240 + 4 * k, "RO", "P", MATCH_FIELDS)
                  for k in range(MATCH_BYTES)]
    registers += [Register(f"COUNTER[{i}]", region, base + 0x100 + 8 * i, "RO", "P", words=2)
                  for i in range(DIRECTION_COUNTERS)]
    return registers


def _core():
    rows = [
        ("TIMEBASE_LOW", 0x000, "RO", "P", ()),
        ("TIMEBASE_HIGH", 0x004, "RO", "P", ()),
        ("SNAPSHOT", 0x010, "CMD", "P", (_f("number", 15, 0),)),
        ("CLEAR", 0x014, "CMD", "P", (_f("number", 15, 0),)),
        ("CAPTURE_LINK", 0x020, "RW", "P", (_f("link", 0),)),
        ("POST_TRIGGER_WORDS", 0x024, "RW", "P", (_f("words", 20, 0),)),
        ("TRIGGER_SOURCES", 0x028, "RW", "P", (_f("external", 0), _f("events", 1))),
        ("ARM", 0x02C, "CMD", "P", (_f("number", 15, 0),)),
        ("TRIGGER", 0x030, "CMD", "P", (_f("number", 15, 0),)),
        ("CAPTURE_STATE", 0x034, "RO", "D",
         (_f("state", 1, 0, CAPTURE_STATES), _f("cause", 4, 2, TRIGGER_CAUSES), _f("direction", 6, 5),
          _f("event", 13, 7, EVENT_KINDS), _f("number", 31, 16))),
        ("TRIGGER_TIME_LOW", 0x038, "RO", "D", ()),
        ("TRIGGER_TIME_HIGH", 0x03C, "RO", "D", ()),
        ("TRIGGER_COMMIT", 0x040, "CMD", "P", (_f("number", 15, 0),)),
    ]
    registers = [Register(name, "CORE", CORE_BASE + offset, access, cleared, fields)
                 for name, offset, access, cleared, fields in rows]
    registers += [Register(f"GLOBAL_COUNTER[{i}]", "CORE", CORE_BASE + 0x100 + 8 * i, "RO", "P", words=2)
                  for i in range(GLOBAL_COUNTERS)]
    return registers


def _sram():
    address = (_f("address", 20, 0), _f("valid", 31))
    rows = [
        ("RING_STATE", 0x000, "RO", "D", (_f("frozen", 0), _f("wrapped", 1), _f("trigger", 2))),
        ("RING_WRITTEN_LOW", 0x004, "RO", "D", ()),
        ("RING_WRITTEN_HIGH", 0x008, "RO", "D", ()),
        ("FREEZE_ADDRESS", 0x00C, "RO", "D", address),
        ("TRIGGER_ADDRESS", 0x010, "RO", "D", address),
        ("ECC_CORRECTED", 0x014, "RO", "D", ()),
        ("ECC_UNCORRECTABLE", 0x018, "RO", "D", ()),
        ("ECC_LAST", 0x01C, "RO", "D", (_f("address", 20, 0), _f("corrected", 30), _f("uncorrectable", 31))),
        ("READ_TIMING", 0x020, "RO", "", (_f("latency", 2, 0), _f("dq_delay", 14, 8))),
    ]
    registers = [Register(name, "SRAM", SRAM_BASE + offset, access, cleared, fields)
                 for name, offset, access, cleared, fields in rows]
    registers += [Register(f"PAGE_TABLE[{p}]", "SRAM", SRAM_BASE + 0x8000 + 4 * p, "RO", "D",
                           (_f("offset", 9, 0), _f("valid", 15))) for p in range(PAGES)]
    return registers


def _clock():
    rows = [
        ("CLOCK_STATUS", 0x000, "RO", "D", (_f("within", 4, 0), _f("held", 12, 8))),
        ("RESET_REQUEST", 0x020, "CMD", "", (_f("domain", 3, 0), _f("count", 31, 16))),
        ("FE_RESET", 0x080, "RW", "P", (_f("reset", 3, 0),)),
        ("FE_ALARM", 0x084, "RO, W1C", "D", (_f("level", 3, 0), _f("rose", 11, 8))),
        ("PHY_RESET", 0x088, "RW", "P", (_f("reset", 0),)),
        ("PHY_STATUS", 0x08C, "RO", "", (_f("interrupt_n", 0),)),
        ("SPI_CONTROL", 0x090, "RW", "P", (_f("selects", 3, 0), _f("bits", 13, 8), _f("busy", 31))),
        ("SPI_TRANSMIT", 0x094, "RW", "P", ()),
        ("SPI_START", 0x098, "CMD", "P", (_f("number", 15, 0),)),
        ("SPI_RECEIVE", 0x09C, "RO", "D", ()),
    ]
    registers = [Register(name, "CLOCK", CLOCK_BASE + offset, access, cleared, fields)
                 for name, offset, access, cleared, fields in rows]
    registers += [Register(f"CLOCK_COUNT[{i}]", "CLOCK", CLOCK_BASE + 0x004 + 4 * i, "RO", "D") for i in range(5)]
    registers += [Register(f"RESET_COUNT[{c}]", "CLOCK", CLOCK_BASE + 0x040 + 4 * c, "RO", "P",
                           (_f("count", 15, 0),)) for c in range(9)]
    return registers


def _receive(d):
    region = f"RECEIVE[{d}]"
    base = RECEIVE_BASE + RECEIVE_STRIDE * d
    registers = [Register("RX_STATE", region, base, "RO", "D", (_f("settled", 0), _f("running", 1)))]
    registers += [Register(f"TAP_APPLIED[{i}]", region, base + 0x004 + 4 * i, "RO", "D", (_f("tap", 6, 0),))
                  for i in range(8)]
    return registers


def _table():
    registers = _host()
    for d in range(DIRECTIONS):
        registers += _direction(d)
    registers += _core() + _sram() + _clock()
    for d in range(DIRECTIONS):
        registers += _receive(d)
    return registers


REGISTERS = _table()
BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_FULL_NAME = {register.full_name: register for register in REGISTERS}
_BARE = {}
for _register in REGISTERS:
    _BARE.setdefault(_register.name, []).append(_register)


def region_of(address):
    """Region name and its base for a byte address."""
    if address < 0x1_0000:
        return "HOST", HOST_BASE
    if address < CORE_BASE:
        d = (address - DIRECTION_BASE) // DIRECTION_STRIDE
        return f"DIRECTION[{d}]", DIRECTION_BASE + DIRECTION_STRIDE * d
    if address < SRAM_BASE:
        return "CORE", CORE_BASE
    if address < CLOCK_BASE:
        return "SRAM", SRAM_BASE
    if address < RECEIVE_BASE:
        return "CLOCK", CLOCK_BASE
    d = (address - RECEIVE_BASE) // RECEIVE_STRIDE
    return f"RECEIVE[{d}]", RECEIVE_BASE + RECEIVE_STRIDE * d


def lookup(name):
    """A register by full name (CORE.ARM, DIRECTION[1].STATUS), unique bare name (ARM) or address."""
    key = name.strip()
    if key.upper() in BY_FULL_NAME:
        return BY_FULL_NAME[key.upper()]
    if key.upper() in _BARE:
        matches = _BARE[key.upper()]
        if len(matches) > 1:
            choices = ", ".join(register.full_name for register in matches[:4])
            raise KeyError(f"register name {key} is ambiguous, give the region ({choices}, ...)")
        return matches[0]
    try:
        address = int(key, 0)
    except ValueError:
        raise KeyError(f"no register named {key}") from None
    if address % 4:
        raise KeyError(f"address 0x{address:X} is not a multiple of four")
    if address in BY_ADDRESS:
        return BY_ADDRESS[address]
    for register in REGISTERS:
        if register.words == 2 and register.address + 4 == address:
            return Register(register.name + ".HIGH", register.region, address, register.access, register.cleared)
    region, _ = region_of(address)
    return Register(f"0x{address:05X}", region, address, "unknown", "")


def address_of(name):
    return lookup(name).address


def direction_register(d, name):
    return BY_FULL_NAME[f"DIRECTION[{d}].{name}"].address
