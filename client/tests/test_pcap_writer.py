"""tb/models/pcap_writer.sv under Verilator, read back by the client."""

import subprocess
from pathlib import Path

import pytest

from pcsclient import decode, pcap
from pcsclient import protocol as p

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "client" / "pcap_selftest"
SOURCES = [ROOT / "tb" / "models" / "pcap_writer.sv", Path(__file__).with_name("pcap_writer_selftest.sv")]


def build():
    binary = BUILD / "obj" / "Vpcap_writer_selftest"
    if binary.exists() and all(binary.stat().st_mtime > source.stat().st_mtime for source in SOURCES):
        return binary
    BUILD.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "--top-module",
                    "pcap_writer_selftest", "-Mdir", str(BUILD / "obj"), *map(str, SOURCES)],
                   check=True, capture_output=True, text=True)
    return binary


def test_two_frames_from_the_testbench_writer(tmp_path):
    request = p.Request(p.OPEN, 0x1234, 0, number=3).encode()
    frame = pcap.udp_frame("02:00:00:00:00:01", "02:00:00:50:43:4d", "192.168.10.1", "192.168.10.2", 40000,
                           p.MONITOR_PORT, request)
    hex_path = tmp_path / "frame.hex"
    hex_path.write_text("".join(f"{byte:02x}\n" for byte in frame))
    output = tmp_path / "two.pcap"
    second = tmp_path / "second.pcap"
    run = subprocess.run([str(build()), f"+pcap={output}", f"+frame_hex={hex_path}", f"+frame_length={len(frame)}",
                          f"+second={second}"], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr

    packets = pcap.read(output)
    assert [packet.time_ns for packet in packets] == [1000, 2_500_000_000]
    assert packets[0].data == bytes(range(0x10, 0x50)) and packets[0].original_length == 64
    assert packets[1].data == frame and pcap.fcs_good(packets[1].data)

    again = pcap.read(second)
    assert [(packet.time_ns, packet.data) for packet in again] == [(2_500_000_005, bytes(range(0x10, 0x4C)))]

    lines = decode.decode(output).lines
    assert lines[0].endswith("non-UDP frame of 64 bytes")
    assert "request OPEN session 0x1234 sequence 0" in lines[1] and lines[1].startswith("2499999.000 us".rjust(15))


def test_cut_file_is_an_error(tmp_path):
    path = tmp_path / "cut.pcap"
    with pcap.PcapWriter(path) as writer:
        writer.write(5, bytes(80))
    path.write_bytes(path.read_bytes()[:-10])
    with pytest.raises(pcap.PcapError, match="cut"):
        pcap.read(path)
