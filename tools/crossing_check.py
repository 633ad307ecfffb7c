#!/usr/bin/env python3
"""Check every clock crossing of a routed design against the crossing list and the bound of its rule."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from timing_paths import FORMAT  # noqa: E402

# Crossings of the specification: source clock, destination clock, and the synchronizers of the pair,
# each with its rule and the endpoints that belong to it. nextpnr reports one path per clock pair, so
# without the setup path report a pair is held to the strictest rule it carries.
#   gray       a Gray pointer, index or timebase: bit skew under the smaller of the two periods
#   handshake  data held by a request and acknowledge, or a toggle with its held qualifier:
#              under one destination period
#   level      single bits, reset levels and toggles: under one destination period
#   reset      the asynchronous set of a reset synchronizer: under two destination periods
#   pins       from a clock to a pin or a clock control: under the source period, at most 8 ns
OSC = r"(osc_clk|osc_in\$TRELLIS_IO_IN)"
RGMII = r"rgmii_rxc\$TRELLIS_IO_IN"
SCLK = r"gen_direction\[(\d)\]\.u_rx\.sclk"

# Endpoint names are those of the routed flops: the cell is named after a net it drives, so the last
# stage of a reset synchronizer carries the name of the reset it gives (read_clear, core_rst) or of
# the port that takes it (read_pointer_sync.rst). A reset endpoint is always the LSR pin.
FF = r"_TRELLIS_FF_Q(_\d+)?"
STAGE = r"\.stage\[\d+\]" + FF + r"\.(M|DI)$"


def synchronizer(*names):
    return r"(^|\.)(" + "|".join(names) + r")" + STAGE


def reset(*names):
    return r"(^|\.)(" + "|".join(names) + r")" + FF + r"\.LSR$"


def held(*names):
    return r"(^|\.)(" + "|".join(names) + r")" + FF + r"\.(M|DI|CE|LSR)$"


def sampled(*names):
    return r"(^|\.)(" + "|".join(names) + r")" + FF + r"\.(M|DI)$"


def pads(*ports):
    # nextpnr names the pad cell of a top-level port after the port
    return r"^(" + "|".join(ports) + r")\$tr_io\.I$"


# The shared FIFO and its reset handshake sit one level below some FIFO wrappers, and the shared
# FIFO's pointer crossing sits in its generate block for the streaming or the commit mode
INNER = r"(\.u_fifo|\.u_reset)?(\.gen_stream|\.gen_commit)?"


def fifo_reset(fifo, write_side):
    # Reset synchronizers of a dual-clock FIFO, on the write side or on the read side
    if write_side:
        return reset(fr"{fifo}{INNER}\.write_reset_sync\.stage", fr"{fifo}{INNER}\.write_clear", fr"{fifo}{INNER}\.read_pointer_sync\.rst")
    return reset(fr"{fifo}{INNER}\.read_reset_sync\.stage", fr"{fifo}{INNER}\.read_clear", fr"{fifo}{INNER}\.write_pointer_sync\.rst")


IOL = r"\$tr_io\$IOL\.(DIRECTION|LOADN|MOVE|LSR)$"
ASYNC = r"<async>"
CROSSINGS = [
    (SCLK, r"core_clk", [
        ("decision FIFO Gray write pointer", "gray", synchronizer(r"decision_fifo" + INNER + r"\.write_pointer_sync")),
        ("decision FIFO reset synchronizer", "reset", fifo_reset("decision_fifo", write_side=False)),
        ("decision FIFO up flag, receive domain running", "level",
         synchronizer(r"decision_fifo" + INNER + r"\.write_up_sync", r"u_rx\.fabric\.running_sync"))]),
    (r"core_clk", SCLK, [
        ("decision FIFO Gray read pointer", "gray", synchronizer(r"decision_fifo" + INNER + r"\.read_pointer_sync")),
        ("Gray timebase", "gray", synchronizer(r"u_rx\.fabric\.time_sync")),
        ("decision FIFO reset synchronizer", "reset", fifo_reset("decision_fifo", write_side=True)),
        ("decision FIFO up flag", "level", synchronizer(r"decision_fifo" + INNER + r"\.read_up_sync"))]),
    (r"rx_clock_p\[(\d)\](\$TRELLIS_IO_IN)?", OSC, [
        ("clock monitor divider, two-flop synchronizer", "level", synchronizer(r"monitor\.divided_sync"))]),
    (OSC, SCLK, [
        ("receive reset synchronizer", "reset", reset(r"u_rx\.fabric\.rx_reset_sync\.stage", r"decision_fifo" + INNER + r"\.write_rst")),
        ("receive reset sequence and DELAYF controls", "level", r"^rx_data_p\[\d+\]" + IOL)]),
    (OSC, r"(core|sram|host)_clk", [
        ("domain reset synchronizers", "reset",
         reset(r"u_clock_reset\.(core|sram|host|power_on|host_power_on)_reset_sync\.stage",
               r"(core|sram|host)(_power_on)?_rst")),
        ("clock loss and clock good, reset-event toggles", "level",
         synchronizer(r"u_core_registers\.clock_good_sync", r"u_event_log\.toggle_sync")
         + "|" + held(r"u_rx\.fabric\.loss_sync\.sampled")),
        ("register bridge acknowledge and data", "handshake",
         held(r"u_osc_bridge\.(acknowledge_sync|down_sync|read_data|status)"))]),
    (r"(core|sram|host)_clk", OSC, [
        ("DELAYF requests", "handshake", synchronizer(r"delay_control\.request_sync")),
        ("register bridge request and held data", "handshake",
         held(r"u_osc_bridge\.request_sync", r"u_osc_registers\.\w+", r"u_rx\.fabric\.reset_request"))]),
    (OSC, ASYNC, [
        ("ECLKSYNCB stop, CLKDIVF reset", "pins", r"^gen_direction\[\d\]\.u_rx\.(eclk_gate\.STOP|eclk_divider\.RST)$"),
        ("front-end resets, SPI master, PHY reset", "pins",
         pads(r"fe_reset_n\[\d\]", r"fe_spi_(sck|mosi|cs_n\[\d\])", r"phy_reset_n"))]),
    (OSC, RGMII, [
        ("receive reset synchronizer", "reset", reset(r"u_clock_reset\.rgmii_reset_sync\.stage", r"rgmii_rx_rst")),
        ("receive DELAYF controls", "level", r"^rgmii_(rx_ctl|rxd\[\d\])" + IOL)]),
    (RGMII, OSC, [
        ("receive delay search burst counts", "gray", synchronizer(r"u_delay_search\.status_sync")),
        ("clock monitor divider", "level", synchronizer(r"rgmii_monitor\.divided_sync"))]),
    (r"core_clk", r"host_clk", [
        ("log ring Gray write index, generation, Gray timebase", "gray",
         synchronizer(r"u_ring\.(write_index_sync|generation_sync)", r"u_timebase_sync")),
        ("register bridge", "handshake", held(r"u_core_bridge\.(acknowledge_sync|down_sync|read_data|status)")),
        ("log ring reset synchronizer", "reset", reset(r"u_ring\.host_reset_sync\.stage", r"u_ring\.core_up_sync\.rst")),
        ("log ring up flag", "level", synchronizer(r"u_ring\.core_up_sync"))]),
    (r"host_clk", r"core_clk", [
        ("log release follower", "gray", synchronizer(r"u_ring\.release_sync")),
        ("register bridge", "handshake",
         held(r"u_core_bridge\.request_sync",
              r"u_core_registers\.(address|body_index|counter_select|data|writing|first|step|waiting|disturbed)")),
        ("log ring reset synchronizer", "reset", reset(r"u_ring\.core_reset_sync\.stage", r"u_ring\.clear", r"u_event_log\.ring_clearing")),
        ("log ring up flag", "level", synchronizer(r"u_ring\.host_up_sync"))]),
    (r"core_clk", r"sram_clk", [
        ("capture FIFO Gray write pointer", "gray", synchronizer(r"u_capture\.u_fifo" + INNER + r"\.write_pointer_sync")),
        ("capture FIFO reset synchronizer", "reset", fifo_reset(r"u_capture\.u_fifo", write_side=False)),
        ("capture FIFO up flag", "level", synchronizer(r"u_capture\.u_fifo" + INNER + r"\.write_up_sync"))]),
    (r"sram_clk", r"core_clk", [
        ("capture FIFO Gray read pointer", "gray", synchronizer(r"u_capture\.u_fifo" + INNER + r"\.read_pointer_sync")),
        ("capture FIFO reset synchronizer", "reset", fifo_reset(r"u_capture\.u_fifo", write_side=True)),
        ("ring state, capture FIFO up flag", "level",
         synchronizer(r"u_capture\.u_ring_sync", r"u_capture\.u_fifo" + INNER + r"\.read_up_sync"))]),
    (r"sram_clk", r"host_clk", [
        ("readout FIFO write pointer, request FIFO read pointer", "gray",
         synchronizer(r"readout_fifo" + INNER + r"\.write_pointer_sync", r"request_fifo" + INNER + r"\.read_pointer_sync")),
        ("register bridge", "handshake", held(r"u_sram_bridge\.(acknowledge_sync|down_sync|read_data|status)")),
        ("readout and request FIFO reset synchronizers", "reset",
         fifo_reset(r"readout_(fifo|reset)", write_side=False) + "|" + fifo_reset(r"request_fifo", write_side=True)),
        ("readout and request FIFO up flags", "level",
         synchronizer(r"readout_reset\.write_up_sync", r"request_fifo" + INNER + r"\.read_up_sync"))]),
    (r"host_clk", r"sram_clk", [
        ("request FIFO write pointer, readout FIFO read pointer", "gray",
         synchronizer(r"request_fifo" + INNER + r"\.write_pointer_sync", r"readout_fifo" + INNER + r"\.read_pointer_sync")),
        ("register bridge", "handshake",
         held(r"u_sram_bridge\.request_sync",
              r"u_sram_controller\.fabric\.(reg_value|written_latched|reg_mapped|reg_from_table|page_table\.collided)")
         + r"|(^|\.)u_sram_controller\.fabric\.page_table\.gen_memory\[\d\]\.memory\.ADB\d+$"),
        ("readout and request FIFO reset synchronizers", "reset",
         fifo_reset(r"request_fifo", write_side=False) + "|" + fifo_reset(r"readout_(fifo|reset)", write_side=True)),
        ("readout and request FIFO up flags", "level",
         synchronizer(r"request_fifo" + INNER + r"\.write_up_sync", r"readout_reset\.read_up_sync"))]),
    (r"host_clk", RGMII, [
        ("receive frame FIFO read pointer", "gray", synchronizer(r"u_frame_fifo(\.u_fifo)?\.read_pointer_sync")),
        ("receive frame FIFO publish acknowledge", "handshake",
         synchronizer(r"u_frame_fifo\.u_fifo(\.\w+)?\.acknowledge_sync")),
        ("receive frame FIFO reset synchronizer", "reset",
         reset(r"u_frame_fifo\.write_reset_sync\.stage", r"u_fabric\.fifo_clear")),
        ("receive frame FIFO up flag", "level", synchronizer(r"u_frame_fifo\.read_up_sync"))]),
    (RGMII, r"host_clk", [
        ("receive frame FIFO Gray counters", "gray", synchronizer(r"u_frame_fifo\.count_sync")),
        ("receive frame FIFO published pointer and its toggle", "handshake",
         synchronizer(r"u_frame_fifo\.u_fifo(\.\w+)?\.(publish_sync|write_pointer_sync)")
         + "|" + held(r"u_frame_fifo\.u_fifo(\.\w+)?\.(published\w*|write_pointer_seen)")),
        ("receive frame FIFO reset synchronizer", "reset",
         reset(r"u_frame_fifo\.read_reset_sync\.stage", r"u_frame_fifo\.clear_request")),
        ("receive frame FIFO up flag", "level", synchronizer(r"u_frame_fifo\.write_up_sync"))]),
    (ASYNC, r"core_clk", [("trigger_in synchronizer of the capture unit", "level", sampled(r"u_capture\.pin_sync"))]),
    (ASYNC, r"host_clk", [("MDIO read data, sampled by the MDIO master", "level", sampled(r"u_mdio\.read_data"))]),
    (ASYNC, OSC, [
        ("alarm and PHY interrupt synchronizers", "level",
         synchronizer(r"u_osc_registers\.(alarm_sync|interrupt_sync)")),
        ("MISO, sampled by the SPI master", "level", sampled(r"u_osc_registers\.spi\.receive_shift"))]),
    (r"core_clk", ASYNC, [("trigger output, LEDs", "pins", pads(r"trigger_out", r"led\[\d\]"))]),
]
RULES = ("gray", "handshake", "level", "pins", "reset")


def rule_bound(rule, source_period, destination_period):
    if rule == "gray":
        if source_period is None or destination_period is None:
            return None
        return min(source_period, destination_period)
    if rule == "pins":
        return min(source_period, 1000.0 / 125.0) if source_period is not None else None
    if rule == "reset":
        return 2 * destination_period if destination_period is not None else None
    return destination_period


def endpoint_synchronizer(endpoint, mechanisms):
    # An endpoint takes the rule of the one synchronizer that it belongs to, and none other
    return [(name, rule) for name, rule, pattern in mechanisms if re.search(pattern, endpoint)]


def check_endpoints(paths_path, periods, problems):
    # Every endpoint of every pair in the setup path report, one row per synchronizer met in the pair
    with open(paths_path) as handle:
        paths = json.load(handle)
    if paths.get("format") != FORMAT:
        problems.append(f"{paths_path}: format {paths.get('format')!r}, expected {FORMAT!r} with every "
                        f"crossing endpoint")
        return [], set()
    if "crossings" not in paths:
        problems.append(f"{paths_path}: no crossings section")
        return [], set()
    rows, seen = [], set()
    for crossing in paths["crossings"]:
        source, destination = clock_name(crossing["launch_clock"]), clock_name(crossing["capture_clock"])
        seen.add((source, destination))
        listed = [mechanisms for src, dst, mechanisms in CROSSINGS
                  if re.fullmatch(src, source) and re.fullmatch(dst, destination)]
        if not listed:
            problems.append(f"{paths_path}: crossing {source} -> {destination} is not in the crossing list")
            continue
        mechanisms = listed[0]
        if crossing["endpoints"] != len(crossing["paths"]):
            problems.append(f"{paths_path}: {source} -> {destination}: {crossing['endpoints']} endpoints, "
                            f"{len(crossing['paths'])} listed")

        worst = {}
        for entry in crossing["paths"]:
            matches = endpoint_synchronizer(entry["end"], mechanisms)
            if len(matches) != 1:
                names = ", ".join(name for name, _ in matches) or "no synchronizer of the pair"
                problems.append(f"{paths_path}: {source} -> {destination}: {entry['end']} matches {names}")
                continue
            name, rule = matches[0]
            bound = rule_bound(rule, periods.get(source), periods.get(destination))
            if bound is None:
                problems.append(f"{paths_path}: no period for {source} -> {destination}")
                continue
            if entry["data"] >= bound:
                problems.append(f"{paths_path}: {source} -> {destination} reaches {entry['end']} in "
                                f"{entry['data']:.2f} ns, bound {bound:.2f} ns ({rule})")
            known = worst.setdefault(name, {"data": entry["data"], "bound": bound, "end": entry["end"], "rule": rule,
                                            "count": 0})
            known["count"] += 1
            if entry["data"] > known["data"]:
                known.update(data=entry["data"], end=entry["end"])

        for name, known in sorted(worst.items()):
            verdict = "ok" if known["data"] < known["bound"] else "FAIL"
            rows.append((source, destination, known["data"], known["bound"], verdict,
                         f"[{known['rule']}] {name}, {known['count']} endpoints, longest {known['end']}",
                         known["count"]))
    return rows, seen


def clock_name(endpoint):
    name = endpoint.replace("posedge ", "").replace("negedge ", "")
    return name.replace("$glbnet$", "").replace("$earlynet$", "")


def check(report_path, paths_path=None):
    with open(report_path) as handle:
        report = json.load(handle)
    if "critical_paths" not in report or "fmax" not in report:
        return [f"{report_path}: no critical_paths or fmax section"], []
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    problems, rows = [], []
    timed = set()
    if paths_path is not None:
        rows, timed = check_endpoints(paths_path, periods, problems)
    for path in report["critical_paths"]:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        if source == destination or (source, destination) in timed:
            continue
        if paths_path is not None:
            problems.append(f"{paths_path}: {source} -> {destination} is in the nextpnr report but not in the setup "
                            f"path report")
            continue
        delay = sum(step["delay"] for step in path["path"])
        listed = [mechanisms for src, dst, mechanisms in CROSSINGS
                  if re.fullmatch(src, source) and re.fullmatch(dst, destination)]
        if not listed:
            problems.append(f"{report_path}: crossing {source} -> {destination} is not in the crossing list")
            continue
        bounds = []
        for mechanism, rule, _ in listed[0]:
            if rule not in RULES:
                problems.append(f"{report_path}: {source} -> {destination}: unknown rule {rule}")
                continue
            bound = rule_bound(rule, periods.get(source), periods.get(destination))
            if bound is not None:
                bounds.append((bound, rule, mechanism))
        if not bounds:
            problems.append(f"{report_path}: no period for {source} -> {destination}")
            continue
        bound, rule, mechanism = min(bounds)
        verdict = "ok" if delay < bound else "FAIL"
        if delay >= bound:
            problems.append(f"{report_path}: {source} -> {destination} routes in {delay:.2f} ns, "
                            f"bound {bound:.2f} ns ({rule})")
        text = ", ".join(f"{name} ({kind})" for name, kind, _ in listed[0])
        rows.append((source, destination, delay, bound, verdict, f"[{rule}] {text}", None))
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()
    problems = []
    endpoints = 0
    for report in args.reports:
        if not report.exists():
            problems.append(f"{report}: missing")
            continue
        paths = report.parent / "paths.json"
        if not paths.exists():
            problems.append(f"{paths}: missing, so no endpoint is classified")
            continue
        found, rows = check(report, paths)
        problems += found
        print(f"{report}:")
        for source, destination, delay, bound, verdict, mechanism, count in rows:
            print(f"  {source} -> {destination}  {delay:.2f} ns of {bound:.2f} ns  {verdict}  {mechanism}")
            endpoints += count or 0
    for problem in problems:
        print(f"crossing_check: {problem}")
    if problems:
        print(f"crossing_check: FAIL, {len(problems)} problems")
        return 1
    print(f"crossing_check: {endpoints} crossing endpoints, each named by one synchronizer of its pair and inside "
          f"the bound of its rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
