"""A monitor in Python that speaks the host protocol over a loopback UDP socket.

We keep the port's rules (sessions, the window of stored responses, stale and session errors, the
open number), the log ring with its stream, a sparse capture ring with word statuses and the
registers the client uses. Faults in the network are one-shot rules on requests or responses.
"""

import select
import socket
import struct
import threading
import time

from pcsclient import pcap
from pcsclient import protocol as p

RING = 1 << 21
SETTINGS_WORDS = 13
PAGE = 1024
LOG_WORDS = 8192
MASK32 = 0xFFFF_FFFF
WINDOW = 8

MONITOR_MAC = "02:00:00:50:43:4d"
PC_MAC = "02:00:00:00:00:01"
MONITOR_IP = "192.168.10.2"
PC_IP = "192.168.10.1"

IDLE, ARMED, POST, FROZEN = range(4)
HOST, CORE, SRAM, OSC = 6, 4, 5, 8

# Region bases, typed from the register map
DIRECTION_BASE, CORE_BASE, SRAM_BASE, CLOCK_BASE, RECEIVE_BASE = 0x10000, 0x18000, 0x20000, 0x30000, 0x40000


def region(address):
    """Region key and domain code of an address, or None where no region lies."""
    if address < 0x10000:
        return "host", HOST
    if address < 0x18000:
        return f"direction{(address - DIRECTION_BASE) >> 12}", CORE
    if address < 0x19000:
        return "core", CORE
    if SRAM_BASE <= address < 0x30000:
        return "sram", SRAM
    if CLOCK_BASE <= address < 0x31000:
        return "clock", OSC
    if RECEIVE_BASE <= address < 0x40400:
        d = (address - RECEIVE_BASE) >> 8
        return f"receive{d}", d
    return None


def descriptor(kind, direction, length, status, delta):
    return (kind << 61 | direction << 59 | (length & 0x7FF) << 48 | (status & 0xFF) << 40
            | (delta & ((1 << 40) - 1)))


def log_stamp(kind, direction, stamp, rest=0):
    return kind << 60 | direction << 58 | (stamp & 0x1FFFF) << 41 | rest


class FakeMonitor:
    def __init__(self, record=None, timebase_start=1_000_000):
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.address = self.socket.getsockname()
        self.lock = threading.RLock()
        self.stop = threading.Event()
        self.rules = []
        self.held = []
        self.recorder = pcap.PcapWriter(record) if record else None
        self.record_start = time.monotonic_ns()
        self.timebase_start = timebase_start
        self.timebase_hold = None
        self.log_capacity = LOG_WORDS
        self.power_on()
        self.thread = threading.Thread(target=self._serve, daemon=True)
        self.thread.start()

    def close(self):
        self.stop.set()
        self.thread.join()
        self.socket.close()
        if self.recorder:
            self.recorder.close()

    # State cleared by power-on

    def power_on(self):
        with self.lock:
            self.clock_origin = time.monotonic()
            self.epoch = 0
            self.open_number = 0
            self.host_resets = 0
            self.generation = 0
            self.snapshot = 0
            self.cleared = 0
            self.counters = [[0] * 32 for _ in range(4)]
            self.snapshot_counters = [[0] * 32 for _ in range(4)]
            self.global_counters = [0] * 8
            self.snapshot_globals = [0] * 8
            self.plain = {}
            self.plain[0x24] = 1
            self.plain[CORE_BASE + 0x24] = 0x10_0000
            self.reset_counts = [0] * 9
            self.capture_number = 0
            self.trigger_number = 0
            self.staged = [[0] * SETTINGS_WORDS for _ in range(4)]
            self.active = [[0] * SETTINGS_WORDS for _ in range(4)]
            self.commit_number = 0
            self.in_reset = set()
            self.lock_state = [2, 2, 0, 1]
            self.executed_log = []
            self.dropped = [[0] * 4 for _ in range(4)]
            self.dropped_total = 0
            self.first_drop = None
            self._host_state()
            self._log_reset()
            self._capture_reset()
            self.post_script = []
            self.pre_script = []
            self.corrupt = {}

    def _host_state(self):
        self.session = None
        self.open_sequence = None
        self.next_expected = 0
        self.stored = {}
        self.pc = None
        self.stream_number = 0
        self.frames_received = 0
        self.frames_dropped = 0
        self.executed = 0
        self.replayed = 0
        self.rejected = 0

    def _log_reset(self):
        self.log = [0] * LOG_WORDS
        self.write_index = 0
        self.release_index = 0
        self.stream_index = 0
        self.record_starts = set()
        self.log_waiting = []
        self.stamp_written = None

    def _capture_reset(self):
        self.state = IDLE
        self.cause = 0
        self.trigger_direction = 0
        self.event = 0
        self.ring = {}
        self.written = 0
        self.page_table = [0] * (RING // PAGE)
        self.freeze_address = None
        self.trigger_address = None
        self.trigger_time = 0
        self.base_timebase = 0
        self.after_trigger = 0
        self.post_words = 0
        self.link = 0

    def timebase(self):
        if self.timebase_hold is not None:
            return self.timebase_hold
        return self.timebase_start + int((time.monotonic() - self.clock_origin) * 93.75e6)

    # Resets of one domain

    def host_reset(self):
        with self.lock:
            self.host_resets += 1
            self.open_number = (self.open_number + 1) & 0xFFFF
            self.reset_counts[HOST] += 1
            self._host_state()
            self.generation = (self.generation + 1) & 0xFFFF
            self._log_reset()
            self.log_restart(1 << HOST)

    def log_restart(self, mask):
        now = self.timebase()
        self.log_append([log_stamp(5, 0, now * 20, mask << 28 | self.generation)])
        self.log_append([log_stamp(7, 0, now * 20), now])

    # Network rules

    def drop(self, where, match, times=1):
        self.rules.append([where, match, "drop", times])

    def hold(self, match, times=1):
        """Hold a matching response until the next response has been sent."""
        self.rules.append(["response", match, "hold", times])

    def _rule(self, where, packet):
        for rule in self.rules:
            if rule[0] == where and rule[3] > 0 and rule[1](packet):
                rule[3] -= 1
                return rule[2]
        return None

    def _record(self, payload, outgoing):
        if not self.recorder:
            return
        if outgoing:
            frame = pcap.udp_frame(MONITOR_MAC, PC_MAC, MONITOR_IP, PC_IP, p.MONITOR_PORT, 40000, payload)
        else:
            frame = pcap.udp_frame(PC_MAC, MONITOR_MAC, PC_IP, MONITOR_IP, 40000, p.MONITOR_PORT, payload)
        self.recorder.write(time.monotonic_ns() - self.record_start, frame)

    def _send(self, response, destination):
        action = self._rule("response", response)
        if action == "drop":
            return
        if action == "hold":
            self.held.append((response, destination))
            return
        payload = response.encode()
        self._record(payload, True)
        self.socket.sendto(payload, destination)
        held, self.held = self.held, []
        for response, destination in held:
            payload = response.encode()
            self._record(payload, True)
            self.socket.sendto(payload, destination)

    # Serving

    def _serve(self):
        while not self.stop.is_set():
            ready, _, _ = select.select([self.socket], [], [], 0.005)
            with self.lock:
                if ready:
                    payload, source = self.socket.recvfrom(65536)
                    self._handle(payload, source)
                self._stream()

    def _response(self, request, status, address=None, count=0, data=b"", opcode=None):
        return p.Response(request.opcode if opcode is None else opcode, request.session, request.sequence,
                          self.epoch, self.open_number, status, 0, request.address if address is None else address,
                          count, self.generation, data)

    def _handle(self, payload, source):
        self.frames_received += 1
        self._record(payload, False)
        try:
            request = p.Request.decode(payload)
        except p.ProtocolError:
            self.frames_dropped += 1
            return
        if self._rule("request", request) == "drop":
            return

        if request.opcode == p.OPEN and request.version == p.VERSION:
            self._open(request, source)
            return
        if self.session is None or request.session != self.session:
            self.rejected += 1
            self._send(self._response(request, p.SESSION), source)
            return

        ahead = (request.sequence - self.next_expected) & MASK32
        behind = (self.next_expected - request.sequence) & MASK32
        if ahead == 0:
            response = self._execute(request, source)
            if response is None:
                return
            self.stored[request.sequence % WINDOW] = response
            self.next_expected = (self.next_expected + 1) & MASK32
            self.executed += 1
            self._send(response, source)
        elif 1 <= behind <= WINDOW:
            stored = self.stored.get(request.sequence % WINDOW)
            if stored is None or stored.sequence != request.sequence:
                self.rejected += 1
                self._send(self._response(request, p.STALE), source)
                return
            self.replayed += 1
            replay = p.Response(**{**stored.__dict__, "flags": p.REPLAYED})
            self._send(replay, source)
        elif ahead < 1 << 31:
            self.rejected += 1
        else:
            self.rejected += 1
            self._send(self._response(request, p.STALE), source)

    def _open(self, request, source):
        if self.session == request.session and self.open_sequence == request.sequence:
            self._send(self._response(request, p.OK), source)
            return
        if request.number != self.open_number or request.count != 0:
            self._send(self._response(request, p.REFUSED), source)
            return
        if self.epoch == 0:
            self.epoch = self.timebase() & MASK32 or 1
        self.session = request.session
        self.open_sequence = request.sequence
        self.next_expected = (request.sequence + 1) & MASK32
        self.stored = {}
        self.open_number = (self.open_number + 1) & 0xFFFF
        self.pc = source
        self.stream_index = self.release_index
        self.stream_number = 0
        self._send(self._response(request, p.OK), source)

    def _execute(self, request, source):
        self.executed_log.append((request.session, request.sequence, request.opcode, request.address))
        limits = p.COUNT_LIMITS.get(request.opcode)
        if request.version != p.VERSION or limits is None or not limits[0] <= request.count <= limits[1]:
            return self._response(request, p.BAD_REQUEST)
        if request.opcode == p.READ:
            return self._read(request)
        if request.opcode == p.WRITE:
            return self._write(request, source)
        if request.opcode == p.LOG_READ:
            return self._log_read(request)
        return self._capture_read(request)

    # Registers

    def _span(self, request):
        first = region(request.address)
        last = region(request.address + 4 * (request.count - 1))
        if first is None or first != last or request.address % 4:
            return None
        return first

    def _read(self, request):
        span = self._span(request)
        if span is None:
            return self._response(request, p.BAD_REQUEST)
        if span[1] in self.in_reset:
            return self._response(request, p.DOMAIN_RESET)
        values = []
        for i in range(request.count):
            value = self.register_read(request.address + 4 * i)
            if value is None:
                return self._response(request, p.ADDRESS)
            values.append(value & MASK32)
        return self._response(request, p.OK, count=len(values), data=p.words32(values))

    def _write(self, request, source):
        span = self._span(request)
        if span is None or len(request.data) != 4 * request.count:
            return self._response(request, p.BAD_REQUEST)
        if span[1] in self.in_reset:
            return self._response(request, p.DOMAIN_RESET, count=0)
        values = struct.unpack(f">{request.count}I", request.data)
        for i, value in enumerate(values):
            status = self.register_write(request.address + 4 * i, value)
            if status == "host reset":
                return None
            if status != p.OK:
                return self._response(request, status, count=i)
        return self._response(request, p.OK, count=request.count)

    def register_read(self, address):
        host = {
            0x000: 0x5043_4D01, 0x004: self.epoch, 0x008: self.host_resets,
            0x00C: (self.session or 0) | (self.session is not None) << 16, 0x010: self.next_expected,
            0x014: self.write_index, 0x018: self.release_index, 0x01C: self.stream_index,
            0x020: self.generation, 0x02C: self.generation, 0x034: self.plain.get(0x034, 0),
            0x038: 0, 0x040: 0xC0A8_0A02, 0x044: 0x0200, 0x048: 0x0050_434D,
            0x04C: 0x7F00_0001 if self.pc else 0, 0x050: self.pc[1] if self.pc else 0,
            0x060: self.frames_received, 0x064: self.frames_dropped, 0x068: self.executed,
            0x06C: self.replayed, 0x070: self.rejected,
        }
        if address in host:
            return host[address]
        if address in (0x024, 0x028, 0x030):
            return self.plain.get(address, 0)
        if DIRECTION_BASE <= address < CORE_BASE:
            d, offset = (address - DIRECTION_BASE) >> 12, address & 0xFFF
            if offset == 0x000:
                return self.lock_state[d] | 1 << 3
            if offset in (0x004, 0x010, 0x040, 0x044) or 0x048 <= offset <= 0x080:
                return 0
            if offset in (0x008, 0x00C) or 0x020 <= offset <= 0x03C:
                return self.plain.get(address, 0)
            if 0x100 <= offset < 0x200:
                value = self.snapshot_counters[d][(offset - 0x100) >> 3]
                return value >> 32 if offset & 4 else value & MASK32
            if 0x200 <= offset <= 0x230:
                return self.staged[d][(offset - 0x200) >> 2]
            if 0x240 <= offset <= 0x270:
                return self.active[d][(offset - 0x240) >> 2]
            return None
        if CORE_BASE <= address < 0x19000:
            offset = address - CORE_BASE
            if offset == 0x000:
                self.timebase_latch = self.timebase()
                return self.timebase_latch & MASK32
            if offset == 0x004:
                return getattr(self, "timebase_latch", 0) >> 32
            simple = {0x010: self.snapshot, 0x014: self.cleared, 0x02C: self.capture_number,
                      0x030: self.trigger_number, 0x040: self.commit_number, 0x038: self.trigger_time & MASK32, 0x03C: self.trigger_time >> 32}
            if offset in simple:
                return simple[offset]
            if offset in (0x020, 0x024, 0x028):
                return self.plain.get(address, 0)
            if offset == 0x034:
                if self.state == POST and not self.post_script:
                    self.capture_idle()
                return (self.state | self.cause << 2 | self.trigger_direction << 5 | self.event << 7
                        | self.capture_number << 16)
            if 0x100 <= offset < 0x140:
                value = self.snapshot_globals[(offset - 0x100) >> 3]
                return value >> 32 if offset & 4 else value & MASK32
            return None
        if SRAM_BASE <= address < 0x30000:
            offset = address - SRAM_BASE
            if 0x8000 <= offset < 0xA000:
                return self.page_table[(offset - 0x8000) >> 2]
            simple = {
                0x000: (self.state == FROZEN) | (self.written >= RING) << 1 | (self.trigger_address is not None) << 2,
                0x004: self.written & MASK32, 0x008: self.written >> 32,
                0x00C: (self.freeze_address or 0) | (self.freeze_address is not None) << 31,
                0x010: (self.trigger_address or 0) | (self.trigger_address is not None) << 31,
                0x014: 0, 0x018: 0, 0x01C: 0, 0x020: 0x0504,
            }
            return simple.get(offset)
        if CLOCK_BASE <= address < 0x31000:
            offset = address - CLOCK_BASE
            if offset == 0x000:
                return 0x1F
            if 0x004 <= offset <= 0x014:
                return 80 if offset == 0x014 else 150
            if offset == 0x020:
                return self.plain.get(address, 0)
            if 0x040 <= offset <= 0x060:
                return self.reset_counts[(offset - 0x040) >> 2]
            if offset in (0x080, 0x084, 0x088, 0x08C, 0x090, 0x094, 0x098, 0x09C):
                return self.plain.get(address, 0)
            return None
        if RECEIVE_BASE <= address < 0x40400:
            offset = address & 0xFF
            if offset == 0:
                return 3
            if 0x004 <= offset <= 0x020:
                return 0
            return None
        return None

    def register_write(self, address, value):
        if address in (0x024, 0x028, 0x030):
            self.plain[address] = value & (1 if address == 0x024 else MASK32)
            return p.OK
        if address == 0x02C:
            return self._release(value & 0xFFFF)
        if DIRECTION_BASE <= address < CORE_BASE:
            offset = address & 0xFFF
            if offset in (0x008, 0x00C) or 0x020 <= offset <= 0x03C:
                self.plain[address] = value
                return p.OK
            if 0x200 <= offset <= 0x230:
                if self.state == ARMED:
                    return p.REFUSED
                self.staged[(address - DIRECTION_BASE) >> 12][(offset - 0x200) >> 2] = value & (
                    0x3FFFF if offset == 0x230 else 0xFFFF)
                return p.OK
            return p.ADDRESS
        if CORE_BASE <= address < 0x19000:
            offset = address - CORE_BASE
            if offset == 0x010:
                return self._snapshot(value & 0xFFFF)
            if offset == 0x014:
                return self._clear(value & 0xFFFF)
            if offset in (0x020, 0x028):
                self.plain[address] = value
                return p.OK
            if offset == 0x024:
                if value & 0x1F_FFFF > RING - 193:
                    return p.REFUSED
                self.plain[address] = value & 0x1F_FFFF
                return p.OK
            if offset == 0x02C:
                return self._arm(value & 0xFFFF)
            if offset == 0x030:
                return self._trigger(value & 0xFFFF)
            if offset == 0x040:
                return self._commit(value & 0xFFFF)
            return p.ADDRESS
        if CLOCK_BASE <= address < 0x31000:
            offset = address - CLOCK_BASE
            if offset == 0x020:
                domain, count = value & 0xF, value >> 16
                if domain > 8:
                    return p.REFUSED
                if count == self.reset_counts[domain]:
                    self.plain[address] = value
                    if domain == HOST:
                        self.host_reset()
                        return "host reset"
                    self.reset_counts[domain] += 1
                    return p.OK
                if count == (self.reset_counts[domain] - 1) & 0xFFFF:
                    return p.OK
                return p.REFUSED
            if offset in (0x080, 0x088, 0x090, 0x094):
                self.plain[address] = value
                return p.OK
            return p.ADDRESS
        return p.ADDRESS

    def _snapshot(self, number):
        if number == (self.snapshot + 1) & 0xFFFF:
            self.snapshot_counters = [list(row) for row in self.counters]
            self.snapshot_globals = list(self.global_counters)
            self.snapshot = number
            return p.OK
        return p.OK if number == self.snapshot else p.REFUSED

    def _clear(self, number):
        if number == self.snapshot and self.cleared != self.snapshot:
            for row, taken in zip(self.counters, self.snapshot_counters):
                for i in range(32):
                    row[i] -= taken[i]
            self.global_counters = [a - b for a, b in zip(self.global_counters, self.snapshot_globals)]
            self.cleared = number
            return p.OK
        return p.OK if number == self.cleared else p.REFUSED

    # Log ring

    def log_append(self, words):
        """One record into the ring, and whether it got there. A direction record (types 1 to 4)
        is dropped and counted when it does not fit or when earlier drops or records still wait.
        Any other record waits for space, and a later trigger record replaces a waiting one."""
        with self.lock:
            kind = words[0] >> 60
            if kind > 4:
                if kind == 8:
                    self.log_waiting = [record for record in self.log_waiting if record[0] >> 60 != 8]
                self.log_waiting.append(list(words))
                self._log_drain(waited=False)
                return not self.log_waiting
            if self.dropped_total or self.log_waiting or self._log_space() < len(words):
                self._log_drop(kind, words[0])
                return False
            self._log_write(words)
            return True

    def _log_space(self):
        return self.log_capacity - (self.write_index - self.release_index) % (1 << 32)

    def _log_write(self, words):
        self.record_starts.add(self.write_index)
        for word in words:
            self.log[self.write_index % LOG_WORDS] = word
            self.write_index = (self.write_index + 1) & MASK32
        self.global_counters[0] += len(words)
        if words[0] >> 60 == 7:
            self.stamp_written = words[1]

    def _log_drop(self, kind, first_word):
        direction = first_word >> 58 & 3
        self.dropped[direction][kind - 1] = min(self.dropped[direction][kind - 1] + 1, 0xFFFF)
        if self.first_drop is None:
            self.first_drop = (first_word >> 41 & 0x1FFFF, self.timebase())
        self.dropped_total += 1
        self.global_counters[1] += 1

    def _log_drain(self, waited):
        """The overflow record and the records waiting, as far as the space goes. The full stamp
        that falls due every 2^11 cycles is written here only ahead of records that waited, since
        no other record of the fake needs it."""
        now = self.timebase()
        due = waited and self.log_waiting and (self.stamp_written is None or now - self.stamp_written >= 1 << 11)
        if self.dropped_total:
            if self._log_space() < 6:
                return
            first_stamp, first_time = self.first_drop
            counts = [sum(count << 16 * (3 - kind) for kind, count in enumerate(row)) for row in self.dropped]
            self._log_write([6 << 60 | first_stamp << 41 | self.dropped_total & MASK32, *counts, first_time])
            self.global_counters[2] += 1
            self.dropped = [[0] * 4 for _ in range(4)]
            self.dropped_total = 0
            self.first_drop = None
            due = True
        if due:
            self.log_waiting = [[log_stamp(7, 0, now * 20), now]] + [
                record for record in self.log_waiting if record[0] >> 60 != 7]
        while self.log_waiting and self._log_space() >= len(self.log_waiting[0]):
            self._log_write(self.log_waiting.pop(0))

    def _release(self, number):
        target = self.plain.get(0x028, 0)
        if number != self.generation:
            return p.REFUSED
        if (target - self.release_index) & MASK32 <= (self.write_index - self.release_index) & MASK32:
            self.release_index = target
            if (self.stream_index - self.release_index) & MASK32 >= 1 << 31:
                self.stream_index = self.release_index
            self._log_drain(waited=True)
            return p.OK
        if (self.release_index - target) & MASK32 < 1 << 31:
            return p.OK
        return p.REFUSED

    def _log_read(self, request):
        if request.number != self.generation:
            return self._response(request, p.ADDRESS)
        offset = (request.address - self.release_index) & MASK32
        if offset + request.count > (self.write_index - self.release_index) & MASK32:
            return self._response(request, p.ADDRESS)
        words = [self.log[(request.address + i) % LOG_WORDS] for i in range(request.count)]
        return self._response(request, p.OK, count=len(words), data=p.words64(words))

    def _stream(self):
        if self.session is None or not self.plain.get(0x024, 1) or self.pc is None:
            return
        while self.stream_index != self.write_index:
            first = self.stream_index
            end = first
            while end != self.write_index and (end - first) & MASK32 < 181:
                following = (end + 1) & MASK32
                while following != self.write_index and following not in self.record_starts:
                    following = (following + 1) & MASK32
                if (following - first) & MASK32 > 181:
                    break
                end = following
            words = [self.log[(first + i) % LOG_WORDS] for i in range((end - first) & MASK32)]
            packet = p.Response(p.LOG_STREAM, self.session, self.stream_number, self.epoch, self.open_number, p.OK,
                                0, first, len(words), self.generation, p.words64(words))
            self.stream_number = (self.stream_number + 1) & MASK32
            self.stream_index = end
            self._send(packet, self.pc)

    # Capture ring

    def _arm(self, number):
        if number == (self.capture_number + 1) & 0xFFFF:
            self._capture_reset()
            self.capture_number = number
            self.link = self.plain.get(CORE_BASE + 0x20, 0) & 1
            self.post_words = self.plain.get(CORE_BASE + 0x24, 0x10_0000)
            self.state = ARMED
            self._load_settings()
            self.capture_full_stamp(self.timebase())
            self._write_script(self.pre_script)
            return p.OK
        return p.OK if number == self.capture_number else p.REFUSED

    def _trigger(self, number):
        if number != self.capture_number:
            return p.REFUSED
        if self.state in (POST, FROZEN):
            return p.OK
        if self.state != ARMED:
            return p.REFUSED
        self._accept(1, 0, 0, None)
        return p.OK

    def _accept(self, cause, direction, event, stamp):
        """Trigger record in the ring and in the log. The log takes the fire's stamp for the OAM
        sources and the trigger time otherwise, the ring always the trigger time."""
        self.trigger_number = self.capture_number
        self.cause, self.trigger_direction, self.event = cause, direction, event
        self.trigger_time = self.timebase() * 20
        self.global_counters[3] += 1
        self.log_append([log_stamp(8, direction, self.trigger_time if stamp is None else stamp,
                                   cause << 38 | event << 31 | self.capture_number), self.trigger_time // 20])
        self.state = POST
        self.trigger_address = self._write_record([], 4, direction, cause, event, self.trigger_time)
        self.after_trigger = 0
        self._write_script(self.post_script)
        self.post_script = []

    def fire(self, direction, bit, stamp):
        """An OAM match (bit 5) or threshold (bit 6) fire, counted whether taken or not."""
        with self.lock:
            self.counters[direction][22 + bit] += 1
            mask = self.plain.get(DIRECTION_BASE + 0x1000 * direction + 0x00C, 0)
            if not (self.plain.get(CORE_BASE + 0x028, 0) >> 1 & 1 and mask >> bit & 1):
                return False
            if self.state != ARMED:
                self.global_counters[4] += 1
                return False
            self._accept(3, direction, 1 << bit, stamp)
            return True

    # Trigger settings

    def _load_settings(self):
        self.active = [list(words) for words in self.staged]

    def _commit(self, number):
        if number == (self.commit_number + 1) & 0xFFFF and self.state != ARMED:
            self._load_settings()
            self.commit_number = number
            return p.OK
        return p.OK if number == self.commit_number else p.REFUSED

    def _write_script(self, script):
        for record in script:
            if self.state == FROZEN:
                break
            record(self)

    def capture_idle(self):
        """An idle link, where the formatter writes a full-stamp record at least every 2^12 cycles."""
        for _ in range(100):
            if self.state != POST:
                break
            self.capture_full_stamp(self.timebase())

    def capture_full_stamp(self, timebase):
        self.base_timebase = timebase
        self._write_record([timebase], 1, 0, 0, 0, timebase * 20)

    def capture_frame(self, direction, data, stamp, status=0):
        stored = data[:1536]
        padded = stored + bytes(-len(stored) % 8)
        words = [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]
        truncated = 0x40 if len(data) > 1536 else 0
        self._write_record(words, 0, direction, min(len(data), 2047), status | truncated, stamp)

    def capture_marker(self, kind, direction, stamp):
        self._write_record([], kind, direction, 0, 0, stamp)

    def _write_record(self, payload, kind, direction, length, status, stamp):
        if self.state not in (ARMED, POST):
            return None
        for word in payload:
            self._write_word(word)
        address = self.written % RING
        self._write_word(descriptor(kind, direction, length, status, stamp - 20 * self.base_timebase))
        self.page_table[address // PAGE] = 0x8000 | address % PAGE
        if self.state == POST:
            if kind == 4 and self.trigger_address is None:
                return address
            if self.after_trigger >= self.post_words:
                self.freeze_address = address
                self.state = FROZEN
        return address

    def _write_word(self, word):
        address = self.written % RING
        if address % PAGE == 0:
            self.page_table[address // PAGE] = 0
        self.ring[address] = word
        self.written += 1
        self.global_counters[5] += 1
        if self.state == POST and self.trigger_address is not None:
            self.after_trigger += 1

    def _capture_read(self, request):
        if request.address > RING - 1:
            return self._response(request, p.ADDRESS)
        words, statuses = [], []
        last = (self.written - 1) % RING
        remaining = self.post_words + 192 - self.after_trigger
        for i in range(request.count):
            address = (request.address + i) % RING
            back = (last - address) % RING
            readable = (request.number == self.capture_number and self.state in (POST, FROZEN)
                        and back < min(self.written, RING) and (self.state != POST or back + remaining < RING))
            if not readable:
                words.append(0)
                statuses.append(p.INVALID)
                continue
            word = self.ring.get(address, 0)
            status = self.corrupt.get(address, p.GOOD)
            if status == p.UNCORRECTABLE:
                word ^= 0x8000_0000_0000_0001
            words.append(word)
            statuses.append(status)
        data = p.words64(words) + p.pack_statuses(statuses)
        return self._response(request, p.OK, count=request.count, data=data)
