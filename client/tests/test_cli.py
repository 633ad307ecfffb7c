from fake_monitor import FakeMonitor, log_stamp
from pcsclient import decode, pcap
from pcsclient import protocol as p
from pcsclient.__main__ import main
from pcsclient.logrecords import DECISION_NS
from test_capture import script, scripted


def run(monitor, capsys, *arguments):
    code = main(["--monitor", f"127.0.0.1:{monitor.address[1]}", "--bind", "127.0.0.1:0", "--timeout", "0.05",
                 *arguments])
    captured = capsys.readouterr()
    return code, captured.out, captured.err


def test_open_read_write(monitor, capsys):
    code, out, _ = run(monitor, capsys, "open")
    assert code == 0 and "open number now 1" in out
    code, out, _ = run(monitor, capsys, "write", "DIRECTION[2].LATENCY", "0x1234")
    assert code == 0 and "DIRECTION[2].LATENCY: 1 written" in out
    code, out, _ = run(monitor, capsys, "read", "DIRECTION[2].LATENCY")
    assert code == 0 and out == "DIRECTION[2].LATENCY = 0x00001234  decisions=0x1234\n"
    code, out, _ = run(monitor, capsys, "read", "0x20000", "--count", "3")
    assert code == 0 and out.count("\n") == 3 and "SRAM.RING_WRITTEN_LOW" in out


def test_errors_have_their_own_exit_codes(monitor, capsys):
    code, _, err = run(monitor, capsys, "read", "0x17FFC", "--count", "2")
    assert code == 4 and "BAD_REQUEST" in err
    code, _, err = run(monitor, capsys, "write", "IDENTITY", "1")
    assert code == 4 and "ADDRESS" in err
    code, _, err = run(monitor, capsys, "read", "STATUS")
    assert code == 4 and "ambiguous" in err
    monitor.drop("request", lambda request: True, times=10**6)
    code, _, err = run(monitor, capsys, "status")
    assert code == 3 and "no answer" in err


def test_counters_status_log_capture(monitor, capsys, tmp_path):
    code, out, _ = run(monitor, capsys, "counters")
    assert code == 0 and out.startswith("snapshot 1\n")
    code, out, _ = run(monitor, capsys, "status")
    assert code == 0 and "direction 3: VERIFY" in out
    monitor.log_append([log_stamp(7, 0, 20 * 5000), 5000])
    monitor.log_append([log_stamp(4, 2, 20 * 5000 + 99, 1 << 36)])
    code, out, _ = run(monitor, capsys, "log", "--release", "--output", str(tmp_path / "log.txt"))
    assert code == 0 and "clock      dir 2" in out and "event=return" in out
    assert (tmp_path / "log.txt").read_text() == out
    monitor.pre_script = script(scripted(monitor, 4, length=64))
    output = tmp_path / "frames.pcapng"
    code, out, _ = run(monitor, capsys, "capture", "--post", "20", "--pcap", str(output))
    assert code == 0 and "capture 1 armed" in out and "4 frames written" in out
    assert len(pcap.read(output)) == 4
    code, out, _ = run(monitor, capsys, "capture", "--read-only", "--pcap", str(output))
    assert code == 0 and "capture 1:" in out


def test_decode_of_recorded_traffic(tmp_path, capsys):
    """The fake monitor records the port's traffic, and decode rebuilds log and capture from it."""
    traffic = tmp_path / "traffic.pcap"
    monitor = FakeMonitor(record=traffic)
    frames = scripted(monitor, 10, length=200)
    monitor.pre_script = script(frames[:5])
    monitor.post_script = script(frames[5:])
    monitor.log_append([log_stamp(7, 0, 20 * 7000), 7000])
    monitor.log_append([log_stamp(3, 1, 20 * 7000 + 5, 1 << 36 | 2 << 34)])
    live = tmp_path / "live.pcapng"
    assert run(monitor, capsys, "log", "--stream", "0.1")[0] == 0
    monitor.drop("response", lambda response: response.opcode == p.CAPTURE_READ)
    code, live_out, _ = run(monitor, capsys, "capture", "--post", "100", "--pcap", str(live))
    assert code == 0
    monitor.close()

    result = decode.decode(traffic)
    assert any("request OPEN" in line for line in result.lines)
    assert any("response CAPTURE_READ" in line and "replayed" in line for line in result.lines)
    assert any(" stream LOG_STREAM " in line for line in result.lines)
    records = result.log_records()
    assert [record.name for record in records] == ["full_stamp", "lock_loss", "trigger"]
    assert records[1].fields == {"cause": "failure_limit", "source": "codeword_start"}
    assert records[2].fields == {"cause": "command", "event": "none", "capture": 1,
                                 "trigger_time": f"{monitor.trigger_time * DECISION_NS:.3f}ns"}
    assert records[2].stamp == monitor.trigger_time

    rebuilt = tmp_path / "rebuilt.pcapng"
    summary = tmp_path / "summary.txt"
    log_path = tmp_path / "log.txt"
    code = main(["decode", str(traffic), "--pcap", str(rebuilt), "--summary", str(summary), "--log", str(log_path)])
    out = capsys.readouterr().out
    assert code == 0
    assert [packet.data for packet in pcap.read(rebuilt)] == [packet.data for packet in pcap.read(live)]
    assert [packet.time_ns for packet in pcap.read(rebuilt)] == [packet.time_ns for packet in pcap.read(live)]
    assert "lock_loss  dir 1" in log_path.read_text()
    assert f"{len(pcap.read(live))} frames (0 with" in summary.read_text() and "cause=command" in summary.read_text()
    assert "request READ" in out


def test_decode_reports_a_malformed_packet(tmp_path, capsys):
    path = tmp_path / "bad.pcap"
    with pcap.PcapWriter(path) as writer:
        good = p.Response(p.READ, 1, 2, 3, 4, p.OK, 0, 0, 1, 0, p.words32([5])).encode()
        writer.write(0, pcap.udp_frame("02:00:00:50:43:4d", "02:00:00:00:00:01", "192.168.10.2", "192.168.10.1",
                                       5040, 40000, good))
        writer.write(1000, pcap.udp_frame("02:00:00:50:43:4d", "02:00:00:00:00:01", "192.168.10.2", "192.168.10.1",
                                          5040, 40000, good[:-2]))
    code = main(["decode", str(path)])
    captured = capsys.readouterr()
    assert code == 1 and "malformed" in captured.out and "carries 2 data bytes, expected 4" in captured.err
