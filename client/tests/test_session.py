import random

import pytest

from fake_monitor import FakeMonitor
from pcsclient import protocol as p
from pcsclient.registers import address_of
from pcsclient.session import MonitorError, Operation, Session, SessionLost

LATENCY = address_of("DIRECTION[0].LATENCY")
TAP = address_of("DIRECTION[1].TAP_TARGET[0]")


def new_session(monitor, seed=1):
    return Session(monitor.address, timeout=0.05, tries=6, local=("127.0.0.1", 0), rng=random.Random(seed),
                   wake_seconds=0)


def executed(monitor, opcode):
    return sum(1 for entry in monitor.executed_log if entry[2] == opcode)


def test_open_follows_refusal_with_the_number_given(monitor):
    monitor.open_number = 5
    client = new_session(monitor)
    response = client.open()
    assert response.status == p.OK and response.open_number == 6
    assert client.open_number == 6 and client.next_sequence == 1
    assert monitor.session == client.session and client.epoch == monitor.epoch != 0
    client.close()


def test_read_and_write(session, monitor):
    session.write(LATENCY, [1234])
    assert session.read(LATENCY) == [1234]
    assert session.read(address_of("IDENTITY")) == [0x5043_4D01]
    values = session.read(address_of("SRAM.PAGE_TABLE[0]"), 600)
    assert len(values) == 600


def test_error_status_is_raised(session):
    with pytest.raises(MonitorError) as error:
        session.read(address_of("DIRECTION[0].STATUS") + 0x234)
    assert error.value.status == p.ADDRESS


def test_write_stops_at_the_first_failure(session, monitor):
    response = session.request(Operation(p.WRITE, TAP, 3, data=p.words32([7, 8, 9])), check=False)
    assert response.status == p.OK and response.count == 3
    assert session.read(TAP, 3) == [7, 8, 9]
    response = session.request(Operation(p.WRITE, address_of("DIRECTION[0].TRIGGER_MASK"), 2,
                                         data=p.words32([1, 2])), check=False)
    assert response.status == p.ADDRESS and response.count == 1


def window_hook(sent):
    def check(client, request):
        sent.append(request.sequence)
        assert (request.sequence - client.oldest_unanswered) % (1 << 32) < p.WINDOW
    return check


def test_lost_request_is_resent(session, monitor):
    monitor.drop("request", lambda request: request.opcode == p.WRITE)
    before = executed(monitor, p.WRITE)
    session.write(LATENCY, [42])
    assert executed(monitor, p.WRITE) == before + 1
    assert session.resent >= 1 and session.replays == 0
    assert session.read(LATENCY) == [42]


def test_lost_request_in_a_full_window(session, monitor):
    """The port drops the requests behind the lost one as ahead, and the resend covers them all."""
    base = session.next_sequence
    monitor.drop("request", lambda request: request.sequence == base + 2)
    sent = []
    session.send_hook = window_hook(sent)
    responses = session.transact([Operation(p.READ, TAP, 1) for _ in range(20)])
    assert all(response.status == p.OK and not response.replayed for response in responses)
    assert monitor.next_expected == base + 20 and session.resent >= 6


def test_lost_response_gets_the_stored_one(session, monitor):
    monitor.drop("response", lambda response: response.opcode == p.WRITE)
    before = executed(monitor, p.WRITE)
    session.write(LATENCY, [43])
    assert executed(monitor, p.WRITE) == before + 1
    assert session.replays == 1 and monitor.replayed == 1


def test_reordered_answer(session, monitor):
    base = session.next_sequence
    monitor.hold(lambda response: response.sequence == base)
    sent = []
    session.send_hook = window_hook(sent)
    responses = session.transact([Operation(p.READ, TAP + 4 * (i % 8), 1) for i in range(20)])
    assert [response.sequence for response in responses] == list(range(base, base + 20))
    assert all(response.status == p.OK for response in responses)
    assert session.replays == 0 and sent == list(range(base, base + 20))


def test_overtaken_answer_lost_keeps_the_window(session, monitor):
    """Answer 2 overtakes answer 1, which is lost. A PC that only counted unanswered requests
    would send number 9 and find 1 gone from the window (STALE)."""
    base = session.next_sequence
    monitor.drop("response", lambda response: response.sequence == base)
    sent = []
    session.send_hook = window_hook(sent)
    responses = session.transact([Operation(p.READ, TAP + 4 * (i % 8), 1) for i in range(20)])
    assert all(response.status == p.OK for response in responses)
    assert session.replays == 1 and responses[0].replayed
    assert sent[:p.WINDOW + 1] == list(range(base, base + p.WINDOW)) + [base]


def test_host_reset_gives_a_session_error_then_reopens(session, monitor):
    session.write(LATENCY, [5])
    number = monitor.open_number
    monitor.host_reset()
    with pytest.raises(SessionLost) as error:
        session.read(LATENCY)
    assert error.value.open_number == number + 1 and not error.value.epoch_changed
    assert "open number is now" in str(error.value)
    session.open()
    assert not session.epoch_changed
    assert session.read(LATENCY) == [5]
    assert session.read(address_of("HOST_RESETS")) == [1]


def test_reset_request_of_the_host_domain(session, monitor):
    count = session.read(address_of("RESET_COUNT[6]"))[0]
    with pytest.raises(SessionLost):
        session.command(address_of("RESET_REQUEST"), count << 16 | 6)
    session.open()
    assert session.read(address_of("RESET_COUNT[6]")) == [count + 1]


def test_power_cycle_changes_the_epoch(session, monitor):
    epoch = session.epoch
    monitor.power_on()
    with pytest.raises(SessionLost) as error:
        session.read(LATENCY)
    assert error.value.epoch_changed and error.value.response.epoch == 0
    assert "powered up again" in str(error.value)
    monitor.timebase_start += 12345
    session.open()
    assert session.epoch_changed and session.epoch != epoch
    assert session.open_number == 1


def test_power_cycle_seen_at_the_open(session, monitor):
    monitor.power_on()
    monitor.timebase_start += 999
    session.open()
    assert session.epoch_changed and session.open_number == 1


def test_pc_restart_takes_over_the_session(session, monitor):
    session.write(LATENCY, [1])
    session.write(LATENCY, [2])
    restarted = new_session(monitor, seed=99)
    restarted.open()
    assert restarted.session != session.session
    restarted.write(LATENCY, [3])
    assert restarted.replays == 0
    assert restarted.read(LATENCY) == [3]
    with pytest.raises(SessionLost):
        session.read(LATENCY)
    restarted.close()


def test_old_number_is_stale_and_other_session_is_refused(session, monitor):
    for value in range(10):
        session.write(LATENCY, [value])
    raw = new_session(monitor, seed=5)
    raw.socket.sendto(p.Request(p.READ, session.session, 1, LATENCY, 1).encode(), monitor.address)
    answer = p.Response.decode(raw.socket.recvfrom(2048)[0])
    assert answer.status == p.STALE and answer.count == 0
    raw.socket.sendto(p.Request(p.READ, session.session ^ 1, 20, LATENCY, 1).encode(), monitor.address)
    answer = p.Response.decode(raw.socket.recvfrom(2048)[0])
    assert answer.status == p.SESSION and answer.open_number == monitor.open_number
    raw.close()


def test_lost_open_response_is_answered_again(monitor):
    monitor.drop("response", lambda response: response.opcode == p.OPEN and response.status == p.OK)
    client = new_session(monitor)
    response = client.open()
    assert response.status == p.OK and client.resent == 1
    assert monitor.open_number == 1
    client.close()


def test_open_wakes_a_receive_delay_search(monitor):
    # The monitor takes no frame until 30 have arrived, as while its receive delay searches
    monitor.drop("request", lambda request: request.opcode == p.OPEN, times=30)
    client = Session(monitor.address, timeout=0.05, tries=6, local=("127.0.0.1", 0), rng=random.Random(3),
                     wake_seconds=2.0, wake_interval=0.005)
    response = client.open()
    assert response.status == p.OK and client.resent >= 30
    client.close()
    quiet = new_session(monitor, seed=4)
    monitor.drop("request", lambda request: request.opcode == p.OPEN, times=30)
    with pytest.raises(Exception):
        quiet.open()
    quiet.close()


def test_requests_wake_a_search_that_starts_mid_session(monitor):
    client = Session(monitor.address, timeout=0.05, tries=3, local=("127.0.0.1", 0), rng=random.Random(5),
                     wake_seconds=2.0, wake_interval=0.005)
    client.open()
    monitor.drop("request", lambda request: request.opcode == p.READ, times=25)
    assert client.read(LATENCY) == [0]
    assert client.resent >= 25
    client.close()


def test_held_open_after_host_reset_is_refused(monitor):
    client = new_session(monitor)
    client.open()
    open_request = p.Request(p.OPEN, client.session, 0, number=0)
    monitor.host_reset()
    client.socket.sendto(open_request.encode(), monitor.address)
    answer = p.Response.decode(client.socket.recvfrom(2048)[0])
    assert answer.status == p.REFUSED and answer.open_number == 2
    client.close()


def test_unknown_opcode_is_a_bad_request(session, monitor):
    response = session.request(Operation(0x7F, 0, 1), check=False)
    assert response.status == p.BAD_REQUEST


def test_stream_packets_are_kept_aside(session, monitor):
    monitor.log_append([1 << 60 | 3 << 41])
    session.read(LATENCY)
    packets = session.wait_stream(0.05)
    assert len(packets) == 1 and packets[0].values == [1 << 60 | 3 << 41]


def test_no_answer_raises_a_timeout():
    from pcsclient.session import MonitorTimeout
    silent = FakeMonitor()
    silent.drop("request", lambda request: True, times=10**6)
    client = Session(silent.address, timeout=0.01, tries=3, local=("127.0.0.1", 0))
    with pytest.raises(MonitorTimeout):
        client.open()
    client.close()
    silent.close()
