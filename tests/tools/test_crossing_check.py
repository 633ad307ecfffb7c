import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

import crossing_check  # noqa: E402


def report(tmp_path, source, destination, delay):
    content = {
        "fmax": {"$glbnet$core_clk": {"constraint": 93.75}, "$glbnet$sram_clk": {"constraint": 150.0},
                 "osc_clk": {"constraint": 25.0}, "$glbnet$host_clk": {"constraint": 125.0}},
        "critical_paths": [{"from": f"posedge $glbnet${source}", "to": f"posedge $glbnet${destination}",
                            "path": [{"delay": delay / 2}, {"delay": delay / 2}]}],
    }
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content))
    return path


def test_gray_crossing_bound_by_the_faster_clock(tmp_path):
    # 8 ns is inside one core period but not inside one sram period
    problems, rows = crossing_check.check(report(tmp_path, "sram_clk", "core_clk", 8.0))
    assert len(problems) == 1 and "bound 6.67 ns (gray)" in problems[0]
    problems, rows = crossing_check.check(report(tmp_path, "sram_clk", "core_clk", 6.0))
    assert problems == [] and rows[0][3] == 1000.0 / 150.0


def test_handshake_crossing_bound_by_the_destination(tmp_path):
    problems, rows = crossing_check.check(report(tmp_path, "core_clk", "osc_clk", 20.0))
    assert problems == [] and rows[0][3] == 40.0 and "[handshake]" in rows[0][5]


def test_unlisted_crossing_and_missing_section_fail(tmp_path):
    problems, _ = crossing_check.check(report(tmp_path, "core_clk", "mystery_clk", 1.0))
    assert problems and "not in the crossing list" in problems[0]
    empty = tmp_path / "empty.json"
    empty.write_text("{}")
    problems, _ = crossing_check.check(empty)
    assert problems and "no critical_paths" in problems[0]


def test_rgmii_counts_to_osc_bound_by_the_receive_clock(tmp_path):
    # The burst counts of the receive delay search are Gray, so 9 ns fails on the 8 ns RXC period
    path = report(tmp_path, "rgmii_rxc$TRELLIS_IO_IN", "osc_clk", 9.0)
    content = json.loads(path.read_text())
    content["fmax"]["rgmii_rxc$TRELLIS_IO_IN"] = {"constraint": 125.0}
    content["critical_paths"][0]["from"] = "posedge rgmii_rxc$TRELLIS_IO_IN"
    content["critical_paths"][0]["to"] = "posedge osc_clk"
    path.write_text(json.dumps(content))
    problems, rows = crossing_check.check(path)
    assert len(problems) == 1 and "bound 8.00 ns (gray)" in problems[0]


def endpoint_report(tmp_path, endpoints, source="sram_clk", destination="core_clk"):
    report(tmp_path, source, destination, 3.0)
    crossings = [{"launch_clock": f"$glbnet${source}", "capture_clock": f"$glbnet${destination}",
                  "endpoints": len(endpoints),
                  "paths": [{"data": data, "start": "a.Q", "end": end} for end, data in endpoints]}]
    (tmp_path / "paths.json").write_text(json.dumps({"format": "timing-paths 2", "crossings": crossings}))
    return tmp_path / "report.json", tmp_path / "paths.json"


def test_each_endpoint_held_to_its_own_rule(tmp_path):
    pointer = "u_capture.u_fifo.read_pointer_sync.stage[0]_TRELLIS_FF_Q_3.M"
    reset = "u_capture.u_fifo.write_reset_sync.stage_TRELLIS_FF_Q.LSR"
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, [(reset, 9.0), (pointer, 2.0)]))
    assert problems == [] and {row[5].split("]")[0] for row in rows} == {"[gray", "[reset"}
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(reset, 9.0), (pointer, 7.0)]))
    assert len(problems) == 1 and "bound 6.67 ns (gray)" in problems[0]


def test_unnamed_endpoint_beyond_the_longest_fails(tmp_path):
    # 30 bits of the host register bridge's held address reach the core first, then a flop that no
    # synchronizer names, well inside every bound and far below the 20 longest of the pair
    pair = {"source": "host_clk", "destination": "core_clk"}
    named = [(f"u_core_registers.address_TRELLIS_FF_Q_{bit}.M", 4.0 - bit / 10) for bit in range(30)]
    stray = "u_core_registers.counter_held_TRELLIS_FF_Q_3.M"
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, named + [(stray, 0.4)], **pair))
    assert problems == [f"{tmp_path / 'paths.json'}: host_clk -> core_clk: {stray} matches no synchronizer of the pair"]
    assert "[handshake] register bridge, 30 endpoints" in rows[0][5]


def test_count_beyond_the_listed_endpoints_fails(tmp_path):
    report_path, paths = endpoint_report(tmp_path, [("u_capture.u_fifo.write_reset_sync.stage_TRELLIS_FF_Q.LSR", 9.0)])
    content = json.loads(paths.read_text())
    content["crossings"][0]["endpoints"] = 30
    paths.write_text(json.dumps(content))
    problems, _ = crossing_check.check(report_path, paths)
    assert problems == [f"{paths}: sram_clk -> core_clk: 30 endpoints, 1 listed"]


def test_report_of_the_longest_endpoints_only_fails(tmp_path):
    # Format 1 of the report lists only the 20 longest endpoints of a pair
    report_path, paths = endpoint_report(tmp_path, [("u_capture.u_fifo.write_reset_sync.stage_TRELLIS_FF_Q.LSR", 9.0)])
    content = json.loads(paths.read_text())
    content["format"] = "timing-paths 1"
    paths.write_text(json.dumps(content))
    problems, _ = crossing_check.check(report_path, paths)
    assert "format 'timing-paths 1', expected 'timing-paths 2'" in problems[0]


@pytest.mark.parametrize("source, destination, end", [
    # The core register bridge's held address into the counter select, and the request toggle into
    # the osc bridge's synchronizer, as full-size run 24 routed them
    ("host_clk", "core_clk", "u_core_registers.counter_select_TRELLIS_FF_Q_1.M"),
    ("host_clk", "core_clk", "u_core_registers.counter_select_TRELLIS_FF_Q.M"),
    ("host_clk", "osc_clk", "u_host_protocol.u_osc_bridge.request_sync_TRELLIS_FF_Q.M"),
])
def test_register_bridge_endpoints_held_to_one_destination_period(tmp_path, source, destination, end):
    pair = {"source": source, "destination": destination}
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, [(end, 3.0)], **pair))
    assert problems == [] and "[handshake]" in rows[0][5]
    period = {"core_clk": 1000.0 / 93.75, "osc_clk": 40.0}[destination]
    assert rows[0][3] == pytest.approx(period)
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(end, period + 0.5)], **pair))
    assert len(problems) == 1 and f"bound {period:.2f} ns (handshake)" in problems[0]


def test_counter_select_of_another_block_matches_no_rule(tmp_path):
    # Only the core register block's own select takes the bridge's held address
    end = "u_sram_controller.fabric.counter_select_TRELLIS_FF_Q.M"
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(end, 3.0)], source="host_clk",
                                                        destination="core_clk"))
    assert len(problems) == 1 and "matches no synchronizer" in problems[0]


def test_renamed_synchronizer_matches_no_rule(tmp_path):
    # The capture FIFO's read pointer synchronizer under a new name, routed well inside every bound
    renamed = "u_capture.u_fifo.read_ptr_sync.stage[0]_TRELLIS_FF_Q_3.M"
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(renamed, 2.0)]))
    assert len(problems) == 1 and f"{renamed} matches no synchronizer of the pair" in problems[0]


def test_reset_rule_only_for_reset_synchronizers(tmp_path):
    # The last stage of a reset synchronizer is named after the port that takes its output, and
    # holds to two core periods. A flop that only has clear in its name gets no rule.
    synchronized = "u_capture.u_fifo.read_pointer_sync.rst_TRELLIS_FF_Q.LSR"
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, [(synchronized, 15.0)]))
    assert problems == [] and rows[0][3] == 2 * 1000.0 / 93.75 and "[reset]" in rows[0][5]
    pending = "u_capture.u_fifo.clear_pending_TRELLIS_FF_Q.LSR"
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(pending, 15.0)]))
    assert len(problems) == 1 and "matches no synchronizer" in problems[0]


def test_shared_fifo_names_of_the_routed_design(tmp_path):
    # Endpoint names as full-size run 21 routed them: the shared FIFO one level below its wrapper,
    # with the Gray pointer crossing inside the streaming mode's generate block
    pointer = "u_capture.u_fifo.u_fifo.gen_stream.write_pointer_sync.stage[0]_TRELLIS_FF_Q_19.M"
    reset = "u_capture.u_fifo.u_fifo.gen_stream.write_pointer_sync.rst_TRELLIS_FF_Q.LSR"
    pair = {"source": "core_clk", "destination": "sram_clk"}
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, [(pointer, 2.0), (reset, 9.0)], **pair))
    assert problems == [] and {row[5].split("]")[0] for row in rows} == {"[gray", "[reset"}
    # a generate block of another name is not the FIFO's
    other = "u_capture.u_fifo.u_fifo.gen_other.write_pointer_sync.stage[0]_TRELLIS_FF_Q_19.M"
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(other, 2.0)], **pair))
    assert len(problems) == 1 and "matches no synchronizer" in problems[0]


def test_sram_register_bridge_held_address(tmp_path):
    # The SRAM register bridge's held address reaches the page table's collision flag and its block
    # RAM read address (seed 1 of full-size run 23); the entry beside the flag is SRAM-side data
    pair = {"source": "host_clk", "destination": "sram_clk"}
    flag = "u_sram_controller.fabric.page_table.collided_TRELLIS_FF_Q.DI"
    address = "u_sram_controller.fabric.page_table.gen_memory[1].memory.ADB7"
    problems, rows = crossing_check.check(*endpoint_report(tmp_path, [(flag, 4.39), (address, 4.0)], **pair))
    assert problems == [] and {row[5].split("]")[0] for row in rows} == {"[handshake"}
    entry = "u_sram_controller.fabric.page_table.collided_entry_TRELLIS_FF_Q_3.DI"
    problems, _ = crossing_check.check(*endpoint_report(tmp_path, [(entry, 4.0)], **pair))
    assert len(problems) == 1 and "matches no synchronizer" in problems[0]


def pin_report(tmp_path, crossings, paths=None):
    # nextpnr's pin paths, with the endpoints of each pair as the setup path report names them
    content = {"fmax": {"$glbnet$core_clk": {"constraint": 93.75}, "$glbnet$host_clk": {"constraint": 125.0},
                        "osc_clk": {"constraint": 25.0}},
               "critical_paths": [{"from": source, "to": destination, "path": [{"delay": 1.0}]}
                                  for source, destination, _ in crossings]}
    (tmp_path / "report.json").write_text(json.dumps(content))
    if paths is None:
        paths = [{"launch_clock": source, "capture_clock": destination, "endpoints": len(ends),
                  "paths": [{"data": 1.0, "start": "pin$tr_io.O", "end": end} for end in ends]}
                 for source, destination, ends in crossings]
    (tmp_path / "paths.json").write_text(json.dumps({"format": "timing-paths 2", "crossings": paths}))
    return tmp_path / "report.json", tmp_path / "paths.json"


# Pin endpoints under the names of the routed design
PIN_ENDPOINTS = [
    ("<async>", "$glbnet$core_clk", "u_capture.pin_sync_TRELLIS_FF_Q.DI"),
    ("<async>", "$glbnet$host_clk", "u_mdio.read_data_TRELLIS_FF_Q_1.DI"),
    ("<async>", "osc_clk", "u_osc_registers.alarm_sync.stage[0]_TRELLIS_FF_Q_5.DI"),
    ("<async>", "osc_clk", "u_osc_registers.interrupt_sync.stage[0]_TRELLIS_FF_Q.DI"),
    ("<async>", "osc_clk", "u_osc_registers.spi.receive_shift_TRELLIS_FF_Q_31.DI"),
    ("$glbnet$core_clk", "<async>", "trigger_out$tr_io.I"),
    ("$glbnet$core_clk", "<async>", "led[2]$tr_io.I"),
    ("osc_clk", "<async>", "fe_spi_cs_n[3]$tr_io.I"),
    ("osc_clk", "<async>", "phy_reset_n$tr_io.I"),
    ("osc_clk", "<async>", "gen_direction[2].u_rx.eclk_gate.STOP"),
    ("osc_clk", "<async>", "gen_direction[1].u_rx.eclk_divider.RST"),
]


@pytest.mark.parametrize("source, destination, end", PIN_ENDPOINTS)
def test_pin_endpoints_of_the_named_synchronizers_pass(tmp_path, source, destination, end):
    problems, rows = crossing_check.check(*pin_report(tmp_path, [(source, destination, [end])]))
    assert problems == [] and "1 endpoints" in rows[0][5]


def test_pin_path_outside_the_synchronizers_fails(tmp_path):
    # trigger_in into a decision flop beside its synchronizer, routed well inside the core period
    stray = "u_capture.trigger_decision_TRELLIS_FF_Q.DI"
    real = "u_capture.pin_sync_TRELLIS_FF_Q.DI"
    problems, _ = crossing_check.check(*pin_report(tmp_path, [("<async>", "$glbnet$core_clk", [real, stray])]))
    assert problems == [f"{tmp_path / 'paths.json'}: <async> -> core_clk: {stray} matches no synchronizer of the pair"]

    # a synchronizer of another pair, and the reset of the right one, are no better
    for end in ("u_osc_registers.alarm_sync.stage[0]_TRELLIS_FF_Q_5.DI", "u_capture.pin_sync_TRELLIS_FF_Q.LSR"):
        problems, _ = crossing_check.check(*pin_report(tmp_path, [("<async>", "$glbnet$core_clk", [end])]))
        assert len(problems) == 1 and "matches no synchronizer" in problems[0]


def test_pin_pair_missing_from_the_setup_path_report_fails(tmp_path):
    # nextpnr's 3.5 ns pin path counts for nothing without its endpoints
    report, paths = pin_report(tmp_path, [("<async>", "posedge $glbnet$core_clk", [])], paths=[])
    content = json.loads(report.read_text())
    content["critical_paths"][0]["path"] = [{"delay": 3.5}]
    report.write_text(json.dumps(content))
    problems, _ = crossing_check.check(report, paths)
    assert len(problems) == 1 and "<async> -> core_clk is in the nextpnr report but not in the setup" in problems[0]


def test_pin_pair_with_unnamed_endpoints_fails(tmp_path):
    report, paths = pin_report(tmp_path, [("<async>", "$glbnet$core_clk", ["u_capture.pin_sync_TRELLIS_FF_Q.DI"])])
    content = json.loads(paths.read_text())
    content["crossings"][0]["endpoints"] = 2
    paths.write_text(json.dumps(content))
    problems, _ = crossing_check.check(report, paths)
    assert len(problems) == 1 and "2 endpoints, 1 listed" in problems[0]


def test_missing_setup_path_report_fails(tmp_path, monkeypatch, capsys):
    report = pin_report(tmp_path, [("<async>", "$glbnet$core_clk", ["u_capture.pin_sync_TRELLIS_FF_Q.DI"])])[0]
    (tmp_path / "paths.json").unlink()
    monkeypatch.setattr(sys, "argv", ["crossing_check.py", str(report)])
    assert crossing_check.main() == 1
    assert "paths.json: missing" in capsys.readouterr().out
