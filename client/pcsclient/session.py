"""A session with the monitor's host port: open, windowed requests, resends and replays."""

import random
import select
import socket
import time
from collections import deque
from dataclasses import dataclass

from . import protocol as p

SEQUENCE_MASK = 0xFFFF_FFFF


class MonitorError(Exception):
    """A request that the monitor answered with an error status."""

    def __init__(self, request, response):
        self.request = request
        self.response = response
        self.status = response.status
        super().__init__(f"{p.opcode_name(request.opcode)} at 0x{request.address:08X} answered "
                         f"{p.status_name(response.status)}")


class SessionLost(Exception):
    """The session is gone, so the outcome of the requests in flight is unknown."""

    def __init__(self, response, epoch_changed):
        self.response = response
        self.open_number = response.open_number
        self.epoch_changed = epoch_changed
        cause = ("the monitor was powered up again (epoch now 0x%08X), so captures, counters and the log "
                 "were lost too" % response.epoch) if epoch_changed else \
                "a host reset or another program's open ended it"
        super().__init__(f"session lost, the open number is now {response.open_number}: {cause}. "
                         "Requests in flight may or may not have taken effect")


class MonitorTimeout(Exception):
    """No answer after every resend."""


@dataclass
class Operation:
    opcode: int
    address: int = 0
    count: int = 0
    number: int = 0
    data: bytes = b""


class Session:
    def __init__(self, monitor=(p.MONITOR_ADDRESS, p.MONITOR_PORT), timeout=0.25, tries=8, local=("0.0.0.0", 0),
                 rng=None, sock=None, wake_seconds=2.0, wake_interval=0.02):
        self.monitor = monitor
        self.timeout = timeout
        self.tries = tries
        self.wake_seconds = wake_seconds
        self.wake_interval = wake_interval
        self.random = rng or random.SystemRandom()
        self.socket = sock or socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        if sock is None:
            self.socket.bind(local)
        self.session = None
        self.next_sequence = 0
        self.open_number = 0
        self.epoch = None
        self.epoch_changed = False
        self.generation = None
        self.stream = deque()
        self.sent = 0
        self.resent = 0
        self.replays = 0
        self.ignored = 0
        self.oldest_unanswered = 0
        self.send_hook = None

    def close(self):
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    # Packets

    def _send(self, request):
        if self.send_hook:
            self.send_hook(self, request)
        self.socket.sendto(request.encode(), self.monitor)
        self.sent += 1

    def _receive(self, deadline):
        """One response, or None at the deadline. Stream packets are queued on the way."""
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            ready, _, _ = select.select([self.socket], [], [], left)
            if not ready:
                return None
            payload, source = self.socket.recvfrom(65536)
            if source[1] != self.monitor[1]:
                self.ignored += 1
                continue
            try:
                response = p.Response.decode(payload)
            except p.ProtocolError:
                self.ignored += 1
                continue
            if response.is_stream:
                self.stream.append(response)
                continue
            return response

    def _check_epoch(self, response):
        if self.epoch is not None and response.epoch != self.epoch:
            self.epoch_changed = True

    # Open

    def open(self):
        """Open a new session under a fresh random number, following REFUSED with the number given."""
        previous = self.session
        session = self.random.randrange(0x10000)
        while session == previous:
            session = self.random.randrange(0x10000)
        request = p.Request(p.OPEN, session, 0, number=self.open_number)
        refusals = 0
        tries = 0
        # A monitor whose receive delay is still searching needs a few dozen frames to find its
        # window, so an unanswered OPEN is first resent quickly for a while
        waking_until = time.monotonic() + self.wake_seconds
        self._send(request)
        deadline = time.monotonic() + (self.wake_interval if self.wake_seconds > 0 else self.timeout)
        while True:
            response = self._receive(deadline)
            if response is None:
                waking = time.monotonic() < waking_until
                if not waking:
                    tries += 1
                if tries >= self.tries:
                    raise MonitorTimeout(f"no answer to OPEN from {self.monitor[0]}:{self.monitor[1]}")
                self.resent += 1
                self._send(request)
                deadline = time.monotonic() + (self.wake_interval if waking else self.timeout)
                continue
            if response.opcode != p.OPEN or response.session != session or response.sequence != 0:
                self.ignored += 1
                continue
            if response.status == p.REFUSED:
                refusals += 1
                if refusals > 64:
                    raise p.ProtocolError("OPEN refused 64 times, another program keeps opening")
                request.number = response.open_number
                self._send(request)
                deadline = time.monotonic() + self.timeout
                continue
            if response.status != p.OK:
                raise MonitorError(request, response)
            break
        if self.epoch is not None and response.epoch != self.epoch:
            self.epoch_changed = True
        self.epoch = response.epoch
        self.session = session
        self.open_number = response.open_number
        self.generation = response.generation
        self.next_sequence = 1
        self.stream.clear()
        return response

    # Requests

    def transact(self, operations, check=True):
        """Responses to the operations in order, at most WINDOW numbers beyond the oldest unanswered."""
        if self.session is None:
            raise RuntimeError("no session is open")
        operations = list(operations)
        base = self.next_sequence
        requests = [p.Request(op.opcode, self.session, (base + i) & SEQUENCE_MASK, op.address, op.count, op.number,
                              op.data) for i, op in enumerate(operations)]
        responses = [None] * len(requests)
        oldest = 0
        following = 0
        tries = 0
        waking_until = None
        deadline = None
        while oldest < len(requests):
            self.oldest_unanswered = (base + oldest) & SEQUENCE_MASK
            while following < len(requests) and following < oldest + p.WINDOW:
                self._send(requests[following])
                following += 1
                if deadline is None:
                    deadline = time.monotonic() + self.timeout

            response = self._receive(deadline)
            if response is None:
                # A stall may be the monitor's receive delay searching again, which needs frames, so
                # the first stall after progress is resent quickly before tries count
                if waking_until is None:
                    waking_until = time.monotonic() + self.wake_seconds
                waking = time.monotonic() < waking_until
                if not waking:
                    tries += 1
                if tries >= self.tries:
                    self._abandon()
                    raise MonitorTimeout(f"no answer to sequence {requests[oldest].sequence} after {tries} tries")
                for i in range(oldest, following):
                    if responses[i] is None:
                        self.resent += 1
                        self._send(requests[i])
                deadline = time.monotonic() + (self.wake_interval if waking else self.timeout)
                continue

            if response.session != self.session:
                self.ignored += 1
                continue
            i = (response.sequence - base) & SEQUENCE_MASK
            if i >= following or responses[i] is not None or response.opcode != requests[i].opcode:
                self.ignored += 1
                continue
            self._check_epoch(response)
            if response.status == p.SESSION:
                self._abandon()
                self.open_number = response.open_number
                raise SessionLost(response, self.epoch_changed)
            if response.status == p.STALE:
                self._abandon()
                raise p.ProtocolError(f"STALE for sequence {response.sequence}, which was in flight")
            if response.replayed:
                self.replays += 1
            responses[i] = response
            self.generation = response.generation
            if i == oldest:
                while oldest < len(requests) and responses[oldest] is not None:
                    oldest += 1
                tries = 0
                waking_until = None
                deadline = time.monotonic() + self.timeout
        self.next_sequence = (base + len(requests)) & SEQUENCE_MASK
        if check:
            for request, response in zip(requests, responses):
                if response.status != p.OK:
                    raise MonitorError(request, response)
        return responses

    def _abandon(self):
        # Requests of unknown outcome hold sequence numbers, so the session cannot go on
        self.session = None
        self.next_sequence = 0

    def request(self, operation, check=True):
        return self.transact([operation], check)[0]

    # Registers

    def read(self, address, count=1):
        """Register values from address on, split into READs of at most 256 words."""
        operations = []
        for offset in range(0, count, 256):
            operations.append(Operation(p.READ, address + 4 * offset, min(256, count - offset)))
        values = []
        for response in self.transact(operations):
            values += response.values
        return values

    def read64(self, address):
        low, high = self.read(address, 2)
        return high << 32 | low

    def write(self, address, values):
        if isinstance(values, int):
            values = [values]
        operations = []
        for offset in range(0, len(values), 256):
            chunk = values[offset:offset + 256]
            operations.append(Operation(p.WRITE, address + 4 * offset, len(chunk), data=p.words32(chunk)))
        for response in self.transact(operations):
            pass
        return len(values)

    def command(self, address, number):
        """Write a number to a command register. REFUSED raises MonitorError."""
        return self.request(Operation(p.WRITE, address, 1, data=p.words32([number & 0xFFFF_FFFF])))

    # Log and ring

    def log_read(self, index, count, generation):
        operations = []
        for offset in range(0, count, 181):
            operations.append(Operation(p.LOG_READ, (index + offset) & SEQUENCE_MASK, min(181, count - offset),
                                        generation))
        return self.transact(operations)

    def capture_read(self, address, count, number):
        operations = []
        for offset in range(0, count, 168):
            operations.append(Operation(p.CAPTURE_READ, (address + offset) % (1 << 21), min(168, count - offset),
                                        number))
        return self.transact(operations)

    def wait_stream(self, seconds):
        """Collect stream packets for a while."""
        deadline = time.monotonic() + seconds
        while time.monotonic() < deadline:
            response = self._receive(deadline)
            if response is not None:
                self.ignored += 1
        packets = list(self.stream)
        self.stream.clear()
        return packets
